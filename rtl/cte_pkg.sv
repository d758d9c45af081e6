// =============================================================================
// cte_pkg.sv : shared sizes, field layouts and register map
// =============================================================================

package cte_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  parameter int REASM_CONTEXTS   = 13;
  parameter int REASM_CTX_BITS   = $clog2(REASM_CONTEXTS);
  parameter int REASM_MAX_FRAGS  = 4;
  parameter int REASM_QUEUE_DEPTH = REASM_CONTEXTS + 3;
  parameter int BUFFER_BLOCKS    = 128;
  parameter int BLOCK_LINES      = 8;
  parameter int WHOLE_QUEUE_DEPTH = 16;
  parameter int WHOLE_BLOCK_MARGIN = 3;
  parameter int BUFFER_LINES     = 1024;
  parameter int NEXTHOPS         = 16;

  // ---------------------------------------------------------------------------
  // Stream field layout
  // ---------------------------------------------------------------------------

  parameter int DATA_BITS        = 128;
  parameter int KEEP_BITS        = 16;
  parameter int USER_BITS        = 16;
  parameter int LEN_BITS         = 12;

  // tuser on the first beat
  parameter int USER_LEN_LSB     = 0;
  parameter int USER_FRAG_BIT    = 12;
  parameter int USER_LASTFRAG_BIT = 13;
  parameter int USER_REASM_BIT   = 14;

  // ---------------------------------------------------------------------------
  // Protocol constants
  // ---------------------------------------------------------------------------

  parameter logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  parameter logic [7:0]  IP_PROTO_UDP   = 8'd17;
  parameter int          ENCAP_HDR_FIRST = 82;
  parameter int          ENCAP_HDR_NEXT  = 50;
  parameter int          OUTER_IP_UDP_CAPWAP = 36;
  parameter int          DOT11_SNAP_BYTES = 32;
  parameter logic [4:0]  CAPWAP_HLEN    = 5'd2;
  parameter logic [4:0]  CAPWAP_WBID    = 5'd1;

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  priority_level;
    logic [3:0]  wlan;
    logic        valid;
    logic [7:0]  tunnel;
    logic [47:0] mac;
  } station_t;

  typedef struct packed {
    logic [6:0]  reserved1;
    logic [4:0]  radio_id;
    logic [3:0]  nexthop;
    logic [47:0] bssid;
    logic [1:0]  reserved0;
    logic [13:0] mtu;
    logic [15:0] ap_port;
    logic [31:0] ap_ip;
  } tunnel_t;

  // ---------------------------------------------------------------------------
  // Encap pipeline tokens
  // ---------------------------------------------------------------------------

  // first-beat fields, captured by the ingress at edge 0
  typedef struct packed {
    logic [LEN_BITS-1:0] length;
    logic [15:0] ethertype;
    logic [47:0] sa;
    logic [47:0] da;
  } encap_frame_t;

  // lookup result with the frame fields, registered at edge 4
  typedef struct packed {
    logic         hit;
    logic [2:0]   priority_level;
    logic [3:0]   wlan;
    tunnel_t      tunnel;
    encap_frame_t frame;
  } encap_token_t;

  // ---------------------------------------------------------------------------
  // Decap payload metadata, valid with the first payload beat
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        frag;
    logic        last_frag;
    logic [12:0] offset8;
    logic [15:0] frag_id;
    logic [15:0] src_port;
    logic [31:0] src_ip;
    logic [LEN_BITS-1:0] length;
  } decap_meta_t;

  // ---------------------------------------------------------------------------
  // Configuration from the register file
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        encap_en;
    logic        decap_en;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [15:0] udp_port;
    logic [7:0]  ttl;
    logic [15:0] timeout;
    logic [15:0] tick_div;
    logic [7:0][5:0] dscp_map;
  } cfg_t;

  // ---------------------------------------------------------------------------
  // Memory BIST bus, common to all ten macros
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       sel;
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       cmp;
    logic       ebit;
  } bist_t;

  // ---------------------------------------------------------------------------
  // Counter events, one bit each, pulsed for one clk cycle
  // ---------------------------------------------------------------------------

  typedef enum int {
    EV_ENCAP_FRAMES_IN   = 0,
    EV_ENCAP_FRAMES_OUT  = 1,
    EV_ENCAP_FRAGS_OUT   = 2,
    EV_ENCAP_MISS        = 3,
    EV_DECAP_FRAMES_IN   = 4,
    EV_DECAP_FRAMES_OUT  = 5,
    EV_DECAP_MALFORMED   = 6,
    EV_REASM_DONE        = 7,
    EV_REASM_TIMEOUT     = 8,
    EV_REASM_ERROR       = 9,
    EV_REASM_NO_CONTEXT  = 10,
    EV_REASM_NO_BLOCK    = 11,
    EV_REASM_FLUSH       = 12,
    EV_DECAP_CONVERT_BAD = 13
  } event_e;

  parameter int EVENTS = 14;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------

  parameter logic [11:0] REG_ID          = 12'h000;
  parameter logic [11:0] REG_CTRL        = 12'h004;
  parameter logic [11:0] REG_STATUS      = 12'h008;
  parameter logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  parameter logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  parameter logic [11:0] REG_TIMEOUT     = 12'h014;
  parameter logic [11:0] REG_TICK_DIV    = 12'h018;
  parameter logic [11:0] REG_SRC_MAC_LO  = 12'h020;
  parameter logic [11:0] REG_SRC_MAC_HI  = 12'h024;
  parameter logic [11:0] REG_SRC_IP      = 12'h028;
  parameter logic [11:0] REG_UDP_PORT    = 12'h02C;
  parameter logic [11:0] REG_TTL         = 12'h030;
  parameter logic [11:0] REG_DSCP_MAP0   = 12'h034;
  parameter logic [11:0] REG_DSCP_MAP1   = 12'h038;
  parameter logic [11:0] REG_NEXTHOP     = 12'h080;
  parameter logic [11:0] REG_TABLE_ADDR  = 12'h100;
  parameter logic [11:0] REG_TABLE_DATA  = 12'h104;
  parameter logic [11:0] REG_TABLE_CMD   = 12'h114;
  parameter logic [11:0] REG_COUNTER     = 12'h200;
  parameter logic [11:0] REG_MBIST_CTRL  = 12'h300;
  parameter logic [11:0] REG_MBIST_STATUS = 12'h304;

  parameter logic [31:0] CTE_ID_VALUE    = 32'h4354_4503;

  // ---------------------------------------------------------------------------
  // Station hash: XOR fold of the destination MAC into a set index
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] station_hash(input logic [47:0] mac);
    station_hash = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40];
  endfunction

endpackage
