// Edge input register and drop rules
module bwe_input_stage
  import bwe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flush,
  input  logic [159:0] axis_tdata,
  input  logic         axis_tvalid,
  input  logic         axis_tlast,
  output logic         axis_tready,
  input  logic [5:0]   active_base,
  input  logic         accum,
  input  logic         tile_start,
  input  logic         space_available,
  output logic         beat_valid,
  output logic [127:0] beat_lanes,
  output logic [15:0]  beat_dest,
  output logic [7:0]   beat_mask,
  output logic         beat_last,
  output logic         beat_staged,
  output logic         beat_token,
  output logic         last_taken,
  output logic         accept_inc,
  output logic         drop_inc,
  output logic         stall_inc
);

  logic         clear;
  logic         handshake;
  logic         closed_q;
  logic         closed_next;
  logic         tready_q;
  logic         valid_q;
  logic [159:0] data_q;
  logic         last_q;
  logic         reserved_set;
  logic         outside_tile;
  logic         beyond_tile;
  logic         drop;
  logic         masked;
  logic         drop_q;
  logic         stall_q;

  assign clear = core_rst || flush;
  assign handshake = axis_tvalid && tready_q;

  // Close the input from its last beat until the next tile starts
  assign closed_next = !tile_start && (closed_q || (handshake && axis_tlast));

  // Raise tready only while accumulating and the staging FIFO has room
  always_ff @(posedge core_clk) begin
    if (clear) begin
      closed_q <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      closed_q <= closed_next;
      tready_q <= accum && !closed_next && space_available;
    end
  end

  assign axis_tready = tready_q;

  // Input register
  always_ff @(posedge core_clk) begin
    if (clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= handshake;
    end
  end

  always_ff @(posedge core_clk) begin
    data_q <= axis_tdata;
    last_q <= axis_tlast;
  end

  assign beat_valid = valid_q;
  assign beat_lanes = data_q[127:0];
  assign beat_dest = data_q[143:128];
  assign beat_mask = data_q[151:144];
  assign beat_last = last_q;

  // Drop rules
  assign reserved_set = |data_q[159:152];
  assign outside_tile = data_q[143:138] != active_base;
  assign beyond_tile = {1'b0, data_q[137:128]} >= 11'(TILE_VERTICES);
  assign drop = reserved_set || outside_tile || beyond_tile;
  assign masked = data_q[151:144] == 8'd0;

  // Stage edges, and a last-only token for a dropped or masked last beat
  assign beat_staged = valid_q && (last_q || (!drop && !masked));
  assign beat_token = valid_q && last_q && (drop || masked);

  // Counter pulses
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      drop_q <= valid_q && drop;
      stall_q <= axis_tvalid && !tready_q && accum;
    end
  end

  assign accept_inc = valid_q;
  assign drop_inc = drop_q;
  assign stall_inc = stall_q;
  assign last_taken = valid_q && last_q;

endmodule
