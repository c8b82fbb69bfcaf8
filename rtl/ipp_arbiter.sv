// Pass arbiter

module ipp_arbiter
  import ipp_pkg::*;
(
  input  logic           clk,
  input  logic           logic_clear,

  // Candidates
  input  logic           pin_valid,
  input  descriptor_t    pin_descriptor,
  input  logic [3:0]     pin_queue_index,
  input  logic           recirculation_valid,
  input  recirculation_t recirculation_head,
  input  logic           write_pending,
  input  logic           write_urgent,
  input  logic [2:0]     write_table,
  input  logic [7:0]     write_address,
  input  logic           bist_hold,

  // Grants
  output logic           pin_taken,
  output logic           recirculation_taken,
  output logic           write_issue,

  // First pipeline stage
  output pass_tag_t      tag,
  output logic [7:0]     index,
  output logic [11:0]    vlan,
  output logic [47:0]    destination_mac,
  output logic [47:0]    source_mac,
  output route_t         route,
  output logic [3:0]     way_enable,
  output logic [3:0]     way_write
);

  logic       write_allowed;
  logic       forced_write;
  logic       idle_write;
  logic [7:0] hash_index;
  logic [3:0] write_way;
  pass_tag_t  tag_next;
  logic [7:0] index_next;
  logic [3:0] way_enable_next;
  logic [3:0] way_write_next;

  // Give the slot in order: forced write, pin register, recirculation, write
  assign write_allowed = write_pending & ~bist_hold;
  assign forced_write = write_allowed & write_urgent;
  assign pin_taken = pin_valid & ~forced_write;
  assign recirculation_taken = recirculation_valid & ~pin_valid & ~forced_write;
  assign idle_write = write_allowed & ~pin_valid & ~recirculation_valid;
  assign write_issue = forced_write | idle_write;

  ipp_hash u_hash (
    .port(pin_descriptor.port),
    .vlan(pin_descriptor.vlan),
    .index(hash_index)
  );

  // Select the way a port-VLAN write goes to
  always_comb begin
    write_way = '0;
    if (write_table[2] == 1'b0) begin
      write_way[write_table[1:0]] = 1'b1;
    end
  end

  // Form the first stage
  always_comb begin
    tag_next.valid = write_issue | pin_taken | recirculation_taken;
    if (write_issue) begin
      tag_next.kind = PASS_WRITE;
    end else if (pin_taken) begin
      tag_next.kind = PASS_FIRST;
    end else begin
      tag_next.kind = PASS_SECOND;
    end
    if (pin_taken) begin
      tag_next.queue_index = pin_queue_index;
      tag_next.port = pin_descriptor.port;
      tag_next.hints = pin_descriptor.hints;
      tag_next.way = '0;
    end else begin
      tag_next.queue_index = recirculation_head.queue_index;
      tag_next.port = recirculation_head.port;
      tag_next.hints = recirculation_head.hints;
      tag_next.way = recirculation_head.way;
    end
  end

  assign index_next = write_issue ? write_address : hash_index;
  assign way_enable_next = write_issue ? write_way : {4{pin_taken}};
  assign way_write_next = write_issue ? write_way : 4'b0000;

  // Load the first stage
  always_ff @(posedge clk) begin
    tag <= tag_next;
    index <= index_next;
    vlan <= pin_descriptor.vlan;
    destination_mac <= pin_descriptor.destination_mac;
    source_mac <= pin_descriptor.source_mac;
    route <= recirculation_head.route;
    way_enable <= way_enable_next;
    way_write <= way_write_next;
    if (logic_clear) begin
      tag.valid <= 1'b0;
      way_enable <= '0;
      way_write <= '0;
    end
  end

endmodule
