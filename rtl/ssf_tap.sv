// IEEE 1149.1 TAP controller with the BIST start and status registers. The
// controller, the instruction register and MBIST_CTRL are cleared straight
// from trst_n, so the TAP resets with tck stopped and takes its first tck
// edge after the release. One shift register serves all data registers, its
// length set by the instruction.
module ssf_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       mbist_start,
  input  logic       status_busy,
  input  logic       status_done,
  input  logic [8:0] status_fail
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hf;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_BYPASS;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Status from clk_fab. Done rises only after the fail flags have settled,
  // so the fail bits are read as 0 until the synchronized done is seen.
  logic [10:0] status_sync;
  logic [10:0] status_capture;

  ssf_sync #(
    .WIDTH (11),
    .STAGES(2)
  ) u_status_sync (
    .clk(tck),
    .d  ({status_fail, status_done, status_busy}),
    .q  (status_sync)
  );

  assign status_capture = {status_sync[10:2] & {9{status_sync[1]}}, status_sync[1:0]};

  // Data registers
  logic [10:0] dr_shift;
  logic        start;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_MBIST_STATUS: dr_shift <= status_capture;
        IR_MBIST_CTRL: dr_shift[0] <= start;
        default: dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (ir == IR_MBIST_STATUS) begin
        dr_shift <= {tdi, dr_shift[10:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      start <= dr_shift[0];
    end
  end

  assign mbist_start = start;

  // Test data out
  assign tdo_en = state == SHIFT_IR || state == SHIFT_DR;
  assign tdo = tdo_en && (state == SHIFT_IR ? ir_shift[0] : dr_shift[0]);

endmodule
