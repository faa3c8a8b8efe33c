// Hub replica merge adder tree
module bwe_merge_tree
  import bwe_pkg::*;
#(
  parameter int S0_DELAY = 3
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flush,
  input  logic         scan_en,

  // merge read issue, with the hub's vertex
  input  logic         merge_issue,
  input  logic [9:0]   merge_vertex,
  output logic [4:0]   merge_write_remaining,

  // merge lanes from slice 0 and from slices 1 to 3 through slice 1
  input  logic         s0_merge_valid,
  input  logic [31:0]  s0_merge,
  input  logic [3:1]   chain_merge_valid,
  input  logic [127:32] chain_merge,

  // merged beat to the output FIFO
  output logic         beat_write,
  output logic [255:0] beat_data,
  output logic [9:0]   beat_vertex
);

  localparam int LANES = 8;
  localparam int ADDER_LATENCY = 2;

  // Cycles from the issue decision to lane 0 in the receive register
  localparam int ARRIVAL_0 = 1 + S0_DELAY + DSP_HOPS_0 + SLICE_READ_LATENCY + RDO_HOPS_0;
  localparam int ARRIVAL_1 = 1 + DSP_HOPS_1 + SLICE_READ_LATENCY + RDO_HOPS_1;
  localparam int ARRIVAL_2 = 1 + DSP_HOPS_2 + SLICE_READ_LATENCY + RDO_HOPS_2;
  localparam int ARRIVAL_3 = 1 + DSP_HOPS_3 + SLICE_READ_LATENCY + RDO_HOPS_3;
  localparam int PAIR_LOW = (ARRIVAL_0 > ARRIVAL_1) ? ARRIVAL_0 : ARRIVAL_1;
  localparam int PAIR_HIGH = (ARRIVAL_2 > ARRIVAL_3) ? ARRIVAL_2 : ARRIVAL_3;
  localparam int PAIRS = (PAIR_LOW > PAIR_HIGH) ? PAIR_LOW : PAIR_HIGH;
  localparam int WRITE_CYCLES = PAIRS + 2 * ADDER_LATENCY + LANES - 1;

  // Merge reads leave at most every eight cycles, so four tags cover WRITE_CYCLES
  localparam int TAGS = 4;
  localparam int TAG_BITS = $clog2(TAGS);

  logic [3:0]          receive_valid_q;
  logic [31:0]         receive_lane_q [4];
  logic [32:0]         aligned [4];

  logic                low_valid;
  logic [31:0]         low_sum;
  logic                high_valid;
  logic [31:0]         high_sum;
  logic [32:0]         low_aligned;
  logic [32:0]         high_aligned;
  logic                total_valid;
  logic [31:0]         total_sum;

  logic [2:0]          lane_q;
  logic [6:0][31:0]    assembled_q;

  logic [9:0]          tag_q [TAGS];
  logic [TAG_BITS-1:0] tag_write_q;
  logic [TAG_BITS-1:0] tag_read_q;
  logic [4:0]          remaining_q;

  // Register the lanes at the pins
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      receive_valid_q <= '0;
    end else begin
      receive_valid_q <= {chain_merge_valid, s0_merge_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    receive_lane_q[0] <= s0_merge;
    receive_lane_q[1] <= chain_merge[63:32];
    receive_lane_q[2] <= chain_merge[95:64];
    receive_lane_q[3] <= chain_merge[127:96];
  end

  // Align the lanes of each pair
  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIR_LOW - ARRIVAL_0)) u_align0 (
    .clk(core_clk),
    .data_in({receive_valid_q[0], receive_lane_q[0]}),
    .data_out(aligned[0])
  );

  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIR_LOW - ARRIVAL_1)) u_align1 (
    .clk(core_clk),
    .data_in({receive_valid_q[1], receive_lane_q[1]}),
    .data_out(aligned[1])
  );

  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIR_HIGH - ARRIVAL_2)) u_align2 (
    .clk(core_clk),
    .data_in({receive_valid_q[2], receive_lane_q[2]}),
    .data_out(aligned[2])
  );

  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIR_HIGH - ARRIVAL_3)) u_align3 (
    .clk(core_clk),
    .data_in({receive_valid_q[3], receive_lane_q[3]}),
    .data_out(aligned[3])
  );

  // Add slices 0 and 1, and slices 2 and 3
  bwe_fp32_add u_add_low (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .in_valid(aligned[0][32] && aligned[1][32]),
    .clear(1'b0),
    .a(aligned[0][31:0]),
    .b(aligned[1][31:0]),
    .out_valid(low_valid),
    .result(low_sum)
  );

  bwe_fp32_add u_add_high (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .in_valid(aligned[2][32] && aligned[3][32]),
    .clear(1'b0),
    .a(aligned[2][31:0]),
    .b(aligned[3][31:0]),
    .out_valid(high_valid),
    .result(high_sum)
  );

  // Align the pair sums and add them
  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIRS - PAIR_LOW)) u_align_low (
    .clk(core_clk),
    .data_in({low_valid, low_sum}),
    .data_out(low_aligned)
  );

  bwe_delay_line #(.WIDTH(33), .DEPTH(PAIRS - PAIR_HIGH)) u_align_high (
    .clk(core_clk),
    .data_in({high_valid, high_sum}),
    .data_out(high_aligned)
  );

  bwe_fp32_add u_add_total (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .in_valid(low_aligned[32] && high_aligned[32]),
    .clear(1'b0),
    .a(low_aligned[31:0]),
    .b(high_aligned[31:0]),
    .out_valid(total_valid),
    .result(total_sum)
  );

  // Collect eight lanes into one beat
  always_ff @(posedge core_clk) begin
    assembled_q <= {total_sum, assembled_q[6:1]};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      lane_q <= '0;
    end else if (total_valid) begin
      lane_q <= lane_q + 1'b1;
    end
  end

  assign beat_write = total_valid && lane_q == 3'(LANES - 1);
  assign beat_data = {total_sum, assembled_q};

  // Queue the hub vertices of merges in flight
  always_ff @(posedge core_clk) begin
    if (merge_issue) begin
      tag_q[tag_write_q] <= merge_vertex;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      tag_write_q <= '0;
      tag_read_q <= '0;
    end else begin
      if (merge_issue) begin
        tag_write_q <= tag_write_q + 1'b1;
      end
      if (beat_write) begin
        tag_read_q <= tag_read_q + 1'b1;
      end
    end
  end

  assign beat_vertex = tag_q[tag_read_q];

  // Count down to the last merged beat so drain words follow it
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      remaining_q <= '0;
    end else if (merge_issue) begin
      remaining_q <= 5'(WRITE_CYCLES - 1);
    end else if (remaining_q != 5'd0) begin
      remaining_q <= remaining_q - 1'b1;
    end
  end

  assign merge_write_remaining = remaining_q;

endmodule
