// Gateway-MAC compare

module ipp_gateway_compare
  import ipp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_clear,
  input  logic        scan_en,
  input  logic        test_mode,

  // Macro access from the sixth stage
  input  logic        gateway_enable,
  input  logic        gateway_write,
  input  logic [6:0]  gateway_index,
  input  logic        interface_enable,
  input  logic        interface_write,
  input  logic [7:0]  interface_index,
  input  logic [63:0] entry_word,

  // Seventh stage
  input  pass_tag_t   tag_in,
  input  verdict_t    verdict_in,
  input  logic [7:0]  domain_in,
  input  logic [23:0] vni_in,
  input  logic        flood_in,
  input  logic        learn_in,
  input  logic [47:0] destination_mac_in,
  input  logic [47:0] source_mac_in,
  input  route_t      route_in,

  // Ninth stage
  output pass_tag_t   tag_out,
  output verdict_t    verdict_out,
  output logic        recirculate,
  output logic [7:0]  domain_out,
  output logic [23:0] vni_out,
  output logic        flood_out,
  output logic        learn_out,
  output route_t      route_out,
  output logic        busy,

  // MBIST
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  pass_tag_t        tag8;
  verdict_t         verdict8;
  logic [7:0]       domain8;
  logic [23:0]      vni8;
  logic             flood8;
  logic             learn8;
  logic [47:0]      destination_mac8;
  logic [47:0]      source_mac8;
  route_t           route8;
  verdict_t         verdict7;
  logic [63:0]      gateway_data;
  logic [63:0]      interface_data;
  logic [1:0]       gateway_parity_error;
  logic [1:0]       interface_parity_error;
  gateway_entry_t   gateway;
  interface_entry_t interface_entry;
  logic [47:0]      gateway_mac;
  logic             destination_is_gateway;
  logic             source_is_gateway;
  route_t           interface_route;
  verdict_t         verdict_next;
  logic             recirculate_next;

  // Read the gateway MAC and the interface
  ipp_sram_128x64 u_gateway (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(gateway_enable),
    .write(gateway_write),
    .address(gateway_index),
    .write_data(entry_word),
    .read_data(gateway_data),
    .parity_error(gateway_parity_error),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  ipp_sram_256x64 u_interface (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(interface_enable),
    .write(interface_write),
    .address(interface_index),
    .write_data(entry_word),
    .read_data(interface_data),
    .parity_error(interface_parity_error),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  assign gateway = gateway_entry_t'(gateway_data);
  assign interface_entry = interface_entry_t'(interface_data);

  // Check the transit domain's VNI on the second pass
  always_comb begin
    verdict7 = verdict_in;
    if (tag_in.kind == PASS_SECOND && !verdict_in.decided) begin
      verdict7.decided = 1'b1;
      if (vni_in != route_in.l3_vni) begin
        verdict7.action = ACTION_DROP;
        verdict7.reason = REASON_VNI_MISMATCH;
      end else begin
        verdict7.action = ACTION_ROUTE;
        verdict7.reason = REASON_FORWARDED;
      end
    end
  end

  // Carry the pass to the read data
  always_ff @(posedge clk) begin
    tag8 <= tag_in;
    verdict8 <= verdict7;
    domain8 <= domain_in;
    vni8 <= vni_in;
    flood8 <= flood_in;
    learn8 <= learn_in;
    destination_mac8 <= destination_mac_in;
    source_mac8 <= source_mac_in;
    route8 <= route_in;
    if (logic_clear) begin
      tag8.valid <= 1'b0;
    end
  end

  assign busy = tag8.valid;

  // Compare both MACs with the gateway MAC
  assign gateway_mac = {gateway.mac_high, gateway.mac_low};
  assign destination_is_gateway = destination_mac8 == gateway_mac;
  assign source_is_gateway = source_mac8 == gateway_mac;

  assign interface_route.transit_domain = interface_entry.transit_domain;
  assign interface_route.vrf = interface_entry.vrf;
  assign interface_route.l3_vni = interface_entry.l3_vni;

  // Bridge, drop or route the first pass
  always_comb begin
    verdict_next = verdict8;
    recirculate_next = 1'b0;
    if (tag8.kind == PASS_FIRST && !verdict8.decided) begin
      verdict_next.decided = 1'b1;
      if (|gateway_parity_error) begin
        verdict_next.action = ACTION_ERROR;
        verdict_next.reason = REASON_GATEWAY_PARITY;
      end else if (!gateway.valid) begin
        verdict_next.action = ACTION_BRIDGE;
        verdict_next.reason = REASON_FORWARDED;
      end else if (source_is_gateway) begin
        verdict_next.action = ACTION_DROP;
        verdict_next.reason = REASON_SOURCE_IS_GATEWAY;
      end else if (!destination_is_gateway) begin
        verdict_next.action = ACTION_BRIDGE;
        verdict_next.reason = REASON_FORWARDED;
      end else if (|interface_parity_error) begin
        verdict_next.action = ACTION_ERROR;
        verdict_next.reason = REASON_INTERFACE_PARITY;
      end else if (!interface_entry.valid) begin
        verdict_next.action = ACTION_DROP;
        verdict_next.reason = REASON_INTERFACE_INVALID;
      end else begin
        verdict_next.decided = 1'b0;
        recirculate_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_out <= tag8;
    verdict_out <= verdict_next;
    recirculate <= recirculate_next;
    domain_out <= domain8;
    vni_out <= vni8;
    flood_out <= flood8;
    learn_out <= learn8;
    route_out <= (tag8.kind == PASS_FIRST) ? interface_route : route8;
    if (logic_clear) begin
      tag_out.valid <= 1'b0;
      recirculate <= 1'b0;
    end
  end

endmodule
