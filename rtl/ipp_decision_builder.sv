// Decision builder

module ipp_decision_builder
  import ipp_pkg::*;
(
  input  logic           clk,
  input  logic           logic_clear,

  // Ninth stage
  input  pass_tag_t      tag,
  input  verdict_t       verdict,
  input  logic           recirculate,
  input  logic [7:0]     domain,
  input  logic [23:0]    vni,
  input  logic           flood,
  input  logic           learn,
  input  route_t         route,

  // Output queue entry
  output logic           finish,
  output logic [3:0]     finish_index,
  output decision_t      decision,

  // Recirculation entry
  output logic           recirculation_insert,
  output recirculation_t recirculation_entry,

  // Events
  output logic           evt_bridged,
  output logic           evt_routed,
  output logic           evt_dropped,
  output logic           evt_parity
);

  logic lookup_pass;
  logic forwarded;

  assign lookup_pass = tag.valid & (tag.kind != PASS_WRITE);
  assign finish = lookup_pass & ~recirculate;
  assign finish_index = tag.queue_index;
  assign recirculation_insert = lookup_pass & recirculate;

  // Assemble the decision, with zeros in the forwarding fields of a drop or error
  assign forwarded = (verdict.action == ACTION_BRIDGE) | (verdict.action == ACTION_ROUTE);

  always_comb begin
    decision = '0;
    decision.action = verdict.action;
    decision.reason = verdict.reason;
    decision.way = tag.way;
    decision.port = tag.port;
    decision.hints = tag.hints;
    if (forwarded) begin
      decision.domain = domain;
      decision.vni = vni;
      decision.flood = flood;
      decision.learn = learn;
      if (verdict.action == ACTION_ROUTE) begin
        decision.vrf = route.vrf;
      end
    end
  end

  // Take the interface fields to the second pass
  assign recirculation_entry.queue_index = tag.queue_index;
  assign recirculation_entry.port = tag.port;
  assign recirculation_entry.hints = tag.hints;
  assign recirculation_entry.way = tag.way;
  assign recirculation_entry.route = route;

  // Pulse one event as each decision enters the queue
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      evt_bridged <= 1'b0;
      evt_routed <= 1'b0;
      evt_dropped <= 1'b0;
      evt_parity <= 1'b0;
    end else begin
      evt_bridged <= finish & (verdict.action == ACTION_BRIDGE);
      evt_routed <= finish & (verdict.action == ACTION_ROUTE);
      evt_dropped <= finish & (verdict.action == ACTION_DROP);
      evt_parity <= finish & (verdict.action == ACTION_ERROR);
    end
  end

endmodule
