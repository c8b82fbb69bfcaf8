// Routed 64-byte traffic tables

package ipp_routed64_pkg;

  // Sixteen port-VLAN keys on four hash indices, every way of each index in
  // use, because a first pass checks the parity of all four ways it reads
  localparam int KEYS = 16;
  localparam int DOMAINS = 8;
  localparam int GATEWAYS = 4;
  localparam int INTERFACES = 4;
  localparam int WRITES = KEYS + 2 * DOMAINS + GATEWAYS + INTERFACES + 2 * INTERFACES;

  localparam logic [7:0] INDEX [4] = '{8'h1B, 8'h64, 8'hA5, 8'hD2};

  // Unicast gateway MACs, first octet in the top byte
  localparam logic [47:0] GATEWAY_MAC [GATEWAYS] = '{
    48'h02_1C_73_A0_00_01,
    48'h02_1C_73_A0_00_02,
    48'h06_9E_44_0B_7D_C3,
    48'h0A_55_AA_F0_0F_3C
  };

  typedef struct packed {
    logic [2:0]  code;
    logic [7:0]  address;
    logic [63:0] data;
  } table_write_t;

  typedef struct packed {
    logic [127:0] descriptor;
    logic [63:0]  decision;
  } packet_t;

  // Port-VLAN keys
  function automatic int key_way(input int key);
    return key % 4;
  endfunction

  function automatic logic [7:0] key_index(input int key);
    return INDEX[key / 4];
  endfunction

  function automatic logic [11:0] key_vlan(input int key);
    return {4'(key / 4 + 2 * (key % 4) + 1), 8'(53 * key + 7)};
  endfunction

  // Choose the port that hashes the key's VLAN to its index
  function automatic logic [7:0] key_port(input int key);
    logic [11:0] vlan;
    vlan = key_vlan(key);
    return key_index(key) ^ vlan[7:0] ^ {vlan[11:8], vlan[11:8]};
  endfunction

  function automatic int key_domain(input int key);
    return key % DOMAINS;
  endfunction

  // Ingress bridge domains, each with IRB on
  function automatic logic [7:0] domain_address(input int domain);
    return 8'h30 + 8'(3 * domain);
  endfunction

  function automatic logic [23:0] domain_vni(input int domain);
    return 24'h10_0000 + 24'(domain * 24'h111);
  endfunction

  function automatic int domain_gateway(input int domain);
    return domain % GATEWAYS;
  endfunction

  function automatic int domain_interface(input int domain);
    return (domain + domain / 2) % INTERFACES;
  endfunction

  function automatic logic [6:0] gateway_address(input int gateway);
    return 7'h05 + 7'(gateway * 29);
  endfunction

  // Interfaces and their transit bridge domains
  function automatic logic [7:0] interface_address(input int interface_number);
    return 8'h80 + 8'(interface_number * 11);
  endfunction

  function automatic logic [9:0] interface_vrf(input int interface_number);
    return 10'h2A5 ^ 10'(interface_number * 195);
  endfunction

  function automatic logic [7:0] transit_domain(input int interface_number);
    return 8'hC4 + 8'(interface_number * 7);
  endfunction

  function automatic logic [23:0] l3_vni(input int interface_number);
    return 24'hA5_0000 ^ 24'(interface_number * 24'h01_2345);
  endfunction

  function automatic logic transit_flood(input int interface_number);
    return interface_number[0];
  endfunction

  function automatic logic transit_learn(input int interface_number);
    return interface_number[1];
  endfunction

  // Table write n of the load, parity bits left at 0 for the slice to generate
  function automatic table_write_t table_write_at(input int n);
    table_write_t write;
    int domain;
    int gateway;
    int interface_number;
    logic [47:0] mac;
    write = '0;
    if (n < KEYS) begin
      write.code = 3'(key_way(n));
      write.address = key_index(n);
      write.data[30] = 1'b1;
      write.data[29:22] = key_port(n);
      write.data[21:10] = key_vlan(n);
      write.data[9:2] = domain_address(key_domain(n));
    end else if (n < KEYS + 2 * DOMAINS) begin
      domain = (n - KEYS) / 2;
      write.address = domain_address(domain);

      // Write the upper half first, since code 5 only loads the holding register
      if ((n - KEYS) % 2 == 0) begin
        write.code = 3'd5;
        write.data[30:7] = domain_vni(domain);
      end else begin
        write.code = 3'd4;
        write.data[30] = 1'b1;
        write.data[29] = 1'b1;
        write.data[28:22] = gateway_address(domain_gateway(domain));
        write.data[21:14] = interface_address(domain_interface(domain));
        write.data[13] = domain[0];
        write.data[12] = !domain[0];
      end
    end else if (n < KEYS + 2 * DOMAINS + GATEWAYS) begin
      gateway = n - KEYS - 2 * DOMAINS;
      mac = GATEWAY_MAC[gateway];
      write.code = 3'd7;
      write.address = {1'b0, gateway_address(gateway)};
      write.data[30] = 1'b1;
      write.data[29:0] = mac[47:18];
      write.data[62:45] = mac[17:0];
    end else if (n < KEYS + 2 * DOMAINS + GATEWAYS + INTERFACES) begin
      interface_number = n - KEYS - 2 * DOMAINS - GATEWAYS;
      write.code = 3'd6;
      write.address = interface_address(interface_number);
      write.data[30] = 1'b1;
      write.data[29:20] = interface_vrf(interface_number);
      write.data[19:12] = transit_domain(interface_number);
      write.data[62:39] = l3_vni(interface_number);
    end else begin
      interface_number = (n - KEYS - 2 * DOMAINS - GATEWAYS - INTERFACES) / 2;
      write.address = transit_domain(interface_number);
      if ((n - KEYS - 2 * DOMAINS - GATEWAYS - INTERFACES) % 2 == 0) begin
        write.code = 3'd5;
        write.data[30:7] = l3_vni(interface_number);
      end else begin
        write.code = 3'd4;
        write.data[30] = 1'b1;
        write.data[13] = transit_flood(interface_number);
        write.data[12] = transit_learn(interface_number);
      end
    end
    return write;
  endfunction

  // A routed descriptor and its decision from two random words
  function automatic packet_t make_packet(input logic [63:0] first, input logic [63:0] second);
    packet_t packet;
    int key;
    int domain;
    int interface_number;
    logic [47:0] destination;
    logic [47:0] source;
    logic [3:0] hints;
    key = int'(first[3:0]);
    domain = key_domain(key);
    interface_number = domain_interface(domain);
    destination = GATEWAY_MAC[domain_gateway(domain)];
    hints = first[7:4];

    // Keep the source an individual address other than the gateway's
    source = second[47:0];
    source[40] = 1'b0;
    if (source == destination)
      source[0] = !source[0];

    packet.descriptor = {key_port(key), key_vlan(key), destination, source, hints, first[15:8]};
    packet.decision = {2'd1, 4'd0, 2'(key_way(key)), key_port(key), transit_domain(interface_number),
                       l3_vni(interface_number), interface_vrf(interface_number), transit_flood(interface_number),
                       transit_learn(interface_number), hints};
    return packet;
  endfunction

  // Next state of a lane's xorshift generator
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

endpackage
