// Test access port

module ipp_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [78:0] mbist_result,
  output logic        start_flag
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

  localparam logic [31:0] IDCODE_VALUE = 32'h1495_0001;
  localparam logic [31:0] START_KEY = 32'h4D42_5354;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  state_follow;
  logic [3:0]  tms_history;
  logic        reset_forced;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [80:0] data_shift;
  logic [80:0] data_shifted;
  logic [80:0] status_word;
  logic        running_sync;
  logic        done_sync;

  // Follow the 1149.1 state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_follow = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_follow = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_follow = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_follow = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_follow = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_follow = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_follow = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_follow = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_follow = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_follow = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_follow = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_follow = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_follow = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_follow = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_follow = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_follow = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_follow = TEST_LOGIC_RESET;
    endcase
  end

  // Force Test-Logic-Reset on the fifth TMS high in a row. The state diagram
  // gets there anyway; the history makes it so from an unknown state too,
  // since the TAP has no reset pin.
  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
  end

  assign reset_forced = tms & (&tms_history);
  assign state_next = reset_forced ? TEST_LOGIC_RESET : state_follow;

  always_ff @(posedge tck) begin
    state <= state_next;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state_next == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Synchronize the MBIST state. The result is held while done is high.
  ipp_sync u_running_sync (
    .clk (tck),
    .d   (mbist_running),
    .q   (running_sync)
  );

  ipp_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  assign status_word = {done_sync ? mbist_result : 79'd0, done_sync, running_sync};

  // Shift from tdi towards bit 0, entering at the top bit of the selected register
  always_comb begin
    data_shifted = {tdi, data_shift[80:1]};
    case (instruction)
      IDCODE: data_shifted[31] = tdi;
      MBIST_CTRL: data_shifted[32] = tdi;
      MBIST_STATUS: data_shifted[80] = tdi;
      default: data_shifted[0] = tdi;
    endcase
  end

  // Data registers share one shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= {49'd0, IDCODE_VALUE};
        MBIST_CTRL: data_shift <= {80'd0, start_flag};
        MBIST_STATUS: data_shift <= status_word;
        default: data_shift <= 81'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Load the start flag only with the key, and clear it in Test-Logic-Reset
  always_ff @(posedge tck) begin
    if (state_next == TEST_LOGIC_RESET) begin
      start_flag <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL && data_shift[32:1] == START_KEY) begin
      start_flag <= data_shift[0];
    end
  end

  // Drive tdo from the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
