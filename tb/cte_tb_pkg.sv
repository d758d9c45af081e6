// =============================================================================
// cte_tb_pkg.sv : testbench frames, random numbers and packet builders
// =============================================================================

package cte_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------

  class frame_c;
    logic [7:0]  data[$];
    logic [15:0] user;
    longint      t_first;
    int          tag;

    function int size();
      return data.size();
    endfunction

    function void push8(input logic [7:0] value);
      data.push_back(value);
    endfunction

    function void push16(input logic [15:0] value);
      data.push_back(value[15:8]);
      data.push_back(value[7:0]);
    endfunction

    function void push32(input logic [31:0] value);
      push16(value[31:16]);
      push16(value[15:0]);
    endfunction

    function void push48(input logic [47:0] value);
      push16(value[47:32]);
      push32(value[31:0]);
    endfunction

    function void append(input frame_c other, input int first, input int count);
      for (int i = 0; i < count; i++)
        data.push_back(other.data[first + i]);
    endfunction

    function logic [7:0] get8(input int index);
      if (index < 0 || index >= data.size())
        return 8'h00;
      return data[index];
    endfunction

    function logic [15:0] get16(input int index);
      return {get8(index), get8(index + 1)};
    endfunction

    function logic [31:0] get32(input int index);
      return {get16(index), get16(index + 2)};
    endfunction

    function logic [47:0] get48(input int index);
      return {get16(index), get32(index + 2)};
    endfunction

    function void put16(input int index, input logic [15:0] value);
      data[index]     = value[15:8];
      data[index + 1] = value[7:0];
    endfunction

    function frame_c copy();
      frame_c result = new();
      result.data    = data;
      result.user    = user;
      result.t_first = t_first;
      result.tag     = tag;
      return result;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    // one AXI-Stream beat of this frame
    function void get_beat(input int index, output logic [127:0] tdata,
                       output logic [15:0] tkeep, output logic tlast,
                       output logic [15:0] tuser);
      tdata = '0;
      tkeep = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * index + lane < data.size()) begin
          tdata[8*lane +: 8] = data[16 * index + lane];
          tkeep[lane]        = 1'b1;
        end
      end
      tlast = (index == beats() - 1);
      tuser = (index == 0) ? user : 16'h0000;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Options of the packet builders
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0]  control0;
    logic [7:0]  control1;
    logic [47:0] bssid;
    logic [15:0] sequence_control;
    bit          snap_bad;
    int          snap_bad_byte;
  } dot11_options_t;

  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] ethertype;
    logic [3:0]  version;
    logic [3:0]  ihl;
    logic [15:0] ip_flags;
    logic [7:0]  protocol;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  preamble;
    logic [4:0]  hlen;
    logic [4:0]  radio_id;
    logic [4:0]  wbid;
    logic        t;
    logic        f;
    logic        l;
    logic [15:0] fragment_id;
    int          offset;
    int          total_adjust;
    bit          checksum_bad;
    int          padding;
  } capwap_options_t;

  // ---------------------------------------------------------------------------
  // Builders
  // ---------------------------------------------------------------------------

  // Class methods are compiled once, where package functions would be
  // copied into every caller.
  class cte_tb_lib;

    // own generator, so that every simulator draws the same stimulus
    static int unsigned random_state = 32'h2545_f491;

    static function void random_seed(input int unsigned seed);
      random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
      if (random_state == 0)
        random_state = 32'h2545_f491;
      repeat (4) void'(random_next());
    endfunction

    static function int unsigned random_next();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function int random_range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(random_next() % (high - low + 1));
    endfunction

    static function bit random_percent(input int percent);
      return int'(random_next() % 100) < percent;
    endfunction

    static function logic [47:0] random_mac();
      logic [31:0] high;
      logic [31:0] low;
      high = random_next();
      low  = random_next();
      return {high[15:0], low} & 48'hfeff_ffff_ffff;
    endfunction

    static function bit frames_equal(input frame_c a, input frame_c b);
      if (a.data.size() != b.data.size())
        return 0;
      if (a.user !== b.user)
        return 0;
      foreach (a.data[i])
        if (a.data[i] !== b.data[i])
          return 0;
      return 1;
    endfunction

    static function string frame_difference(input frame_c got, input frame_c want);
      string text;
      int    shown = 0;
      text = $sformatf("length %0d expected %0d, tuser %h expected %h", got.data.size(),
                       want.data.size(), got.user, want.user);
      for (int i = 0; i < got.data.size() && i < want.data.size(); i++) begin
        if (got.data[i] !== want.data[i] && shown < 6) begin
          text = {text, $sformatf(", byte %0d %h expected %h", i, got.data[i], want.data[i])};
          shown++;
        end
      end
      return text;
    endfunction

    static function logic [15:0] ones_sum(input frame_c f, input int first, input int count);
      logic [31:0] sum = 0;
      for (int i = 0; i < count; i += 2)
        sum += f.get16(first + i);
      while (sum[31:16] != 0)
        sum = sum[15:0] + sum[31:16];
      return sum[15:0];
    endfunction

    static function frame_c make_ethernet(input logic [47:0] da, input logic [47:0] sa,
                                             input logic [15:0] ethertype, input int length);
      frame_c f = new();
      f.push48(da);
      f.push48(sa);
      f.push16(ethertype);
      while (f.size() < length)
        f.push8(random_next() & 8'hff);
      f.user = 16'(length);
      return f;
    endfunction

    static function dot11_options_t dot11_default();
      dot11_options_t o;
      o.control0         = 8'h08;
      o.control1         = 8'h01;
      o.bssid            = 48'h02_00_5e_10_20_30;
      o.sequence_control = 16'h0000;
      o.snap_bad         = 0;
      o.snap_bad_byte    = 0;
      return o;
    endfunction

    static function frame_c make_dot11(input frame_c ethernet, input dot11_options_t o);
      frame_c f = new();
      f.push8(o.control0);
      f.push8(o.control1);
      f.push16(16'h0000);
      f.push48(o.bssid);
      f.push48(ethernet.get48(6));
      f.push48(ethernet.get48(0));
      f.push16(o.sequence_control);
      if (o.control0 == 8'h88)
        f.push16(16'h0000);
      f.push8(8'haa);
      f.push8(8'haa);
      f.push8(8'h03);
      f.push8(8'h00);
      f.push8(8'h00);
      f.push8(8'h00);
      if (o.snap_bad) begin
        int index = f.size() - 6 + o.snap_bad_byte;
        f.data[index] = f.data[index] ^ 8'h40;
      end
      f.push16(ethernet.get16(12));
      for (int i = 14; i < ethernet.size(); i++)
        f.push8(ethernet.data[i]);
      return f;
    endfunction

    static function capwap_options_t capwap_default();
      capwap_options_t o;
      o.dst_mac      = 48'h02_00_00_00_aa_01;
      o.src_mac      = 48'h02_00_00_00_bb_02;
      o.ethertype    = 16'h0800;
      o.version      = 4'd4;
      o.ihl          = 4'd5;
      o.ip_flags     = 16'h4000;
      o.protocol     = 8'd17;
      o.src_ip       = 32'h0a_01_00_01;
      o.dst_ip       = 32'h0a_00_00_01;
      o.src_port     = 16'd5247;
      o.dst_port     = 16'd5247;
      o.preamble     = 8'h00;
      o.hlen         = 5'd2;
      o.radio_id     = 5'd1;
      o.wbid         = 5'd1;
      o.t            = 1'b1;
      o.f            = 1'b0;
      o.l            = 1'b0;
      o.fragment_id  = 16'h0000;
      o.offset       = 0;
      o.total_adjust = 0;
      o.checksum_bad = 0;
      o.padding      = 0;
      return o;
    endfunction

    static function frame_c make_capwap(input capwap_options_t o, input frame_c payload,
                                           input int first, input int count);
      frame_c      f = new();
      int          ip_start;
      int          ip_bytes;
      int          capwap_bytes;
      int          total;
      logic [23:0] word0;
      logic [15:0] sum;

      ip_bytes     = 4 * o.ihl;
      capwap_bytes = 4 * o.hlen;
      total        = ip_bytes + 8 + capwap_bytes + count + o.total_adjust;

      // Ethernet
      f.push48(o.dst_mac);
      f.push48(o.src_mac);
      f.push16(o.ethertype);

      // IPv4, options as NOP bytes
      ip_start = f.size();
      f.push8({o.version, o.ihl});
      f.push8(8'h00);
      f.push16(16'(total));
      f.push16(16'h1234);
      f.push16(o.ip_flags);
      f.push8(8'd64);
      f.push8(o.protocol);
      f.push16(16'h0000);
      f.push32(o.src_ip);
      f.push32(o.dst_ip);
      for (int i = 20; i < ip_bytes; i++)
        f.push8(8'h01);
      sum = ~ones_sum(f, ip_start, ip_bytes);
      if (o.checksum_bad)
        sum ^= 16'h0101;
      f.put16(ip_start + 10, sum);

      // UDP
      f.push16(o.src_port);
      f.push16(o.dst_port);
      f.push16(16'(8 + capwap_bytes + count));
      f.push16(16'h0000);

      // CAPWAP
      word0 = {o.hlen, o.radio_id, o.wbid, o.t, o.f, o.l, 1'b0, 1'b0, 1'b0, 3'b000};
      f.push8(o.preamble);
      f.push8(word0[23:16]);
      f.push8(word0[15:8]);
      f.push8(word0[7:0]);
      f.push16(o.fragment_id);
      f.push16(16'((o.offset / 8) << 3));
      for (int i = 8; i < capwap_bytes; i++)
        f.push8(8'h00);

      f.append(payload, first, count);
      for (int i = 0; i < o.padding; i++)
        f.push8(8'hee);
      f.user = 16'(f.size());
      return f;
    endfunction

    static function int piece_size(input int mtu);
      return 8 * ((mtu - 36) / 8);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Generator of one stream source or sink
  // ---------------------------------------------------------------------------

  // Each process that draws in the same time step keeps its own state, so the
  // order in which a simulator runs them cannot change the stimulus.
  class random_stream_c;
    int unsigned state;

    function new(input int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h6a09_e667;
      if (state == 0)
        state = 32'h6a09_e667;
    endfunction

    function bit percent(input int value);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return int'(state % 100) < value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Failure reports
  // ---------------------------------------------------------------------------

  class cte_tb_report;
    static int    errors = 0;
    static string test_name = "";

    static function void fail(input string text, input longint cycle);
      errors++;
      $display("BENCH FAIL [%s] %0.3f ns cycle %0d: %s", test_name, $realtime, cycle, text);
      if (errors >= 25) begin
        $error("BENCH FAIL [%s] stopped after %0d failures", test_name, errors);
        $finish;
      end
    endfunction

    static function void note(input string text, input longint cycle);
      $display("NOTE [%s] cycle %0d: %s", test_name, cycle, text);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Package entry points
  // ---------------------------------------------------------------------------

  function automatic void random_seed(input int unsigned seed);
    cte_tb_lib::random_seed(seed);
  endfunction

  function automatic int unsigned random_next();
    return cte_tb_lib::random_next();
  endfunction

  function automatic int random_range(input int low, input int high);
    return cte_tb_lib::random_range(low, high);
  endfunction

  function automatic bit random_percent(input int percent);
    return cte_tb_lib::random_percent(percent);
  endfunction

  function automatic logic [47:0] random_mac();
    return cte_tb_lib::random_mac();
  endfunction

  function automatic bit frames_equal(input frame_c a, input frame_c b);
    return cte_tb_lib::frames_equal(a, b);
  endfunction

  function automatic string frame_difference(input frame_c got, input frame_c want);
    return cte_tb_lib::frame_difference(got, want);
  endfunction

  function automatic logic [15:0] ones_sum(input frame_c f, input int first, input int count);
    return cte_tb_lib::ones_sum(f, first, count);
  endfunction

  function automatic frame_c make_ethernet(input logic [47:0] da, input logic [47:0] sa,
                                           input logic [15:0] ethertype, input int length);
    return cte_tb_lib::make_ethernet(da, sa, ethertype, length);
  endfunction

  function automatic dot11_options_t dot11_default();
    return cte_tb_lib::dot11_default();
  endfunction

  function automatic frame_c make_dot11(input frame_c ethernet, input dot11_options_t o);
    return cte_tb_lib::make_dot11(ethernet, o);
  endfunction

  function automatic capwap_options_t capwap_default();
    return cte_tb_lib::capwap_default();
  endfunction

  function automatic frame_c make_capwap(input capwap_options_t o, input frame_c payload,
                                         input int first, input int count);
    return cte_tb_lib::make_capwap(o, payload, first, count);
  endfunction

  function automatic int piece_size(input int mtu);
    return cte_tb_lib::piece_size(mtu);
  endfunction

endpackage
