// =============================================================================
// cte_tb_model.sv : frame-level reference model of the tunnel engine
// =============================================================================

package cte_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import cte_pkg::*;
  import cte_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // lookup taken when a frame's first beat is accepted
  class encap_lookup_c;
    bit           known;
    bit           hit;
    logic [63:0]  station;
    logic [127:0] tunnel;
    bit           has_alternative;
    logic [63:0]  old_station;
    logic [127:0] old_tunnel;
    longint       t_first;
    realtime      first_at;
  endclass

  // packets expected from one encap frame, with the old-table result while a
  // table write races the lookup
  class encap_item_c;
    frame_c packets[$];
    frame_c alternative[$];
    bit     has_alternative;
    bit     unordered;
    int     choice;
    int     matched;
  endclass

  class context_c;
    logic [63:0] key;
    longint      born;
    int          offsets[$];
    frame_c      pieces[$];
    bit          have_last;
    int          length;
    int          bytes;
    int          blocks;
  endclass

  // one DSCP_MAP write as seen on the bus, from its setup edge to the edge
  // that completes it
  class dscp_write_c;
    realtime         setup_at;
    realtime         done_at;
    bit              done;
    logic [7:0][5:0] old_map;
    logic [7:0][5:0] new_map;
  endclass

  typedef struct {
    bit          ok;
    bit          f;
    bit          l;
    logic [31:0] src_ip;
    logic [15:0] src_port;
    logic [15:0] fragment_id;
    int          offset;
    int          first;
    int          count;
  } capwap_info_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class cte_model;

    // registers
    logic [47:0]  src_mac;
    logic [31:0]  src_ip;
    logic [15:0]  udp_port;
    logic [7:0]   ttl;
    logic [47:0]  nexthop[NEXTHOPS];
    int           timeout;
    int           tick_div;
    bit           clear_on_read;
    logic [7:0][5:0] dscp_map;
    logic [6:0]   irq_status;
    longint       count[EVENTS];

    // tables
    logic [63:0]  station[256][4];
    bit           station_known[256][4];
    logic [63:0]  station_old[256][4];
    bit           station_old_valid[256][4];
    logic [127:0] tunnel[256];
    bit           tunnel_known[256];
    logic [127:0] tunnel_old[256];
    bit           tunnel_old_valid[256];

    // encap counters
    logic [15:0]  ip_id;
    logic [15:0]  fragment_id;
    logic [11:0]  sequence_number;

    // reassembly
    context_c     contexts[$];
    int           blocks_live;
    int           timing_slack = 256;
    bit           flush_pending;
    longint       flush_time;

    // expected output
    encap_item_c  encap_expected[$];
    frame_c       pass_expected[$];
    frame_c       reasm_expected[$];

    // DSCP_MAP writes, the oldest first, over the map they started from
    logic [7:0][5:0] dscp_base;
    dscp_write_c     dscp_writes[$];
    int              dscp_old_frames;
    int              dscp_new_frames;
    int              dscp_either_frames;

    // stimulus faults found by the model
    int           bench_errors;
    string        bench_message;

    function new();
      reset_core();
    endfunction

    // state after rst_n, with the tables unknown
    function void reset_core();
      src_mac    = '0;
      src_ip     = '0;
      udp_port   = 16'h147f;
      ttl        = 8'h40;
      timeout    = 32'h3e8;
      tick_div   = 32'h44c;
      clear_on_read = 0;
      irq_status = '0;
      for (int p = 0; p < 8; p++)
        dscp_map[p] = 6'(8 * p);
      dscp_base = dscp_map;
      dscp_writes.delete();
      foreach (nexthop[i])
        nexthop[i] = '0;
      foreach (count[i])
        count[i] = 0;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          station_known[s][w]     = 0;
          station_old_valid[s][w] = 0;
        end
        tunnel_known[s]     = 0;
        tunnel_old_valid[s] = 0;
      end
      ip_id       = '0;
      fragment_id = '0;
      sequence_number     = '0;
      contexts.delete();
      blocks_live   = 0;
      flush_pending = 0;
      encap_expected.delete();
      pass_expected.delete();
      reasm_expected.delete();
    endfunction

    // state after MBIST: the March test leaves every macro at zero
    function void tables_zero();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          station[s][w]       = '0;
          station_known[s][w] = 1;
        end
        tunnel[s]       = '0;
        tunnel_known[s] = 1;
      end
    endfunction

    function void register_write(input logic [11:0] address, input logic [31:0] value);
      int index;
      case (address)
        REG_SRC_MAC_LO: src_mac[31:0]  = value;
        REG_SRC_MAC_HI: src_mac[47:32] = value[15:0];
        REG_SRC_IP:     src_ip         = value;
        REG_UDP_PORT:   udp_port       = value[15:0];
        REG_TTL:        ttl            = value[7:0];
        REG_TIMEOUT:    timeout        = int'(value[15:0]);
        REG_TICK_DIV:   tick_div       = int'(value[15:0]);
        REG_IRQ_STATUS: irq_status     = irq_status & ~value[6:0];
        REG_CTRL:       clear_on_read  = value[2];
        default: begin
          if (address >= REG_NEXTHOP && address < REG_NEXTHOP + 12'h080) begin
            index = int'(address - REG_NEXTHOP) / 8;
            if (address[2])
              nexthop[index][47:32] = value[15:0];
            else
              nexthop[index][31:0] = value;
          end
          if (address >= REG_COUNTER && address < REG_COUNTER + 4 * EVENTS)
            count[int'(address - REG_COUNTER) / 4] = 0;
        end
      endcase
    endfunction

    function void event_count(input int index, input int irq_bit);
      if (count[index] < 64'hffff_ffff)
        count[index]++;
      if (irq_bit >= 0)
        irq_status[irq_bit] = 1'b1;
    endfunction

    function void stimulus_error(input string text);
      bench_errors++;
      bench_message = text;
    endfunction

    // -------------------------------------------------------------------------
    // Encap lookup
    // -------------------------------------------------------------------------

    function void lookup(input logic [47:0] da, input bit old, output bit known,
                         output bit hit, output logic [63:0] entry, output logic [127:0] record);
      logic [7:0]  set;
      logic [63:0] way_entry;
      set    = station_hash(da);
      known  = 1;
      hit    = 0;
      entry  = '0;
      record = '0;
      for (int w = 0; w < 4; w++) begin
        way_entry = (old && station_old_valid[set][w]) ? station_old[set][w] : station[set][w];
        if (!station_known[set][w])
          known = 0;
        if (!hit && way_entry[56] && way_entry[47:0] == da) begin
          hit   = 1;
          entry = way_entry;
        end
      end
      if (hit) begin
        record = (old && tunnel_old_valid[entry[55:48]]) ? tunnel_old[entry[55:48]]
                                                          : tunnel[entry[55:48]];
        if (!tunnel_known[entry[55:48]])
          known = 0;
      end
    endfunction

    function encap_lookup_c encap_first(input logic [47:0] da, input longint t);
      encap_lookup_c result = new();
      bit            old_known;
      bit            old_hit;
      result.t_first  = t;
      result.first_at = $realtime;
      lookup(da, 0, result.known, result.hit, result.station, result.tunnel);
      lookup(da, 1, old_known, old_hit, result.old_station, result.old_tunnel);
      if (!result.known || !old_known)
        stimulus_error($sformatf("encap frame to %h looks up an unloaded entry", da));
      if (old_hit != result.hit)
        stimulus_error($sformatf("table race on %h changes hit into miss", da));
      result.has_alternative = (result.station != result.old_station) ||
                               (result.tunnel != result.old_tunnel);
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // DSCP map
    // -------------------------------------------------------------------------

    function void dscp_setup(input logic [11:0] address, input logic [31:0] value);
      dscp_write_c write = new();
      write.setup_at = $realtime;
      write.old_map  = dscp_map;
      for (int p = 0; p < 4; p++)
        dscp_map[p + (address == REG_DSCP_MAP1 ? 4 : 0)] = value[8*p +: 6];
      write.new_map = dscp_map;
      dscp_writes.push_back(write);
      if (dscp_writes.size() > 16) begin
        dscp_base = dscp_writes[0].new_map;
        void'(dscp_writes.pop_front());
      end
    endfunction

    // A write refused with pslverr, or cut by presetn, ends with the map that
    // reads back.
    function void dscp_done(input logic [7:0][5:0] final_map);
      if (dscp_writes.size() == 0 || dscp_writes[$].done) begin
        stimulus_error("DSCP_MAP write ends without a setup phase");
        return;
      end
      dscp_writes[$].done    = 1;
      dscp_writes[$].done_at = $realtime;
      dscp_writes[$].new_map = final_map;
      dscp_map               = final_map;
    endfunction

    // A write cut by presetn. The bench sets its edges and outcome once they
    // are known, and until then every frame sees the old map.
    function dscp_write_c dscp_cut();
      dscp_write_c write = new();
      write.setup_at = 1.0e12;
      write.done_at  = 1.0e12;
      write.done     = 1;
      write.old_map  = dscp_map;
      write.new_map  = dscp_map;
      dscp_writes.push_back(write);
      if (dscp_writes.size() > 16) begin
        dscp_base = dscp_writes[0].new_map;
        void'(dscp_writes.pop_front());
      end
      return write;
    endfunction

    // Map of a frame by the time of its first beat. A frame accepted from the
    // setup edge to the completing edge, both included, may see either map.
    // Frames within 5 ns of a write that changes the map are counted, to show
    // that a run reached both edges.
    function void dscp_for_frame(input realtime first_at, output logic [7:0][5:0] map,
                                 output logic [7:0][5:0] other, output bit either);
      bit just_after;
      map        = dscp_base;
      other      = dscp_base;
      either     = 0;
      just_after = 0;
      foreach (dscp_writes[i]) begin
        if (first_at < dscp_writes[i].setup_at) begin
          if (dscp_writes[i].setup_at - first_at < 5.0 &&
              dscp_writes[i].old_map != dscp_writes[i].new_map)
            dscp_old_frames++;
          break;
        end
        if (dscp_writes[i].done && first_at > dscp_writes[i].done_at) begin
          just_after = (first_at - dscp_writes[i].done_at < 5.0 &&
                        dscp_writes[i].old_map != dscp_writes[i].new_map);
          map   = dscp_writes[i].new_map;
          other = map;
        end else begin
          other  = dscp_writes[i].old_map;
          map    = dscp_writes[i].new_map;
          either = (other != map);
          break;
        end
      end
      if (either)
        dscp_either_frames++;
      else if (just_after)
        dscp_new_frames++;
    endfunction

    function bit encap_whole(input encap_lookup_c look, input int length);
      return look.hit && (36 + length + 18 <= int'(look.tunnel[61:48]));
    endfunction

    // -------------------------------------------------------------------------
    // Encap packets
    // -------------------------------------------------------------------------

    function void encap_build(input frame_c frame, input logic [63:0] entry,
                              input logic [127:0] record, input logic [7:0][5:0] map,
                              input logic [15:0] first_ip_id,
                              input logic [15:0] frame_id, input logic [11:0] frame_sequence,
                              output frame_c packets[$]);
      frame_c      dot11 = new();
      frame_c      packet;
      int          length;
      int          mtu;
      int          piece;
      int          offset;
      int          size;
      bit          fragmented;
      bit          last;
      int          ip_start;
      logic [15:0] packet_id;
      logic [23:0] word0;
      logic [47:0] bssid;

      packets.delete();
      length = frame.size();
      mtu    = int'(record[61:48]);
      bssid  = record[111:64];
      bssid[3:0] = bssid[3:0] ^ entry[60:57];

      // 802.11 data frame with LLC/SNAP
      dot11.push8(8'h08);
      dot11.push8(8'h02);
      dot11.push16(16'h0000);
      dot11.push48(frame.get48(0));
      dot11.push48(bssid);
      dot11.push48(frame.get48(6));
      dot11.push8({frame_sequence[3:0], 4'h0});
      dot11.push8(frame_sequence[11:4]);
      dot11.push32(32'haaaa_0300);
      dot11.push16(16'h0000);
      dot11.push16(frame.get16(12));
      dot11.append(frame, 14, length - 14);

      fragmented = (36 + dot11.size() > mtu);
      piece      = fragmented ? piece_size(mtu) : dot11.size();
      packet_id  = first_ip_id;
      offset     = 0;

      while (offset < dot11.size()) begin
        size   = (dot11.size() - offset < piece) ? dot11.size() - offset : piece;
        last   = (offset + size == dot11.size());
        packet = new();

        // Ethernet
        packet.push48(nexthop[record[115:112]]);
        packet.push48(src_mac);
        packet.push16(16'h0800);

        // IPv4
        ip_start = packet.size();
        packet.push8(8'h45);
        packet.push8({map[entry[63:61]], 2'b00});
        packet.push16(16'(36 + size));
        packet.push16(packet_id);
        packet.push16(16'h4000);
        packet.push8(ttl);
        packet.push8(8'd17);
        packet.push16(16'h0000);
        packet.push32(src_ip);
        packet.push32(record[31:0]);
        packet.put16(ip_start + 10, ~ones_sum(packet, ip_start, 20));

        // UDP
        packet.push16(udp_port);
        packet.push16(record[47:32]);
        packet.push16(16'(16 + size));
        packet.push16(16'h0000);

        // CAPWAP
        word0 = {5'd2, record[120:116], 5'd1, 1'b1, fragmented, fragmented && last, 6'b000000};
        packet.push8(8'h00);
        packet.push8(word0[23:16]);
        packet.push8(word0[15:8]);
        packet.push8(word0[7:0]);
        packet.push16(frame_id);
        packet.push16(16'((offset / 8) << 3));

        packet.append(dot11, offset, size);
        packet.user = 16'(packet.size());
        packet.user[12] = fragmented;
        packet.user[13] = fragmented && last;
        packets.push_back(packet);

        packet_id++;
        offset += size;
      end
    endfunction

    function void encap_last(input frame_c frame, input encap_lookup_c look);
      encap_item_c     item;
      frame_c          unused[$];
      logic [7:0][5:0] map;
      logic [7:0][5:0] old_map;
      bit              either;
      event_count(EV_ENCAP_FRAMES_IN, -1);
      if (!look.hit) begin
        event_count(EV_ENCAP_MISS, 0);
        return;
      end
      dscp_for_frame(look.first_at, map, old_map, either);
      if (either && look.has_alternative)
        stimulus_error("a DSCP_MAP write and a table write race on one frame");
      item = new();
      encap_build(frame, look.station, look.tunnel, map, ip_id, fragment_id,
                  sequence_number, item.packets);
      item.has_alternative = look.has_alternative || either;
      item.unordered       = either;
      if (item.has_alternative) begin
        encap_build(frame, look.old_station, look.old_tunnel, old_map, ip_id, fragment_id,
                    sequence_number,
                    item.alternative);
        if (item.alternative.size() != item.packets.size())
          stimulus_error("table race changes the fragment count");
      end
      encap_expected.push_back(item);
      event_count(EV_ENCAP_FRAMES_OUT, -1);
      if (item.packets.size() > 1)
        for (int i = 0; i < item.packets.size(); i++)
          event_count(EV_ENCAP_FRAGS_OUT, -1);
      ip_id       += 16'(item.packets.size());
      fragment_id += 1;
      sequence_number += 1;
    endfunction

    // -------------------------------------------------------------------------
    // Decap checks
    // -------------------------------------------------------------------------

    function capwap_info_t capwap_parse(input frame_c p);
      capwap_info_t info;
      int           n;
      int           ihl;
      int           total;
      int           udp;
      int           capwap;
      int           hlen;
      logic [23:0]  word0;
      logic [15:0]  flags;

      info.ok = 0;
      n       = p.size();
      if (n < 34)
        return info;
      if (p.get16(12) != 16'h0800)
        return info;
      if (p.get8(14) >> 4 != 4)
        return info;
      ihl = p.get8(14) & 15;
      if (ihl < 5 || 14 + 4 * ihl > n)
        return info;
      if (ones_sum(p, 14, 4 * ihl) != 16'hffff)
        return info;
      if (p.get8(23) != 8'd17)
        return info;
      flags = p.get16(20);
      if (flags[13] || flags[12:0] != 0)
        return info;
      total = p.get16(16);
      if (total > n - 14)
        return info;
      udp    = 14 + 4 * ihl;
      capwap = udp + 8;
      if (capwap + 8 > 14 + total)
        return info;
      if (p.get16(udp + 2) != udp_port)
        return info;
      if (p.get8(capwap) != 8'h00)
        return info;
      word0 = {p.get8(capwap + 1), p.get8(capwap + 2), p.get8(capwap + 3)};
      hlen  = word0[23:19];
      if (hlen < 2 || capwap + 4 * hlen > 14 + total)
        return info;
      if (word0[13:9] != 5'd1 || word0[8] != 1'b1)
        return info;
      info.first = capwap + 4 * hlen;
      info.count = 14 + total - info.first;
      if (info.count < 1)
        return info;
      info.ok          = 1;
      info.f           = word0[7];
      info.l           = word0[6];
      info.src_ip      = p.get32(26);
      info.src_port    = p.get16(udp);
      info.fragment_id = p.get16(capwap + 4);
      info.offset      = 8 * int'(p.get16(capwap + 6) >> 3);
      return info;
    endfunction

    // 802.11 to 802.3; returns null for a frame that fails the checks
    function frame_c convert(input frame_c w);
      frame_c out;
      int     header;
      logic [7:0] control0;
      logic [7:0] control1;
      control0 = w.get8(0);
      control1 = w.get8(1);
      if (control0 != 8'h08 && control0 != 8'h88)
        return null;
      if (control1[0] != 1'b1 || control1[1] != 1'b0)
        return null;
      header = (control0 == 8'h88) ? 26 : 24;
      if (w.size() < header + 8 + 1)
        return null;
      if (w.get32(header) != 32'haaaa_0300 || w.get16(header + 4) != 16'h0000)
        return null;
      out = new();
      out.push48(w.get48(16));
      out.push48(w.get48(10));
      out.push16(w.get16(header + 6));
      out.append(w, header + 8, w.size() - header - 8);
      out.user = 16'(out.size());
      return out;
    endfunction

    // -------------------------------------------------------------------------
    // Reassembly
    // -------------------------------------------------------------------------

    // A context times out on the TIMEOUT-th tick after its allocation. The
    // window adds the pipeline between decap_in and the reassembly unit.
    function longint timeout_min();
      longint divider = (tick_div == 0) ? 65536 : tick_div;
      longint ticks   = (timeout == 0) ? 65536 : timeout;
      return (ticks - 1) * divider - timing_slack;
    endfunction

    function longint timeout_max();
      longint divider = (tick_div == 0) ? 65536 : tick_div;
      longint ticks   = (timeout == 0) ? 65536 : timeout;
      return ticks * divider + timing_slack;
    endfunction

    function void free_context(input int index);
      blocks_live -= contexts[index].blocks;
      contexts.delete(index);
    endfunction

    function void expire(input longint t);
      longint age;
      for (int i = contexts.size() - 1; i >= 0; i--) begin
        age = t - contexts[i].born;
        if (age >= timeout_max()) begin
          event_count(EV_REASM_TIMEOUT, 2);
          free_context(i);
        end else if (age > timeout_min()) begin
          stimulus_error($sformatf("context of key %h is %0d cycles old, within the timeout window",
                                   contexts[i].key, age));
        end
      end
    endfunction

    // the latest birth of a live context, to wait out every timeout
    function longint youngest();
      longint result = 0;
      foreach (contexts[i])
        if (contexts[i].born > result)
          result = contexts[i].born;
      return result;
    endfunction

    function void flush();
      foreach (contexts[i])
        event_count(EV_REASM_FLUSH, -1);
      contexts.delete();
      blocks_live   = 0;
      flush_pending = 0;
    endfunction

    function void complete(input int index);
      context_c ctx;
      frame_c   whole = new();
      frame_c   out;
      ctx = contexts[index];
      for (int position = 0; position < ctx.length; ) begin
        int found = -1;
        foreach (ctx.offsets[j])
          if (ctx.offsets[j] == position)
            found = j;
        if (found < 0) begin
          stimulus_error("reassembly model lost a piece");
          break;
        end
        whole.append(ctx.pieces[found], 0, ctx.pieces[found].size());
        position += ctx.pieces[found].size();
      end
      event_count(EV_REASM_DONE, -1);
      free_context(index);
      out = convert(whole);
      if (out == null) begin
        event_count(EV_DECAP_CONVERT_BAD, 1);
      end else begin
        out.user[USER_REASM_BIT] = 1'b1;
        reasm_expected.push_back(out);
        event_count(EV_DECAP_FRAMES_OUT, -1);
      end
    endfunction

    function void fragment(input capwap_info_t info, input frame_c payload, input longint t);
      logic [63:0] key;
      int          index;
      int          need;
      int          end_byte;
      bit          bad;
      context_c    ctx;

      expire(t);
      key   = {info.src_ip, info.src_port, info.fragment_id};
      index = -1;
      foreach (contexts[i])
        if (contexts[i].key == key)
          index = i;

      // past 4,095 bytes, with or without a context
      end_byte = info.offset + info.count;
      if (end_byte > 4095) begin
        event_count(EV_REASM_ERROR, 3);
        if (index >= 0)
          free_context(index);
        return;
      end

      // allocation
      if (index < 0) begin
        if (contexts.size() >= REASM_CONTEXTS) begin
          event_count(EV_REASM_NO_CONTEXT, 4);
          return;
        end
        ctx      = new();
        ctx.key  = key;
        ctx.born = t;
        contexts.push_back(ctx);
        index = contexts.size() - 1;
      end
      ctx = contexts[index];

      // fifth, second last, overlap, past the known length
      bad = (ctx.offsets.size() >= REASM_MAX_FRAGS);
      if (info.l && ctx.have_last)
        bad = 1;
      foreach (ctx.offsets[j])
        if (info.offset < ctx.offsets[j] + ctx.pieces[j].size() && ctx.offsets[j] < end_byte)
          bad = 1;
      if (ctx.have_last && end_byte > ctx.length)
        bad = 1;
      if (info.l)
        foreach (ctx.offsets[j])
          if (ctx.offsets[j] + ctx.pieces[j].size() > end_byte)
            bad = 1;
      if (bad) begin
        event_count(EV_REASM_ERROR, 3);
        free_context(index);
        return;
      end

      // buffer blocks, each fragment from a block of its own
      need = (info.count + 255) / 256;
      if (blocks_live + need > BUFFER_BLOCKS) begin
        event_count(EV_REASM_NO_BLOCK, 5);
        free_context(index);
        return;
      end
      blocks_live += need;
      ctx.blocks  += need;
      ctx.offsets.push_back(info.offset);
      ctx.pieces.push_back(payload);
      ctx.bytes += info.count;
      if (info.l) begin
        ctx.have_last = 1;
        ctx.length    = end_byte;
      end
      if (ctx.have_last && ctx.bytes == ctx.length)
        complete(index);
    endfunction

    // one packet accepted on decap_in, first beat at cycle t
    function void decap_packet(input frame_c p, input longint t);
      capwap_info_t info;
      frame_c       payload;
      frame_c       out;
      if (flush_pending && t > flush_time)
        flush();
      event_count(EV_DECAP_FRAMES_IN, -1);
      info = capwap_parse(p);
      if (!info.ok) begin
        event_count(EV_DECAP_MALFORMED, 1);
        return;
      end
      payload = new();
      payload.append(p, info.first, info.count);
      if (!info.f) begin
        out = convert(payload);
        if (out == null) begin
          event_count(EV_DECAP_CONVERT_BAD, 1);
        end else begin
          pass_expected.push_back(out);
          event_count(EV_DECAP_FRAMES_OUT, -1);
        end
        return;
      end
      fragment(info, payload, t);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Stimulus builders
  // ---------------------------------------------------------------------------

  class cte_tb_stimulus;

    static function logic [63:0] station_entry(input logic [47:0] mac, input int tunnel,
                                               input bit valid, input int wlan, input int prio);
      logic [63:0] entry;
      entry        = '0;
      entry[47:0]  = mac;
      entry[55:48] = 8'(tunnel);
      entry[56]    = valid;
      entry[60:57] = 4'(wlan);
      entry[63:61] = 3'(prio);
      return entry;
    endfunction

    static function logic [127:0] tunnel_record(input logic [31:0] ap_ip,
                                                input logic [15:0] ap_port, input int mtu,
                                                input logic [47:0] bssid, input int nexthop,
                                                input int radio);
      logic [127:0] record;
      record          = '0;
      record[31:0]    = ap_ip;
      record[47:32]   = ap_port;
      record[61:48]   = 14'(mtu);
      record[111:64]  = bssid;
      record[115:112] = 4'(nexthop);
      record[120:116] = 5'(radio);
      return record;
    endfunction

    static function logic [47:0] mac_in_set(input logic [7:0] set);
      logic [47:0] mac;
      mac        = random_mac();
      mac[7:0]   = 8'h00;
      mac[7:0]   = set ^ station_hash(mac);
      return mac;
    endfunction

    static function frame_c encap_frame(input logic [47:0] da, input int length);
      logic [15:0] types[3] = '{16'h0800, 16'h86dd, 16'h0806};
      logic [47:0] sa;
      int          kind;
      sa   = random_mac();
      kind = random_range(0, 2);
      return make_ethernet(da, sa, types[kind], length);
    endfunction

    static function capwap_options_t ap_options(input cte_model model, input int ap);
      capwap_options_t o;
      o          = capwap_default();
      o.src_ip   = 32'h0a02_0001 + 32'(ap << 8);
      o.src_port = 16'(40000 + ap);
      o.dst_port = model.udp_port;
      o.dst_ip   = model.src_ip;
      o.radio_id = 5'(ap);
      return o;
    endfunction

    static function frame_c station_frame(input int length, input bit qos);
      dot11_options_t d;
      frame_c         ethernet;
      logic [47:0]    da;
      logic [47:0]    sa;
      da                 = random_mac();
      sa                 = random_mac();
      ethernet           = make_ethernet(da, sa, 16'h0800, length);
      d                  = dot11_default();
      d.control0         = qos ? 8'h88 : 8'h08;
      d.sequence_control = 16'(random_next());
      return make_dot11(ethernet, d);
    endfunction

    static function frame_c decap_piece(input cte_model model, input int ap,
                                        input frame_c dot11, input int offset, input int size,
                                        input bit last, input logic [15:0] id);
      capwap_options_t o;
      o             = ap_options(model, ap);
      o.f           = 1'b1;
      o.l           = last;
      o.offset      = offset;
      o.fragment_id = id;
      return make_capwap(o, dot11, offset, size);
    endfunction

    static function void decap_packets(input cte_model model, input int ap,
                                       input frame_c dot11, input int mtu,
                                       input logic [15:0] id, output frame_c packets[$]);
      capwap_options_t o;
      int              piece;
      int              size;
      packets.delete();
      if (36 + dot11.size() <= mtu) begin
        o             = ap_options(model, ap);
        o.fragment_id = id;
        packets.push_back(make_capwap(o, dot11, 0, dot11.size()));
        return;
      end
      piece = piece_size(mtu);
      for (int offset = 0; offset < dot11.size(); offset += piece) begin
        size = (dot11.size() - offset < piece) ? dot11.size() - offset : piece;
        packets.push_back(decap_piece(model, ap, dot11, offset, size,
                                      offset + size == dot11.size(), id));
      end
    endfunction

  endclass

endpackage
