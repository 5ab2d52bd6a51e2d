module ima_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        extest,
  input  logic        bsr_tdo,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail,
  output logic        mbist_run_tck
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_EXTEST = 4'h0;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SAMPLE = 4'h2;
  localparam logic [3:0] IR_MBIST = 4'h8;
  localparam logic [31:0] ID_VALUE = 32'h1A1A8001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        boundary_select;
  logic        select_bsr;
  logic        select_idcode;
  logic        select_status;
  logic        bypass;
  logic [31:0] idcode;
  logic [12:0] status;
  logic [12:0] status_tck;
  logic        dr_out;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      extest <= 1'b0;
      boundary_select <= 1'b0;
      mbist_run_tck <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      extest <= 1'b0;
      boundary_select <= 1'b0;
      mbist_run_tck <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      extest <= ir_shift == IR_EXTEST;
      boundary_select <= ir_shift == IR_EXTEST || ir_shift == IR_SAMPLE;
      mbist_run_tck <= ir_shift == IR_MBIST;
    end
  end

  // data registers
  // a register of its own, so the constraints can hold the boundary register idle outside bscan
  assign select_bsr = boundary_select;
  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_MBIST;

  ima_sync #(
    .WIDTH (13)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_done, mbist_fail}),
    .q     (status_tck)
  );

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      idcode <= ID_VALUE;
      status <= status_tck;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      idcode <= {tdi, idcode[31:1]};
      status <= {tdi, status[12:1]};
    end
  end

  assign bsr_capture = select_bsr && state == CAPTURE_DR;
  assign bsr_shift = select_bsr && state == SHIFT_DR;
  assign bsr_update = select_bsr && state == UPDATE_DR;

  always_comb begin
    if (select_bsr) begin
      dr_out = bsr_tdo;
    end else if (select_idcode) begin
      dr_out = idcode[0];
    end else if (select_status) begin
      dr_out = status[0];
    end else begin
      dr_out = bypass;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? ir_shift[0] : dr_out;
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
