// Ingress decision slice

module ipp_slice
  import ipp_pkg::*;
#(
  parameter int RECIRC_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Descriptor link
  input  logic         dsc_valid,
  input  logic [127:0] dsc_data,
  output logic         dsc_ready,

  // Decision link
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  input  logic         dec_ready,

  // Table writes
  input  logic         tw_valid,
  input  logic [2:0]   tw_table,
  input  logic [7:0]   tw_addr,
  input  logic [63:0]  tw_data,
  output logic         tw_ack,

  // Events
  output logic         evt_bridged,
  output logic         evt_routed,
  output logic         evt_dropped,
  output logic         evt_parity,
  output logic         evt_backpressure,

  // MBIST
  input  logic         bist_hold,
  output logic         bist_quiet,
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,

  // Scan
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic           port_clear;
  logic           logic_clear;
  logic           bist_stop;

  logic           pin_valid;
  descriptor_t    pin_descriptor;
  logic [3:0]     pin_queue_index;
  logic           pin_taken;
  logic           accept;
  logic           allocate;
  logic [3:0]     queue_next_index;
  logic [4:0]     queue_used;
  logic           queue_empty;

  logic           write_issue;
  logic           write_pending;
  logic           write_urgent;
  logic           write_urgent_next;
  logic [2:0]     write_table;
  logic [7:0]     write_address;
  logic           holding_load;
  logic           write_done;
  logic [31:0]    way_word;
  logic [63:0]    entry_word;
  logic [63:0]    upper_word;

  logic           recirculation_valid;
  recirculation_t recirculation_head;
  logic           recirculation_taken;
  logic [3:0]     recirculation_used_next;
  logic           recirculation_insert;
  recirculation_t recirculation_entry;

  pass_tag_t      tag1;
  logic [7:0]     index1;
  logic [11:0]    vlan1;
  logic [47:0]    destination_mac1;
  logic [47:0]    source_mac1;
  route_t         route1;
  logic [3:0]     way_enable;
  logic [3:0]     way_write;

  pass_tag_t      tag4;
  verdict_t       verdict4;
  logic [7:0]     domain4;
  logic           domain_enable;
  logic           domain_write;
  logic [47:0]    destination_mac4;
  logic [47:0]    source_mac4;
  route_t         route4;

  logic           gateway_enable;
  logic           gateway_write;
  logic [6:0]     gateway_index;
  logic           interface_enable;
  logic           interface_write;
  logic [7:0]     interface_index;
  pass_tag_t      tag7;
  verdict_t       verdict7;
  logic [7:0]     domain7;
  logic [23:0]    vni7;
  logic           flood7;
  logic           learn7;
  logic [47:0]    destination_mac7;
  logic [47:0]    source_mac7;
  route_t         route7;

  pass_tag_t      tag9;
  verdict_t       verdict9;
  logic           recirculate9;
  logic [7:0]     domain9;
  logic [23:0]    vni9;
  logic           flood9;
  logic           learn9;
  route_t         route9;

  logic           finish;
  logic [3:0]     finish_index;
  decision_t      decision;

  logic           port_vlan_busy;
  logic           domain_busy;
  logic           gateway_busy;
  logic           idle;

  // Reset staging
  ipp_reset_stage u_reset_stage (
    .clk(clk),
    .rst_n(rst_n),
    .port_clear(port_clear),
    .logic_clear(logic_clear)
  );

  // Admission and ready rule
  ipp_admission #(
    .RECIRC_DEPTH(RECIRC_DEPTH)
  ) u_admission (
    .clk(clk),
    .port_clear(port_clear),
    .logic_clear(logic_clear),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .evt_backpressure(evt_backpressure),
    .pin_valid(pin_valid),
    .pin_descriptor(pin_descriptor),
    .pin_queue_index(pin_queue_index),
    .pin_taken(pin_taken),
    .accept(accept),
    .allocate(allocate),
    .queue_next_index(queue_next_index),
    .queue_used(queue_used),
    .recirculation_used_next(recirculation_used_next),
    .write_urgent_next(write_urgent_next),
    .bist_hold(bist_stop)
  );

  // Table writes
  ipp_table_write u_table_write (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .tw_valid(tw_valid),
    .tw_table(tw_table),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .tw_ack(tw_ack),
    .issue(write_issue),
    .pending(write_pending),
    .urgent(write_urgent),
    .urgent_next(write_urgent_next),
    .table_code(write_table),
    .address(write_address),
    .load_holding(holding_load),
    .acknowledge(write_done),
    .way_word(way_word),
    .entry_word(entry_word),
    .upper_word(upper_word)
  );

  // Arbiter, first stage
  ipp_arbiter u_arbiter (
    .clk(clk),
    .logic_clear(logic_clear),
    .pin_valid(pin_valid),
    .pin_descriptor(pin_descriptor),
    .pin_queue_index(pin_queue_index),
    .recirculation_valid(recirculation_valid),
    .recirculation_head(recirculation_head),
    .write_pending(write_pending),
    .write_urgent(write_urgent),
    .write_table(write_table),
    .write_address(write_address),
    .bist_hold(bist_stop),
    .pin_taken(pin_taken),
    .recirculation_taken(recirculation_taken),
    .write_issue(write_issue),
    .tag(tag1),
    .index(index1),
    .vlan(vlan1),
    .destination_mac(destination_mac1),
    .source_mac(source_mac1),
    .route(route1),
    .way_enable(way_enable),
    .way_write(way_write)
  );

  // Port-VLAN lookup, stages 2 to 4
  ipp_port_vlan_lookup u_port_vlan (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tag_in(tag1),
    .index(index1),
    .vlan_in(vlan1),
    .destination_mac_in(destination_mac1),
    .source_mac_in(source_mac1),
    .route_in(route1),
    .way_enable(way_enable),
    .way_write(way_write),
    .write_table(write_table),
    .write_address(write_address),
    .way_word(way_word),
    .tag_out(tag4),
    .verdict_out(verdict4),
    .domain_out(domain4),
    .domain_enable(domain_enable),
    .domain_write(domain_write),
    .holding_load(holding_load),
    .destination_mac_out(destination_mac4),
    .source_mac_out(source_mac4),
    .route_out(route4),
    .busy(port_vlan_busy),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3:0])
  );

  // Bridge-domain lookup, stages 5 to 7
  ipp_bridge_domain_lookup u_bridge_domain (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tag_in(tag4),
    .verdict_in(verdict4),
    .domain_in(domain4),
    .domain_enable(domain_enable),
    .domain_write(domain_write),
    .destination_mac_in(destination_mac4),
    .source_mac_in(source_mac4),
    .route_in(route4),
    .write_table(write_table),
    .write_address(write_address),
    .lower_word(entry_word),
    .upper_word(upper_word),
    .write_done(write_done),
    .gateway_enable(gateway_enable),
    .gateway_write(gateway_write),
    .gateway_index(gateway_index),
    .interface_enable(interface_enable),
    .interface_write(interface_write),
    .interface_index(interface_index),
    .tag_out(tag7),
    .verdict_out(verdict7),
    .domain_out(domain7),
    .vni_out(vni7),
    .flood_out(flood7),
    .learn_out(learn7),
    .destination_mac_out(destination_mac7),
    .source_mac_out(source_mac7),
    .route_out(route7),
    .busy(domain_busy),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:4])
  );

  // Gateway compare, stages 8 and 9
  ipp_gateway_compare u_gateway (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gateway_enable(gateway_enable),
    .gateway_write(gateway_write),
    .gateway_index(gateway_index),
    .interface_enable(interface_enable),
    .interface_write(interface_write),
    .interface_index(interface_index),
    .entry_word(entry_word),
    .tag_in(tag7),
    .verdict_in(verdict7),
    .domain_in(domain7),
    .vni_in(vni7),
    .flood_in(flood7),
    .learn_in(learn7),
    .destination_mac_in(destination_mac7),
    .source_mac_in(source_mac7),
    .route_in(route7),
    .tag_out(tag9),
    .verdict_out(verdict9),
    .recirculate(recirculate9),
    .domain_out(domain9),
    .vni_out(vni9),
    .flood_out(flood9),
    .learn_out(learn9),
    .route_out(route9),
    .busy(gateway_busy),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7:6])
  );

  // Decision or recirculation
  ipp_decision_builder u_decision_builder (
    .clk(clk),
    .logic_clear(logic_clear),
    .tag(tag9),
    .verdict(verdict9),
    .recirculate(recirculate9),
    .domain(domain9),
    .vni(vni9),
    .flood(flood9),
    .learn(learn9),
    .route(route9),
    .finish(finish),
    .finish_index(finish_index),
    .decision(decision),
    .recirculation_insert(recirculation_insert),
    .recirculation_entry(recirculation_entry),
    .evt_bridged(evt_bridged),
    .evt_routed(evt_routed),
    .evt_dropped(evt_dropped),
    .evt_parity(evt_parity)
  );

  ipp_recirculation_buffer #(
    .RECIRC_DEPTH(RECIRC_DEPTH)
  ) u_recirculation (
    .clk(clk),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .insert(recirculation_insert),
    .entry(recirculation_entry),
    .head_valid(recirculation_valid),
    .head(recirculation_head),
    .taken(recirculation_taken),
    .used_next(recirculation_used_next)
  );

  ipp_output_queue u_output_queue (
    .clk(clk),
    .port_clear(port_clear),
    .logic_clear(logic_clear),
    .scan_en(scan_en),
    .allocate(allocate),
    .next_index(queue_next_index),
    .used(queue_used),
    .finish(finish),
    .finish_index(finish_index),
    .decision(decision),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .empty(queue_empty)
  );

  // Register the MBIST stop request at the pin, since it comes over the spine
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      bist_stop <= 1'b0;
    end else begin
      bist_stop <= bist_hold;
    end
  end

  // Report quiet once ready is low and every stage has drained
  assign idle = ~dsc_ready & ~pin_valid & ~tag1.valid & ~port_vlan_busy & ~tag4.valid & ~domain_busy & ~tag7.valid & ~gateway_busy & ~tag9.valid & ~recirculation_valid & queue_empty;

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      bist_quiet <= 1'b0;
    end else begin
      bist_quiet <= bist_stop & idle;
    end
  end

  // Chains are stitched after placement
  assign scan_out = 1'b0;

endmodule
