// Two-stage FP32 adder
module bwe_fp32_add (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic in_valid,
  input  logic clear,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic out_valid,
  output logic [31:0] result
);

  // Unpack operands
  logic sign_a;
  logic sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic zero_a;
  logic zero_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;
  logic effective_subtract;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = (exponent_a == 8'd0);
  assign zero_b = (exponent_b == 8'd0);
  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign nan_a = (exponent_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (b[22:0] != 23'd0);
  assign infinite_a = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign effective_subtract = sign_a ^ sign_b;

  // Classify special results
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;

  assign nan_result = nan_a | nan_b | (infinite_a & infinite_b & effective_subtract);
  assign infinite_result = infinite_a | infinite_b;
  assign infinite_sign = infinite_a ? sign_a : sign_b;

  // Order operands by magnitude
  logic a_larger;
  logic large_sign;
  logic [7:0] large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift;

  assign a_larger = (a[30:0] >= b[30:0]);
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign large_sign = a_larger ? sign_a : sign_b;
  assign large_exponent = a_larger ? exponent_a : exponent_b;
  assign large_significand = a_larger ? significand_a : significand_b;
  assign small_significand = a_larger ? significand_b : significand_a;
  assign shift = a_larger ? difference_ab : difference_ba;

  // Far path: align the smaller significand, collecting the bits shifted out
  logic [26:0] align16;
  logic [26:0] align8;
  logic [26:0] align4;
  logic [26:0] align2;
  logic [26:0] align1;
  logic [4:0] dropped;
  logic [26:0] aligned;

  assign dropped[4] = shift[4] & (small_significand[12:0] != 13'd0);
  assign align16 = shift[4] ? {16'd0, small_significand[23:13]} : {small_significand, 3'd0};
  assign dropped[3] = shift[3] & (align16[7:0] != 8'd0);
  assign align8 = shift[3] ? {8'd0, align16[26:8]} : align16;
  assign dropped[2] = shift[2] & (align8[3:0] != 4'd0);
  assign align4 = shift[2] ? {4'd0, align8[26:4]} : align8;
  assign dropped[1] = shift[1] & (align4[1:0] != 2'd0);
  assign align2 = shift[1] ? {2'd0, align4[26:2]} : align4;
  assign dropped[0] = shift[0] & align2[0];
  assign align1 = shift[0] ? {1'b0, align2[26:1]} : align2;

  always_comb begin
    if (shift[7:5] != 3'd0) begin
      aligned = {26'd0, (small_significand != 24'd0)};
    end else begin
      aligned = {align1[26:1], align1[0] | (dropped != 5'd0)};
    end
  end

  // Near path: subtract exactly when the exponents differ by at most one
  logic near_path;
  logic [24:0] near_difference;

  assign near_path = effective_subtract & (shift[7:1] == 7'd0);
  assign near_difference = {large_significand, 1'b0} - (shift[0] ? {1'b0, small_significand} : {small_significand, 1'b0});

  // Share the aligned field with the near difference, inverting it ahead for a far subtract
  logic [26:0] stage1_operand;

  assign stage1_operand = near_path ? {2'd0, near_difference} : (aligned ^ {27{effective_subtract}});

  // Stage 1 register
  logic stage1_clk;
  logic stage1_valid;
  logic stage1_nan;
  logic stage1_infinite;
  logic stage1_infinite_sign;
  logic stage1_zero_sign;
  logic stage1_subtract;
  logic stage1_sign;
  logic [7:0] stage1_exponent;
  logic [23:0] stage1_large;
  logic [26:0] stage1_aligned;
  logic stage1_near_path;

  bwe_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_nan <= nan_result;
    stage1_infinite <= infinite_result;
    stage1_infinite_sign <= infinite_sign;
    stage1_zero_sign <= sign_a & sign_b;
    stage1_subtract <= effective_subtract;
    stage1_sign <= large_sign;
    stage1_exponent <= large_exponent;
    stage1_large <= large_significand;
    stage1_aligned <= stage1_operand;
    stage1_near_path <= near_path;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

  // Far path: add and normalize by at most one place, or take a near difference that needs rounding
  logic [28:0] far_extended;
  logic [27:0] far_sum;
  logic [23:0] far_mantissa;
  logic far_guard;
  logic far_sticky;
  logic [1:0] far_offset;

  // Carry the subtract's increment in an extra low bit, so that one adder serves both
  assign far_extended = {1'b0, stage1_large, 3'd0, 1'b1} + {stage1_subtract, stage1_aligned, stage1_subtract};
  assign far_sum = far_extended[28:1];

  // Exponents that overflow, known before the sum
  logic overflow_plus1;
  logic overflow_plus2;

  assign overflow_plus1 = (stage1_exponent == 8'd254);
  assign overflow_plus2 = (stage1_exponent >= 8'd253);

  // The exponent becomes stage1_exponent - 1 + far_offset, before rounding.
  // A carry out at exponent 254 is infinity, so its fraction is cleared here.
  always_comb begin
    if (stage1_near_path) begin
      far_mantissa = stage1_aligned[24:1];
      far_guard = stage1_aligned[0];
      far_sticky = 1'b0;
      far_offset = 2'd1;
    end else if (far_sum[27]) begin
      far_mantissa = overflow_plus1 ? 24'd0 : far_sum[27:4];
      far_guard = ~overflow_plus1 & far_sum[3];
      far_sticky = ~overflow_plus1 & (far_sum[2:0] != 3'd0);
      far_offset = 2'd2;
    end else if (far_sum[26]) begin
      far_mantissa = far_sum[26:3];
      far_guard = far_sum[2];
      far_sticky = (far_sum[1:0] != 2'd0);
      far_offset = 2'd1;
    end else begin
      far_mantissa = far_sum[25:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
      far_offset = 2'd0;
    end
  end

  // Far path: round to nearest even
  logic far_round_up;
  logic [24:0] far_rounded;

  assign far_round_up = far_guard & (far_sticky | far_mantissa[0]);
  assign far_rounded = {1'b0, far_mantissa} + {24'd0, far_round_up};

  // Far path: pick the exponent from candidates formed before the sum, saturating at infinity.
  // A rounding carry leaves a zero fraction, so an overflow needs no other change.
  logic [7:0] exponent_minus1;
  logic [7:0] exponent_plus1;
  logic [7:0] exponent_plus2;
  logic [2:0] exponent_step;
  logic [7:0] far_exponent;

  assign exponent_minus1 = stage1_exponent - 8'd1;
  assign exponent_plus1 = overflow_plus1 ? 8'hFF : stage1_exponent + 8'd1;
  assign exponent_plus2 = overflow_plus2 ? 8'hFF : stage1_exponent + 8'd2;
  assign exponent_step = {1'b0, far_offset} + {2'd0, far_rounded[24]};

  always_comb begin
    case (exponent_step)
      3'd0: far_exponent = exponent_minus1;
      3'd1: far_exponent = stage1_exponent;
      3'd2: far_exponent = exponent_plus1;
      default: far_exponent = exponent_plus2;
    endcase
  end

  // Near path: normalize by the leading zero count
  logic near_exact;
  logic near_zero;
  logic [4:0] near_leading_zeros;
  logic [23:0] near_normalized;
  logic [9:0] near_exponent;
  logic near_underflow;

  assign near_exact = stage1_near_path & ~stage1_aligned[24];
  assign near_zero = (stage1_aligned[23:0] == 24'd0);

  // Count leading zeros in a tree of pairs
  logic [31:0] near_padded;
  logic [15:0] zero_pairs;
  logic [15:0] count_pairs;
  logic [7:0] zero_quads;
  logic [1:0] count_quads [8];
  logic [3:0] zero_octets;
  logic [2:0] count_octets [4];
  logic [1:0] zero_halves;
  logic [3:0] count_halves [2];

  assign near_padded = {stage1_aligned[23:0], 8'hFF};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      zero_pairs[i] = ~near_padded[2 * i + 1] & ~near_padded[2 * i];
      count_pairs[i] = ~near_padded[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_quads[i] = zero_pairs[2 * i + 1] & zero_pairs[2 * i];
      count_quads[i] = zero_pairs[2 * i + 1] ? {1'b1, count_pairs[2 * i]} : {1'b0, count_pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_octets[i] = zero_quads[2 * i + 1] & zero_quads[2 * i];
      count_octets[i] = zero_quads[2 * i + 1] ? {1'b1, count_quads[2 * i]} : {1'b0, count_quads[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero_halves[i] = zero_octets[2 * i + 1] & zero_octets[2 * i];
      count_halves[i] = zero_octets[2 * i + 1] ? {1'b1, count_octets[2 * i]} : {1'b0, count_octets[2 * i + 1]};
    end
  end

  assign near_leading_zeros = zero_halves[1] ? {1'b1, count_halves[0]} : {1'b0, count_halves[1]};

  assign near_normalized = stage1_aligned[23:0] << near_leading_zeros;
  assign near_exponent = {2'b00, stage1_exponent} - 10'd1 - {5'd0, near_leading_zeros};
  assign near_underflow = near_exponent[9] | (near_exponent == 10'd0);

  // Settle every result that needs neither sum nor normalization
  logic fixed_result;
  logic [31:0] fixed_value;

  always_comb begin
    fixed_result = 1'b1;
    fixed_value = 32'd0;
    if (clear) begin
      fixed_value = 32'd0;
    end else if (stage1_nan) begin
      fixed_value = bwe_pkg::FP32_CANONICAL_NAN;
    end else if (stage1_infinite) begin
      fixed_value = {stage1_infinite_sign, 8'hFF, 23'd0};
    end else if (near_exact & near_zero) begin
      fixed_value = 32'd0;
    end else if (near_exact & near_underflow) begin
      fixed_value = {stage1_sign, 31'd0};
    end else if (~stage1_near_path & (stage1_large == 24'd0)) begin
      fixed_value = {stage1_zero_sign, 31'd0};
    end else begin
      fixed_result = 1'b0;
    end
  end

  // Pack the result, with the late far sum through one mux
  logic [31:0] result_next;

  always_comb begin
    if (fixed_result) begin
      result_next = fixed_value;
    end else if (near_exact) begin
      result_next = {stage1_sign, near_exponent[7:0], near_normalized[22:0]};
    end else begin
      result_next = {stage1_sign, far_exponent, far_rounded[22:0]};
    end
  end

  // Result register
  logic result_clk;

  bwe_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage1_valid | clear),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
