// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the BIST control and status
// registers. Its flops reset asynchronously on trst_n, so the controller and the BIST
// select clear with tck stopped. The instruction and the BIST select are updated and
// tdo is driven on the falling edge of tck, as the standard requires.
module tap_ctrl (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_select,
  input  logic       bist_done,
  input  logic [9:0] bist_fail
);

  // Controller states in the customary 1149.1 encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A0_1001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] idcode_shift;
  logic [11:0] status_shift;
  logic        control_shift;
  logic        bypass_shift;
  logic [10:0] status_synced;
  logic        serial_out;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // BIST status from mclk
  sync_2ff #(
    .WIDTH(11)
  ) u_status_sync (
    .clk(tck),
    .data_in({bist_fail, bist_done}),
    .data_out(status_synced)
  );

  // Data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      status_shift <= {status_synced[10:1], |status_synced[10:1], status_synced[0]};
      control_shift <= bist_select;
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      status_shift <= {tdi, status_shift[11:1]};
      control_shift <= tdi;
      bypass_shift <= tdi;
    end
  end

  // The select clears in Test-Logic-Reset as well, so that leaving the TAP in reset
  // always lets the mclk logic run.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_BIST_CONTROL) begin
      bist_select <= control_shift;
    end
  end

  // Serial output
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = instruction_shift[0];
    end else begin
      case (instruction)
        INSTRUCTION_IDCODE:       serial_out = idcode_shift[0];
        INSTRUCTION_BIST_CONTROL: serial_out = control_shift;
        INSTRUCTION_BIST_STATUS:  serial_out = status_shift[0];
        default:                  serial_out = bypass_shift;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR || state == SHIFT_DR) begin
      tdo <= serial_out;
    end
  end

endmodule
