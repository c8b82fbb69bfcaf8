// APB slave and register map

module ipp_apb_slave (
  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Table-write handshake with the core
  output logic        write_request,
  output logic [2:0]  write_table,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_ack,

  // Counter-read handshake with the core
  output logic        read_request,
  output logic [2:0]  read_slice,
  output logic [2:0]  read_event,
  input  logic [31:0] read_data,
  input  logic        read_ack,

  // Core reset indicator
  input  logic        core_held
);

  localparam logic [31:0] ID_VALUE = 32'h4950_0001;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RESPOND = 2'd1;
  localparam logic [1:0] READ_ARM = 2'd2;
  localparam logic [1:0] READ_WAIT = 2'd3;

  logic        logic_reset_n;
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        write_ack_sync;
  logic        read_ack_sync;
  logic        core_held_sync;
  logic        busy;
  logic        aborted;
  logic        write_owned;
  logic        staging_hidden;
  logic        clear_staging;
  logic        in_window;
  logic        is_id;
  logic        is_status;
  logic        is_table;
  logic        is_address;
  logic        is_data_low;
  logic        is_data_high;
  logic        is_command;
  logic        is_counter;
  logic        is_staging;
  logic        known;
  logic        error;
  logic [31:0] register_value;
  logic        complete;
  logic        commit;
  logic        start_write;
  logic        arm_read;
  logic        data_low_clk;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        data_high_clk;

  // Synchronize the core's levels
  ipp_sync u_write_ack_sync (
    .clk (pclk),
    .d   (write_ack),
    .q   (write_ack_sync)
  );

  ipp_sync u_read_ack_sync (
    .clk (pclk),
    .d   (read_ack),
    .q   (read_ack_sync)
  );

  ipp_sync u_core_held_sync (
    .clk (pclk),
    .d   (core_held),
    .q   (core_held_sync)
  );

  // Stay busy until the write handshake is back to idle
  assign busy = write_request || write_ack_sync;

  // Decode the address
  assign in_window = apb_paddr[15:9] == 7'd0 && apb_paddr[1:0] == 2'd0;
  assign is_id = in_window && apb_paddr[8:2] == 7'h00;
  assign is_status = in_window && apb_paddr[8:2] == 7'h01;
  assign is_table = in_window && apb_paddr[8:2] == 7'h02;
  assign is_address = in_window && apb_paddr[8:2] == 7'h03;
  assign is_data_low = in_window && apb_paddr[8:2] == 7'h04;
  assign is_data_high = in_window && apb_paddr[8:2] == 7'h05;
  assign is_command = in_window && apb_paddr[8:2] == 7'h06;
  assign is_counter = in_window && apb_paddr[8] && apb_paddr[4:2] <= 3'd4;
  assign is_staging = is_table || is_address || is_data_low || is_data_high || is_command;
  assign known = is_id || is_status || is_staging || is_counter;

  // Refuse what the register map does not allow
  always_comb begin
    error = 1'b0;
    if (!known) begin
      error = 1'b1;
    end else if (apb_pwrite && (is_id || is_counter)) begin
      error = 1'b1;
    end else if (apb_pwrite && is_staging && busy) begin
      error = 1'b1;
    end else if (apb_pwrite && is_command && apb_pwdata[0] && core_held_sync) begin
      error = 1'b1;
    end else if (!apb_pwrite && is_counter && core_held_sync) begin
      error = 1'b1;
    end
  end

  // Read the local registers. Staging reads zero after an APB reset that a write outlived.
  always_comb begin
    register_value = 32'd0;
    if (is_id) begin
      register_value = ID_VALUE;
    end else if (is_status) begin
      register_value = {29'd0, core_held_sync, aborted, busy};
    end else if (!staging_hidden) begin
      if (is_table) begin
        register_value = {29'd0, write_table};
      end else if (is_address) begin
        register_value = {24'd0, write_address};
      end else if (is_data_low) begin
        register_value = write_data[31:0];
      end else if (is_data_high) begin
        register_value = write_data[63:32];
      end
    end
  end

  // Reset the logic behind the port registers one edge late, so a transfer
  // answered at the first reset edge still takes effect.
  always_ff @(posedge pclk) begin
    logic_reset_n <= apb_presetn;
  end

  // Answer each transfer, local registers without wait states
  assign complete = state == RESPOND && apb_pready && apb_psel && apb_penable;
  assign commit = complete && apb_pwrite && !apb_pslverr;
  assign arm_read = state == READ_ARM && !core_held_sync && !read_request && !read_ack_sync;

  always_comb begin
    state_next = state;
    respond = 1'b0;
    respond_error = error;
    respond_data = apb_pwrite || error ? 32'd0 : register_value;
    case (state)
      IDLE: begin
        if (apb_psel && is_counter && !apb_pwrite && !error) begin
          state_next = READ_ARM;
        end else if (apb_psel) begin
          state_next = RESPOND;
          respond = 1'b1;
        end
      end
      RESPOND: begin
        if (complete || !apb_psel) begin
          state_next = IDLE;
        end
      end
      READ_ARM: begin
        respond_error = 1'b1;
        respond_data = 32'd0;
        if (core_held_sync) begin
          state_next = RESPOND;
          respond = 1'b1;
        end else if (arm_read) begin
          state_next = READ_WAIT;
        end
      end
      default: begin
        respond_error = !read_ack_sync;
        respond_data = read_ack_sync ? read_data : 32'd0;
        if (read_ack_sync || core_held_sync) begin
          state_next = RESPOND;
          respond = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!logic_reset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Reset the port registers directly
  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (respond && logic_reset_n) begin
      apb_pready <= 1'b1;
      apb_pslverr <= respond_error;
      apb_prdata <= respond_data;
    end else if (state == RESPOND && state_next == IDLE) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Raise the counter-read request. An APB reset lets a started handshake finish.
  always_ff @(posedge pclk) begin
    if (arm_read) begin
      read_request <= 1'b1;
    end else if (read_ack_sync || core_held_sync) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (arm_read) begin
      read_slice <= apb_paddr[7:5];
      read_event <= apb_paddr[4:2];
    end
  end

  // Raise the table-write request. A core reset ends it, an APB reset does not.
  assign start_write = commit && is_command && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (start_write) begin
      write_request <= 1'b1;
    end else if (write_ack_sync || core_held_sync) begin
      write_request <= 1'b0;
    end
  end

  // Flag a write ended by a core reset. Only a write started since the last APB
  // reset counts, so a request left high at power-up ends without a flag.
  always_ff @(posedge pclk) begin
    if (!logic_reset_n) begin
      write_owned <= 1'b0;
    end else if (start_write) begin
      write_owned <= 1'b1;
    end else if (!write_request) begin
      write_owned <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!logic_reset_n) begin
      aborted <= 1'b0;
    end else if (write_owned && write_request && !write_ack_sync && core_held_sync) begin
      aborted <= 1'b1;
    end else if (commit && is_status && apb_pwdata[1]) begin
      aborted <= 1'b0;
    end
  end

  // Keep the staging registers still for a write in flight, and clear them once it ends
  always_ff @(posedge pclk) begin
    if (!logic_reset_n) begin
      staging_hidden <= busy;
    end else if (!busy) begin
      staging_hidden <= 1'b0;
    end
  end

  assign clear_staging = (!logic_reset_n || staging_hidden) && !busy;

  always_ff @(posedge pclk) begin
    if (clear_staging) begin
      write_table <= 3'd0;
      write_address <= 8'd0;
    end else if (commit && is_table) begin
      write_table <= apb_pwdata[2:0];
    end else if (commit && is_address) begin
      write_address <= apb_pwdata[7:0];
    end
  end

  ipp_clock_gate u_data_low_gate (
    .clk       (pclk),
    .enable    (clear_staging || (commit && is_data_low)),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= clear_staging ? 32'd0 : apb_pwdata;
  end

  ipp_clock_gate u_data_high_gate (
    .clk       (pclk),
    .enable    (clear_staging || (commit && is_data_high)),
    .scan_en   (scan_en),
    .gated_clk (data_high_clk)
  );

  always_ff @(posedge data_high_clk) begin
    data_high <= clear_staging ? 32'd0 : apb_pwdata;
  end

  assign write_data = {data_high, data_low};

endmodule
