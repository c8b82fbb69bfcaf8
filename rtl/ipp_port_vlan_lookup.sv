// Port-VLAN lookup

module ipp_port_vlan_lookup
  import ipp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_clear,
  input  logic        scan_en,
  input  logic        test_mode,

  // First stage
  input  pass_tag_t   tag_in,
  input  logic [7:0]  index,
  input  logic [11:0] vlan_in,
  input  logic [47:0] destination_mac_in,
  input  logic [47:0] source_mac_in,
  input  route_t      route_in,
  input  logic [3:0]  way_enable,
  input  logic [3:0]  way_write,

  // Table write
  input  logic [2:0]  write_table,
  input  logic [7:0]  write_address,
  input  logic [31:0] way_word,

  // Fourth stage
  output pass_tag_t   tag_out,
  output verdict_t    verdict_out,
  output logic [7:0]  domain_out,
  output logic        domain_enable,
  output logic        domain_write,
  output logic        holding_load,
  output logic [47:0] destination_mac_out,
  output logic [47:0] source_mac_out,
  output route_t      route_out,
  output logic        busy,

  // MBIST
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  pass_tag_t        tag2;
  logic [11:0]      vlan2;
  logic [47:0]      destination_mac2;
  logic [47:0]      source_mac2;
  route_t           route2;
  pass_tag_t        tag3;
  logic [11:0]      vlan3;
  logic [47:0]      destination_mac3;
  logic [47:0]      source_mac3;
  route_t           route3;
  port_vlan_entry_t entry [TABLE_WAYS];
  logic [31:0]      read_data [TABLE_WAYS];
  logic [3:0]       parity_error;
  logic [3:0]       match;
  logic [1:0]       first_way;
  logic [7:0]       matched_domain;
  logic             first_pass;
  logic             second_pass;
  logic             write_pass;
  pass_tag_t        tag_next;
  verdict_t         verdict_next;
  logic [7:0]       domain_next;

  // Read all four ways at the hash index
  for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
    ipp_sram_256x32 u_sram (
      .clk(clk),
      .logic_clear(logic_clear),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .enable(way_enable[way]),
      .write(way_write[way]),
      .address(index),
      .write_data(way_word),
      .read_data(read_data[way]),
      .parity_error(parity_error[way]),
      .bist_en(bist_en),
      .bist_valid(bist_valid),
      .bist_op(bist_op),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[way])
    );

    assign entry[way] = port_vlan_entry_t'(read_data[way]);
    assign match[way] = entry[way].valid & (entry[way].port == tag3.port) & (entry[way].vlan == vlan3);
  end

  // Carry the pass to the read data
  always_ff @(posedge clk) begin
    tag2 <= tag_in;
    vlan2 <= vlan_in;
    destination_mac2 <= destination_mac_in;
    source_mac2 <= source_mac_in;
    route2 <= route_in;
    tag3 <= tag2;
    vlan3 <= vlan2;
    destination_mac3 <= destination_mac2;
    source_mac3 <= source_mac2;
    route3 <= route2;
    if (logic_clear) begin
      tag2.valid <= 1'b0;
      tag3.valid <= 1'b0;
    end
  end

  assign busy = tag2.valid | tag3.valid;

  // Pick the lowest matching way
  always_comb begin
    if (match[0]) begin
      first_way = 2'd0;
    end else if (match[1]) begin
      first_way = 2'd1;
    end else if (match[2]) begin
      first_way = 2'd2;
    end else if (match[3]) begin
      first_way = 2'd3;
    end else begin
      first_way = 2'd0;
    end
  end

  assign matched_domain = entry[first_way].domain;

  // Decide parity errors and misses
  assign first_pass = tag3.valid & (tag3.kind == PASS_FIRST);
  assign second_pass = tag3.valid & (tag3.kind == PASS_SECOND);
  assign write_pass = tag3.valid & (tag3.kind == PASS_WRITE);

  always_comb begin
    tag_next = tag3;
    verdict_next = '0;
    if (tag3.kind == PASS_FIRST) begin
      tag_next.way = first_way;
      if (|parity_error) begin
        verdict_next.decided = 1'b1;
        verdict_next.action = ACTION_ERROR;
        verdict_next.reason = REASON_PORT_VLAN_PARITY;
      end else if (~|match) begin
        verdict_next.decided = 1'b1;
        verdict_next.action = ACTION_DROP;
        verdict_next.reason = REASON_NO_PORT_VLAN;
      end
    end
  end

  // Address the bridge domain of the way, the transit domain or the write
  always_comb begin
    case (tag3.kind)
      PASS_FIRST: domain_next = matched_domain;
      PASS_SECOND: domain_next = route3.transit_domain;
      default: domain_next = write_address;
    endcase
  end

  always_ff @(posedge clk) begin
    tag_out <= tag_next;
    verdict_out <= verdict_next;
    domain_out <= domain_next;
    destination_mac_out <= destination_mac3;
    source_mac_out <= source_mac3;
    route_out <= route3;
    domain_enable <= (first_pass & ~verdict_next.decided) | second_pass | (write_pass & (write_table == TABLE_DOMAIN_LOWER));
    domain_write <= write_pass & (write_table == TABLE_DOMAIN_LOWER);
    holding_load <= write_pass & (write_table == TABLE_DOMAIN_UPPER);
    if (logic_clear) begin
      tag_out.valid <= 1'b0;
      domain_enable <= 1'b0;
      domain_write <= 1'b0;
      holding_load <= 1'b0;
    end
  end

endmodule
