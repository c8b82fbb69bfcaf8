// Port-VLAN hash

module ipp_hash (
  input  logic [7:0]  port,
  input  logic [11:0] vlan,
  output logic [7:0]  index
);

  assign index = port ^ vlan[7:0] ^ {vlan[11:8], vlan[11:8]};

endmodule
