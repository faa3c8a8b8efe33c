// Slice readout chain and merge lane serialiser
module bwe_slice_readout
  import bwe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] slice_id,

  // vertex of a drain read in the dispatch registers
  input  logic [9:0] command_vertex,

  // words read by the banks, tail banks for drain and the hub bank for merge
  input  logic [TAIL_BANKS:0] bank_read_valid,
  input  logic [256*(TAIL_BANKS+1)-1:0] bank_read_data,

  // readout chain pins
  input  logic rdo_in_valid,
  input  logic [255:0] rdo_in_data,
  input  logic [9:0] rdo_in_vertex,
  input  logic [3:0] rdo_in_merge_valid,
  input  logic [127:0] rdo_in_merge,
  output logic rdo_out_valid,
  output logic [255:0] rdo_out_data,
  output logic [9:0] rdo_out_vertex,
  output logic [3:0] rdo_out_merge_valid,
  output logic [127:0] rdo_out_merge
);

  // Register the chain input at the pins
  logic chain_valid_q;
  logic [255:0] chain_data_q;
  logic [9:0] chain_vertex_q;
  logic [3:0] chain_merge_valid_q;
  logic [127:0] chain_merge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid_q <= 1'b0;
      chain_merge_valid_q <= 4'd0;
    end else begin
      chain_valid_q <= rdo_in_valid;
      chain_merge_valid_q <= rdo_in_merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_data_q <= rdo_in_data;
    chain_vertex_q <= rdo_in_vertex;
    chain_merge_q <= rdo_in_merge;
  end

  // Carry the drain vertex to the cycle its word is registered
  logic [9:0] vertex_q [4];

  always_ff @(posedge clk) begin
    vertex_q[0] <= command_vertex;
    for (int k = 1; k < 4; k++) begin
      vertex_q[k] <= vertex_q[k - 1];
    end
  end

  // Take the word of the bank that read
  logic any_read;
  logic [255:0] bank_word;
  logic word_clk;
  logic [255:0] word_q;
  logic own_drain_q;
  logic own_merge_q;

  assign any_read = |bank_read_valid;

  always_comb begin
    bank_word = 256'd0;
    for (int b = 0; b <= TAIL_BANKS; b++) begin
      bank_word = bank_word | ({256{bank_read_valid[b]}} & bank_read_data[256 * b +: 256]);
    end
  end

  bwe_clock_gate u_word_gate (
    .clk(clk),
    .enable(any_read),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= bank_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_drain_q <= 1'b0;
      own_merge_q <= 1'b0;
    end else begin
      own_drain_q <= |bank_read_valid[TAIL_BANKS-1:0];
      own_merge_q <= bank_read_valid[TAIL_BANKS];
    end
  end

  // Insert the drained word into the chain
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_out_valid <= 1'b0;
    end else begin
      rdo_out_valid <= own_drain_q | chain_valid_q;
    end
  end

  bwe_clock_gate u_data_gate (
    .clk(clk),
    .enable(own_drain_q | chain_valid_q),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (own_drain_q) begin
      rdo_out_data <= word_q;
      rdo_out_vertex <= vertex_q[3];
    end else begin
      rdo_out_data <= chain_data_q;
      rdo_out_vertex <= chain_vertex_q;
    end
  end

  // Serialise lanes 1 to 7 of a merge word after lane 0
  logic lane_clk;
  logic [223:0] lane_shift_q;
  logic [2:0] lane_count_q;
  logic own_lane_valid;
  logic [31:0] own_lane;

  assign own_lane_valid = own_merge_q | (lane_count_q != 3'd0);
  assign own_lane = own_merge_q ? word_q[31:0] : lane_shift_q[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count_q <= 3'd0;
    end else if (own_merge_q) begin
      lane_count_q <= 3'd7;
    end else if (lane_count_q != 3'd0) begin
      lane_count_q <= lane_count_q - 3'd1;
    end
  end

  bwe_clock_gate u_lane_gate (
    .clk(clk),
    .enable(own_lane_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (own_merge_q) begin
      lane_shift_q <= word_q[255:32];
    end else begin
      lane_shift_q <= {32'd0, lane_shift_q[223:32]};
    end
  end

  // Put the own lane into merge slot slice_id
  logic merge_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_out_merge_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rdo_out_merge_valid[k] <= (slice_id == 2'(k)) ? own_lane_valid : chain_merge_valid_q[k];
      end
    end
  end

  bwe_clock_gate u_merge_gate (
    .clk(clk),
    .enable(own_lane_valid | (chain_merge_valid_q != 4'd0)),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int k = 0; k < 4; k++) begin
      rdo_out_merge[32 * k +: 32] <= (slice_id == 2'(k)) ? own_lane : chain_merge_q[32 * k +: 32];
    end
  end

endmodule
