// Bridge-domain lookup

module ipp_bridge_domain_lookup
  import ipp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_clear,
  input  logic        scan_en,
  input  logic        test_mode,

  // Fourth stage
  input  pass_tag_t   tag_in,
  input  verdict_t    verdict_in,
  input  logic [7:0]  domain_in,
  input  logic        domain_enable,
  input  logic        domain_write,
  input  logic [47:0] destination_mac_in,
  input  logic [47:0] source_mac_in,
  input  route_t      route_in,

  // Table write
  input  logic [2:0]  write_table,
  input  logic [7:0]  write_address,
  input  logic [63:0] lower_word,
  input  logic [63:0] upper_word,
  output logic        write_done,

  // Gateway and interface macros, driven from the sixth stage
  output logic        gateway_enable,
  output logic        gateway_write,
  output logic [6:0]  gateway_index,
  output logic        interface_enable,
  output logic        interface_write,
  output logic [7:0]  interface_index,

  // Seventh stage
  output pass_tag_t   tag_out,
  output verdict_t    verdict_out,
  output logic [7:0]  domain_out,
  output logic [23:0] vni_out,
  output logic        flood_out,
  output logic        learn_out,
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
  output logic [1:0]  bist_fail
);

  pass_tag_t           tag5;
  verdict_t            verdict5;
  logic [7:0]          domain5;
  logic [47:0]         destination_mac5;
  logic [47:0]         source_mac5;
  route_t              route5;
  pass_tag_t           tag6;
  verdict_t            verdict6;
  logic [7:0]          domain6;
  logic [47:0]         destination_mac6;
  logic [47:0]         source_mac6;
  route_t              route6;
  logic [63:0]         lower_data;
  logic [63:0]         upper_data;
  logic [1:0]          lower_parity_error;
  logic [1:0]          upper_parity_error;
  domain_lower_entry_t lower;
  domain_upper_entry_t upper;
  logic                parity_error;
  logic                first_pass;
  logic                write_pass;
  logic                lookup;
  verdict_t            verdict_next;

  // Read both halves at one address
  ipp_sram_256x64 u_lower (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(domain_enable),
    .write(domain_write),
    .address(domain_in),
    .write_data(lower_word),
    .read_data(lower_data),
    .parity_error(lower_parity_error),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  ipp_sram_256x64 u_upper (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(domain_enable),
    .write(domain_write),
    .address(domain_in),
    .write_data(upper_word),
    .read_data(upper_data),
    .parity_error(upper_parity_error),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  assign lower = domain_lower_entry_t'(lower_data);
  assign upper = domain_upper_entry_t'(upper_data);

  // Carry the pass to the read data
  always_ff @(posedge clk) begin
    tag5 <= tag_in;
    verdict5 <= verdict_in;
    domain5 <= domain_in;
    destination_mac5 <= destination_mac_in;
    source_mac5 <= source_mac_in;
    route5 <= route_in;
    tag6 <= tag5;
    verdict6 <= verdict5;
    domain6 <= domain5;
    destination_mac6 <= destination_mac5;
    source_mac6 <= source_mac5;
    route6 <= route5;
    if (logic_clear) begin
      tag5.valid <= 1'b0;
      tag6.valid <= 1'b0;
    end
  end

  assign busy = tag5.valid | tag6.valid;

  // Drive the gateway and interface macros from the entry's own fields
  assign first_pass = tag6.valid & (tag6.kind == PASS_FIRST);
  assign write_pass = tag6.valid & (tag6.kind == PASS_WRITE);
  assign lookup = first_pass & ~verdict6.decided & lower.valid & lower.irb;
  assign gateway_write = write_pass & (write_table == TABLE_GATEWAY);
  assign interface_write = write_pass & (write_table == TABLE_INTERFACE);
  assign gateway_enable = lookup | gateway_write;
  assign interface_enable = lookup | interface_write;
  assign gateway_index = write_pass ? write_address[6:0] : lower.gateway_index;
  assign interface_index = write_pass ? write_address : lower.interface_index;
  assign write_done = write_pass;

  // Decide parity errors, invalid entries and bridging without IRB
  assign parity_error = |{lower_parity_error, upper_parity_error};

  always_comb begin
    verdict_next = verdict6;
    if (!verdict6.decided) begin
      if (tag6.kind == PASS_FIRST) begin
        if (parity_error) begin
          verdict_next.decided = 1'b1;
          verdict_next.action = ACTION_ERROR;
          verdict_next.reason = REASON_DOMAIN_PARITY;
        end else if (!lower.valid) begin
          verdict_next.decided = 1'b1;
          verdict_next.action = ACTION_DROP;
          verdict_next.reason = REASON_DOMAIN_INVALID;
        end else if (!lower.irb) begin
          verdict_next.decided = 1'b1;
          verdict_next.action = ACTION_BRIDGE;
          verdict_next.reason = REASON_FORWARDED;
        end
      end else if (tag6.kind == PASS_SECOND) begin
        if (parity_error) begin
          verdict_next.decided = 1'b1;
          verdict_next.action = ACTION_ERROR;
          verdict_next.reason = REASON_DOMAIN_PARITY;
        end else if (!lower.valid) begin
          verdict_next.decided = 1'b1;
          verdict_next.action = ACTION_DROP;
          verdict_next.reason = REASON_TRANSIT_INVALID;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_out <= tag6;
    verdict_out <= verdict_next;
    domain_out <= domain6;
    vni_out <= upper.vni;
    flood_out <= lower.flood;
    learn_out <= lower.learn;
    destination_mac_out <= destination_mac6;
    source_mac_out <= source_mac6;
    route_out <= route6;
    if (logic_clear) begin
      tag_out.valid <= 1'b0;
    end
  end

endmodule
