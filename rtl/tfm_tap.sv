// ==============================================================================
// tfm_tap.sv                   TAP controller and instruction register
// ==============================================================================

module tfm_tap
  import tfm_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic test_mode,
  output logic test_mode_active,
  output logic mbist_run,
  output logic select_idcode,
  output logic select_status,
  output logic capture_dr,
  output logic shift_dr,
  input  logic dr_tdo
);

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, without a release synchronizer, so the controller
  // follows tms from the first rising edge after trst_n rises.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr   = (state == SHIFT_DR);

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic       select_scan;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_IDCODE;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The current instruction is held decoded. Each select is a register, so
  // mbist_run leaves this domain as a clean level for the core's tfm_sync2.
  // As IEEE 1149.1 asks, the register loads on the falling edge of tck in
  // Update-IR and in Test-Logic-Reset, so a new instruction takes effect
  // while the controller is still in Update-IR, also where tck stops low
  // there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_idcode <= 1'b1;
      select_scan   <= 1'b0;
      select_status <= 1'b0;
      mbist_run     <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      select_idcode <= 1'b1;
      select_scan   <= 1'b0;
      select_status <= 1'b0;
      mbist_run     <= 1'b0;
    end else if (state == UPDATE_IR) begin
      select_idcode <= (ir_shift == IR_IDCODE);
      select_scan   <= (ir_shift == IR_SCAN);
      select_status <= (ir_shift == IR_MBIST_STATUS);
      mbist_run     <= (ir_shift == IR_MBIST_RUN);
    end
  end

  assign test_mode_active = test_mode & select_scan;

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_tdo;
    else
      tdo <= 1'b0;
  end

endmodule
