// Memory BIST controller
module bwe_bist_controller
  import bwe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          bist_request,
  output logic                          bist_active,
  output logic                          bist_start,
  output logic                          bist_done,
  output logic [9*MACRO_COUNT-1:0]      bist_results,
  output logic                          bist_slice_start,
  input  logic [3:0]                    slice_bist_done,
  input  logic [4*SLICE_MACROS-1:0]     slice_bist_fail,
  input  logic [4*6*SLICE_MACROS-1:0]   slice_bist_fail_addr,
  output logic                          bist_op_valid,
  output logic                          bist_op_write,
  output logic [7:0]                    bist_op_addr,
  output logic [63:0]                   bist_op_data,
  input  logic [1:0]                    map_bist_fail,
  input  logic [15:0]                   map_bist_fail_addr,
  input  logic [5:0]                    fifo_bist_fail,
  input  logic [47:0]                   fifo_bist_fail_addr
);

  localparam int SLICE_MACRO_COUNT = 4 * SLICE_MACROS;

  logic request_sync;
  logic request_previous_q;
  logic request_rise;
  logic active_q;
  logic start_q;
  logic done_q;
  logic engine_done;
  logic session_end;

  // Synchronise the TAP request
  bwe_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .data_in(bist_request),
    .data_out(request_sync)
  );

  // Detect a new request
  // A request level already high when reset ends is ignored, because it may
  // be left over from before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous_q <= 1'b1;
    end else begin
      request_previous_q <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_previous_q;

  // End the session when every engine is done
  assign session_end = active_q && !start_q && engine_done && (&slice_bist_done);

  // Run one session until every engine is done
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= request_rise;
      if (request_rise) begin
        active_q <= 1'b1;
      end else if (session_end) begin
        active_q <= 1'b0;
      end
    end
  end

  // Hold done until the next session starts
  // The flop has no reset, because a core reset must leave the last session's
  // result readable. It clears with the collars' results on the start pulse.
  always_ff @(posedge clk) begin
    if (start_q) begin
      done_q <= 1'b0;
    end else if (session_end) begin
      done_q <= 1'b1;
    end
  end

  assign bist_active = active_q;
  assign bist_start = start_q;
  assign bist_slice_start = start_q;
  assign bist_done = done_q;

  // Top engine for the hub maps and staging FIFOs
  bwe_march_engine #(
    .ADDR_BITS(8),
    .DEPTH(256),
    .PATTERN_BITS(64)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .start(start_q),
    .active(),
    .done(engine_done),
    .op_valid(bist_op_valid),
    .op_write(bist_op_write),
    .op_addr(bist_op_addr),
    .op_data(bist_op_data)
  );

  // Gather the results in macro order
  always_comb begin
    for (int m = 0; m < SLICE_MACRO_COUNT; m++) begin
      bist_results[9 * m +: 9] = {2'd0, slice_bist_fail_addr[6 * m +: 6], slice_bist_fail[m]};
    end
    for (int m = 0; m < 2; m++) begin
      bist_results[9 * (SLICE_MACRO_COUNT + m) +: 9] = {map_bist_fail_addr[8 * m +: 8], map_bist_fail[m]};
    end
    for (int m = 0; m < 6; m++) begin
      bist_results[9 * (SLICE_MACRO_COUNT + 2 + m) +: 9] = {fifo_bist_fail_addr[8 * m +: 8], fifo_bist_fail[m]};
    end
  end

endmodule
