// IEEE 1149.1 test access port with IDCODE, BYPASS and three data registers of the
// block's own (BIST run bit, BIST results, test mode). Everything acts on the rising
// edge of tck, tdo and tdo_en included: they are loaded with the values that belong to
// the next state, and the chip retimes them on the falling edge. BIST_STATUS captures
// the results from clk_isp only while the synchronized done is high, and zeros otherwise.
module mar_tap #(
  // IDCODE: the version [31:28] from the metal-programmable revision field, then the
  // part number and manufacturer
  parameter logic [3:0]  IDCODE_VERSION = 4'h2,
  parameter logic [27:0] IDCODE_PART    = 28'h4D4_1001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_run,
  output logic        test_mode,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,
  input  logic [63:0] bist_fail_addr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_TEST_MODE   = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [72:0] dr_shift;
  logic [72:0] dr_shift_next;
  logic        done_sync;
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_test_mode;

  // version of IDCODE
  logic [3:0]  idcode_version;
  mar_revision #(
    .WIDTH (4),
    .VALUE (IDCODE_VERSION)
  ) u_revision (
    .value (idcode_version)
  );

  // controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // instruction decode, BYPASS for every other code
  assign select_idcode      = instruction == IR_IDCODE;
  assign select_bist_ctrl   = instruction == IR_BIST_CTRL;
  assign select_bist_status = instruction == IR_BIST_STATUS;
  assign select_test_mode   = instruction == IR_TEST_MODE;

  // BIST results
  mar_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // instruction shift register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  // data shift register, shared by every data register
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_next = {41'd0, idcode_version, IDCODE_PART};
      end else if (select_bist_status) begin
        dr_shift_next = {bist_fail_addr & {64{done_sync}}, bist_fail & {8{done_sync}}, done_sync};
      end else if (select_bist_ctrl) begin
        dr_shift_next = {72'd0, bist_run};
      end else if (select_test_mode) begin
        dr_shift_next = {72'd0, test_mode};
      end else begin
        dr_shift_next = 73'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift_next[31:0] = {tdi, dr_shift[31:1]};
      end else if (select_bist_status) begin
        dr_shift_next = {tdi, dr_shift[72:1]};
      end else begin
        dr_shift_next[0] = tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
    dr_shift <= dr_shift_next;
  end

  // controller state, instruction and update registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state       <= TEST_LOGIC_RESET;
      instruction <= IR_IDCODE;
      bist_run    <= 1'b0;
      test_mode   <= 1'b0;
      tdo         <= 1'b0;
      tdo_en      <= 1'b0;
    end else begin
      state  <= state_next;
      tdo_en <= (state_next == SHIFT_DR) | (state_next == SHIFT_IR);
      tdo    <= (state_next == SHIFT_IR) ? ir_shift_next[0] : dr_shift_next[0];
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
        bist_run    <= 1'b0;
        test_mode   <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end else if (state == UPDATE_DR && select_bist_ctrl) begin
        bist_run <= dr_shift[0];
      end else if (state == UPDATE_DR && select_test_mode) begin
        test_mode <= dr_shift[0];
      end
    end
  end

endmodule
