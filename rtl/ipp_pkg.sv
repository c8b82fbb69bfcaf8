// Slice formats and codes

package ipp_pkg;

  // Decision actions
  localparam logic [1:0] ACTION_BRIDGE = 2'd0;
  localparam logic [1:0] ACTION_ROUTE = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;
  localparam logic [1:0] ACTION_ERROR = 2'd3;

  // Reason codes
  localparam logic [3:0] REASON_FORWARDED = 4'd0;
  localparam logic [3:0] REASON_NO_PORT_VLAN = 4'd1;
  localparam logic [3:0] REASON_DOMAIN_INVALID = 4'd2;
  localparam logic [3:0] REASON_SOURCE_IS_GATEWAY = 4'd3;
  localparam logic [3:0] REASON_INTERFACE_INVALID = 4'd4;
  localparam logic [3:0] REASON_TRANSIT_INVALID = 4'd5;
  localparam logic [3:0] REASON_VNI_MISMATCH = 4'd6;
  localparam logic [3:0] REASON_PORT_VLAN_PARITY = 4'd8;
  localparam logic [3:0] REASON_DOMAIN_PARITY = 4'd9;
  localparam logic [3:0] REASON_GATEWAY_PARITY = 4'd10;
  localparam logic [3:0] REASON_INTERFACE_PARITY = 4'd11;

  // Table codes
  localparam logic [2:0] TABLE_WAY0 = 3'd0;
  localparam logic [2:0] TABLE_WAY1 = 3'd1;
  localparam logic [2:0] TABLE_WAY2 = 3'd2;
  localparam logic [2:0] TABLE_WAY3 = 3'd3;
  localparam logic [2:0] TABLE_DOMAIN_LOWER = 3'd4;
  localparam logic [2:0] TABLE_DOMAIN_UPPER = 3'd5;
  localparam logic [2:0] TABLE_INTERFACE = 3'd6;
  localparam logic [2:0] TABLE_GATEWAY = 3'd7;

  // MBIST operations
  localparam logic [1:0] BIST_WRITE = 2'd0;
  localparam logic [1:0] BIST_READ = 2'd1;
  localparam logic [1:0] BIST_WRITE_PARITY = 2'd2;
  localparam logic [1:0] BIST_READ_PARITY = 2'd3;

  // Sizes
  localparam int QUEUE_DEPTH = 16;
  localparam int TABLE_WAYS = 4;

  // Pass kinds
  typedef enum logic [1:0] {
    PASS_FIRST = 2'd0,
    PASS_SECOND = 2'd1,
    PASS_WRITE = 2'd2
  } pass_kind_t;

  // Descriptor from the parser
  typedef struct packed {
    logic [7:0] port;
    logic [11:0] vlan;
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [3:0] hints;
    logic [7:0] reserved;
  } descriptor_t;

  // Decision to the forwarding stage
  typedef struct packed {
    logic [1:0] action;
    logic [3:0] reason;
    logic [1:0] way;
    logic [7:0] port;
    logic [7:0] domain;
    logic [23:0] vni;
    logic [9:0] vrf;
    logic flood;
    logic learn;
    logic [3:0] hints;
  } decision_t;

  // Port-VLAN way entry
  typedef struct packed {
    logic parity;
    logic valid;
    logic [7:0] port;
    logic [11:0] vlan;
    logic [7:0] domain;
    logic [1:0] unused;
  } port_vlan_entry_t;

  // Bridge-domain entry, lower half
  typedef struct packed {
    logic parity_high;
    logic [30:0] unused_high;
    logic parity;
    logic valid;
    logic irb;
    logic [6:0] gateway_index;
    logic [7:0] interface_index;
    logic flood;
    logic learn;
    logic [11:0] unused;
  } domain_lower_entry_t;

  // Bridge-domain entry, upper half
  typedef struct packed {
    logic parity_high;
    logic [30:0] unused_high;
    logic parity;
    logic [23:0] vni;
    logic [6:0] unused;
  } domain_upper_entry_t;

  // Interface entry
  typedef struct packed {
    logic parity_high;
    logic [23:0] l3_vni;
    logic [6:0] unused_high;
    logic parity;
    logic valid;
    logic [9:0] vrf;
    logic [7:0] transit_domain;
    logic [11:0] unused;
  } interface_entry_t;

  // Gateway-MAC entry
  typedef struct packed {
    logic parity_high;
    logic [17:0] mac_low;
    logic [12:0] unused_high;
    logic parity;
    logic valid;
    logic [29:0] mac_high;
  } gateway_entry_t;

  // Fields that every pass carries to its end
  typedef struct packed {
    logic valid;
    pass_kind_t kind;
    logic [3:0] queue_index;
    logic [7:0] port;
    logic [3:0] hints;
    logic [1:0] way;
  } pass_tag_t;

  // Outcome once a rule has decided the pass
  typedef struct packed {
    logic decided;
    logic [1:0] action;
    logic [3:0] reason;
  } verdict_t;

  // Interface fields that the second pass takes along
  typedef struct packed {
    logic [7:0] transit_domain;
    logic [9:0] vrf;
    logic [23:0] l3_vni;
  } route_t;

  // Recirculated descriptor
  typedef struct packed {
    logic [3:0] queue_index;
    logic [7:0] port;
    logic [3:0] hints;
    logic [1:0] way;
    route_t route;
  } recirculation_t;

endpackage
