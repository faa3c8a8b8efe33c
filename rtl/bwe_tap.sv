// IEEE 1149.1 test access port
module bwe_tap
  import bwe_pkg::*;
(
  input  logic                       tck,
  input  logic                       tms,
  input  logic                       tdi,
  input  logic                       trst_n,
  output logic                       tdo,
  output logic                       test_mode,
  output logic                       bist_request,
  input  logic                       bist_done,
  input  logic [9*MACRO_COUNT-1:0]   bist_results
);

  localparam int STATUS_BITS = 1 + 9 * MACRO_COUNT;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h0B5E_0001;

  // Controller states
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

  logic [3:0]             state_q;
  logic [3:0]             state_next;
  logic [3:0]             ir_shift_q;
  logic [3:0]             ir_q;
  logic                   test_mode_q;
  logic                   bypass_q;
  logic [STATUS_BITS-1:0] data_q;
  logic                   bist_request_q;
  logic                   tdo_q;
  logic                   done_sync;
  logic                   session_q;
  logic                   select_idcode;
  logic                   select_status;

  // Follow TMS through the controller states
  always_comb begin
    case (state_q)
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
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Reset the controller at once, since TCK may be stopped
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction shift register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update the instruction and test mode on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
      test_mode_q <= ir_shift_q == IR_SCAN_MODE;
    end
  end

  assign test_mode = test_mode_q;
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_status = ir_q == IR_BIST_STATUS;

  // Synchronise the BIST done level
  bwe_sync #(
    .WIDTH(1)
  ) u_sync_done (
    .clk(tck),
    .data_in(bist_done),
    .data_out(done_sync)
  );

  // Bypass register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
    end
  end

  // Remember a BIST request since trst_n
  // The results have no reset and are undefined until the first session, so
  // BIST_STATUS reads them only once a session has been requested.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      session_q <= 1'b0;
    end else if (bist_request_q) begin
      session_q <= 1'b1;
    end
  end

  // Capture and shift IDCODE or BIST_STATUS
  // The results are static once done is set, so they are taken only while
  // the synchronised done flag is high.
  always_ff @(posedge tck) begin
    if ((state_q == CAPTURE_DR) && select_idcode) begin
      data_q[31:0] <= IDCODE;
    end else if ((state_q == CAPTURE_DR) && select_status) begin
      data_q <= (session_q && done_sync) ? {bist_results, 1'b1} : '0;
    end else if ((state_q == SHIFT_DR) && select_idcode) begin
      data_q[31:0] <= {tdi, data_q[31:1]};
    end else if ((state_q == SHIFT_DR) && select_status) begin
      data_q <= {tdi, data_q[STATUS_BITS-1:1]};
    end
  end

  // Request BIST on entering Run-Test/Idle
  // The request is a level one TCK period long, far longer than the core
  // synchroniser needs, so a TAP reset can never turn into a request.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request_q <= 1'b0;
    end else begin
      bist_request_q <= (state_q != RUN_TEST_IDLE) && (state_next == RUN_TEST_IDLE) && (ir_q == IR_BIST_RUN);
    end
  end

  assign bist_request = bist_request_q;

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if ((state_q == SHIFT_DR) && (select_idcode || select_status)) begin
      tdo_q <= data_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= bypass_q;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
