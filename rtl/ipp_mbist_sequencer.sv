// MBIST sequencer

module ipp_mbist_sequencer (
  input  logic        clk,
  input  logic        control_reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        start_flag,
  input  logic [7:0]  slice_quiet,
  input  logic [7:0]  skid_idle,
  input  logic [63:0] slice_fail,
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_valid,
  output logic [1:0]  bist_op,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        running,
  output logic        done,
  output logic [78:0] result
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUIESCE = 3'd1;
  localparam logic [2:0] ENABLE = 3'd2;
  localparam logic [2:0] CLEAR = 3'd3;
  localparam logic [2:0] MARCH = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] FINISHED = 3'd6;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;

  // A slice that samples a failing read at edge 0 shows its flag after edge 3. With the
  // output register, two spine stages, the return register and the encoder register,
  // the encoded flag is seen here eight edges after the operation leaves the sequencer.
  localparam int FAIL_DELAY = 8;

  logic                  start_sync;
  logic                  start_previous;
  logic                  start;
  logic [2:0]            state;
  logic [7:0]            skid_idle_seen;
  logic [2:0]            element;
  logic [1:0]            step;
  logic [7:0]            address;
  logic                  last_step;
  logic                  last_operation;
  logic                  descending;
  logic [1:0]            op_next;
  logic                  data_next;
  logic [FAIL_DELAY-1:0] delay_valid;
  logic [7:0]            delay_address [FAIL_DELAY];
  logic                  found;
  logic [5:0]            first_index;
  logic [7:0]            first_address;
  logic [5:0]            lowest_fail;
  logic [5:0]            encoded_fail;
  logic                  seen_fail;
  logic                  finish;
  logic                  flags_clk;
  logic [63:0]           fail_flags;
  logic                  any_fail;

  // Synchronize the TAP's start flag, held at its reset value in test mode
  ipp_sync u_start_sync (
    .clk (clk),
    .d   (start_flag && !test_mode),
    .q   (start_sync)
  );

  // Track the flag in reset too, so a flag already high starts nothing
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start = start_sync && !start_previous;

  // Register the skids' idle flags next to the sequencer
  always_ff @(posedge clk) begin
    skid_idle_seen <= skid_idle;
  end

  // Walk the test: stop traffic, take the macros, clear, march, drain
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
            bist_hold <= 1'b1;
            running <= 1'b1;
          end
        end
        QUIESCE: begin
          if (&slice_quiet && &skid_idle_seen) begin
            state <= ENABLE;
            bist_en <= 1'b1;
          end
        end
        ENABLE: begin
          state <= CLEAR;
          bist_clear <= 1'b1;
        end
        CLEAR: begin
          state <= MARCH;
          bist_clear <= 1'b0;
        end
        MARCH: begin
          if (last_operation) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (finish) begin
            state <= FINISHED;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // Decode the operation of the current element and step
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    last_step = 1'b0;
    op_next = OP_WRITE;
    data_next = 1'b0;
    case (element)
      3'd0: begin
        last_step = 1'b1;
      end
      3'd1, 3'd3: begin
        last_step = step[0];
        op_next = step[0] ? OP_WRITE : OP_READ;
        data_next = step[0];
      end
      3'd2, 3'd4: begin
        last_step = step[0];
        op_next = step[0] ? OP_WRITE : OP_READ;
        data_next = !step[0];
      end
      3'd5: begin
        last_step = 1'b1;
        op_next = OP_READ;
      end
      default: begin
        last_step = step == 2'd3;
        op_next = {1'b1, step[0]};
        data_next = step[1];
      end
    endcase
  end

  assign last_operation = element == 3'd6 && last_step && address == 8'hFF;

  // Count steps, addresses and elements
  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      step <= 2'd0;
      address <= 8'd0;
    end else if (!last_step) begin
      step <= step + 2'd1;
    end else begin
      step <= 2'd0;
      address <= address + 8'd1;
      if (address == 8'hFF) begin
        element <= element + 3'd1;
      end
    end
  end

  // Issue one operation a cycle
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= state == MARCH;
    end
  end

  always_ff @(posedge clk) begin
    bist_op <= op_next;
    bist_data <= data_next;
    bist_addr <= descending ? ~address : address;
  end

  // Delay each address until its fail flags can be seen
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[FAIL_DELAY-2:0], bist_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_address[0] <= bist_addr;
    for (int index = 1; index < FAIL_DELAY; index++) begin
      delay_address[index] <= delay_address[index-1];
    end
  end

  // Find the lowest failing macro, slice first
  always_comb begin
    lowest_fail = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (slice_fail[index]) begin
        lowest_fail = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    encoded_fail <= lowest_fail;
    seen_fail <= |slice_fail;
  end

  // Record the first fail with the address that caused it
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      found <= 1'b0;
      first_index <= 6'd0;
      first_address <= 8'd0;
    end else if (delay_valid[FAIL_DELAY-1] && !found && seen_fail) begin
      found <= 1'b1;
      first_index <= encoded_fail;
      first_address <= delay_address[FAIL_DELAY-1];
    end
  end

  // Finish once the last operation's fail flags have been seen
  assign finish = delay_valid == '0 && !bist_valid;

  ipp_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (state == DRAIN && finish),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    fail_flags <= slice_fail;
    any_fail <= |slice_fail;
  end

  assign result = {first_address, first_index[2:0], first_index[5:3], any_fail, fail_flags};

endmodule
