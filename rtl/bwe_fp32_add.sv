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

  // Form the generate and propagate of every prefix of a carry chain, in a Sklansky tree
  function automatic logic [49:0] prefix_groups(input logic [24:0] bit_generate, input logic [24:0] bit_propagate);
    logic [24:0] group_generate;
    logic [24:0] group_propagate;
    int partner;
    group_generate = bit_generate;
    group_propagate = bit_propagate;
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 25; position++) begin
        if (position[level]) begin
          partner = ((position >> level) << level) - 1;
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[partner]);
          group_propagate[position] = group_propagate[position] & group_propagate[partner];
        end
      end
    end
    return {group_generate, group_propagate};
  endfunction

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
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign nan_a = (exponent_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (b[22:0] != 23'd0);
  assign infinite_a = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign effective_subtract = sign_a ^ sign_b;

  // Classify special results. A zero or subnormal operand leaves the other operand as
  // the sum, so the significands can keep a constant hidden bit.
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;
  logic zero_operand;

  assign nan_result = nan_a | nan_b | (infinite_a & infinite_b & effective_subtract);
  assign infinite_result = infinite_a | infinite_b;
  assign infinite_sign = infinite_a ? sign_a : sign_b;
  assign zero_operand = zero_a | zero_b;

  // Compare exponents in both directions at once
  logic [8:0] difference_ab;
  logic [7:0] difference_ba;
  logic swap;
  logic [7:0] shift;

  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = exponent_b - exponent_a;
  assign swap = difference_ab[8];
  assign shift = swap ? difference_ba : difference_ab[7:0];

  // Order operands by exponent
  logic large_sign;
  logic [7:0] large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign large_sign = swap ? sign_b : sign_a;
  assign large_exponent = swap ? exponent_b : exponent_a;
  assign large_significand = swap ? significand_b : significand_a;
  assign small_significand = swap ? significand_a : significand_b;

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
      aligned = {26'd0, 1'b1};
    end else begin
      aligned = {align1[26:1], align1[0] | (dropped != 5'd0)};
    end
  end

  // Near path: signs differ and exponents at most one apart
  logic near_path;
  logic odd_distance;
  logic b_exponent_higher;

  assign near_path = effective_subtract & ~zero_operand & ((difference_ab[8:1] == 8'd0) | (difference_ab == 9'h1FF));
  assign odd_distance = exponent_a[0] ^ exponent_b[0];

  // One step apart, the odd exponent is the higher one exactly when bit 1 agrees, since a
  // carry out of bit 0 always flips bit 1. This avoids waiting for the exponent subtraction.
  assign b_exponent_higher = exponent_b[0] ^ exponent_a[1] ^ exponent_b[1];

  // Near path: find the larger magnitude from the operands alone. Equal exponents compare
  // the fractions, and one step apart the operand with the higher exponent is larger.
  logic fraction_a_larger;
  logic near_positive;

  assign fraction_a_larger = (a[22:0] > b[22:0]);
  assign near_positive = odd_distance ? ~b_exponent_higher : fraction_a_larger;

  // Near path: subtract, taking minuend - subtrahend when positive and else the
  // complement of minuend - subtrahend - 1, so the carry-in is the known sign
  logic [24:0] near_minuend;
  logic [24:0] near_subtrahend;
  logic [24:0] near_propagate;
  logic [24:0] near_propagate_flipped;
  logic [24:0] near_group_generate;
  logic [24:0] near_group_propagate;
  logic [24:0] near_carry;
  logic [24:0] near_difference;

  assign near_minuend = (odd_distance & b_exponent_higher) ? {1'b0, significand_a} : {significand_a, 1'b0};
  assign near_subtrahend = (odd_distance & ~b_exponent_higher) ? {1'b0, significand_b} : {significand_b, 1'b0};
  assign near_propagate = near_minuend ^ ~near_subtrahend;
  assign near_propagate_flipped = near_propagate ^ {25{~near_positive}};
  assign {near_group_generate, near_group_propagate} = prefix_groups(near_minuend & ~near_subtrahend, near_propagate);
  assign near_carry = {near_group_generate[23:0] | (near_group_propagate[23:0] & {24{near_positive}}), near_positive};
  assign near_difference = near_carry ^ near_propagate_flipped;

  // Share the stage 1 register between the paths. A near difference with its top bit set
  // needs rounding, so it goes to the far adder as an addition to zero.
  logic [26:0] stage1_operand;
  logic [23:0] stage1_large_next;
  logic stage1_sign_next;

  assign stage1_operand = near_path ? {near_difference, 2'd0} : (aligned ^ {27{effective_subtract}});
  assign stage1_large_next = near_path ? 24'd0 : large_significand;
  assign stage1_sign_next = near_path ? (near_positive ? sign_a : sign_b) : large_sign;

  // Stage 1 register
  logic stage1_clk;
  logic stage1_valid;
  logic stage1_nan;
  logic stage1_infinite;
  logic stage1_infinite_sign;
  logic stage1_zero_sign;
  logic stage1_zero_operand;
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
    stage1_zero_operand <= zero_operand;
    stage1_subtract <= effective_subtract & ~near_path;
    stage1_sign <= stage1_sign_next;
    stage1_exponent <= large_exponent;
    stage1_large <= stage1_large_next;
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

  // Far path: split the sum at bit 4, so that the rounding increments enter the low nibble
  logic [3:0] inject_high;
  logic [3:0] inject_low;
  logic [4:0] low_plain;
  logic [4:0] low_high;
  logic [4:0] low_low;

  assign inject_high = stage1_subtract ? 4'd4 : 4'd8;
  assign inject_low = stage1_subtract ? 4'd2 : 4'd4;
  assign low_plain = {1'b0, stage1_large[0], 3'd0} + {1'b0, stage1_aligned[3:0]} + {4'd0, stage1_subtract};
  assign low_high = low_plain + {1'b0, inject_high};
  assign low_low = low_plain + {1'b0, inject_low};

  // Far path: one carry tree for bits 27 to 4, with the carry of each low nibble
  logic [23:0] upper_large;
  logic [23:0] upper_small;
  logic [23:0] upper_propagate;
  logic [24:0] upper_group_generate;
  logic [24:0] upper_group_propagate;
  logic [24:0] carry_plain;
  logic [24:0] carry_high;
  logic [24:0] carry_low;
  logic [23:0] sum_high;
  logic [23:0] sum_low;

  assign upper_large = {1'b0, stage1_large[23:1]};
  assign upper_small = {stage1_subtract, stage1_aligned[26:4]};
  assign upper_propagate = upper_large ^ upper_small;
  assign {upper_group_generate, upper_group_propagate} = prefix_groups({1'b0, upper_large & upper_small}, {1'b0, upper_propagate});
  assign carry_plain = {upper_group_generate[23:0] | (upper_group_propagate[23:0] & {24{low_plain[4]}}), low_plain[4]};
  assign carry_high = {upper_group_generate[23:0] | (upper_group_propagate[23:0] & {24{low_high[4]}}), low_high[4]};
  assign carry_low = {upper_group_generate[23:0] | (upper_group_propagate[23:0] & {24{low_low[4]}}), low_low[4]};
  assign sum_high = upper_propagate ^ carry_high[23:0];
  assign sum_low = upper_propagate ^ carry_low[23:0];

  // The unrounded sum's top bits choose between the high and low normalization
  logic sum_bit27;
  logic sum_bit26;
  logic normalize_high;

  assign sum_bit27 = upper_propagate[23] ^ carry_plain[23];
  assign sum_bit26 = upper_propagate[22] ^ carry_plain[22];
  assign normalize_high = stage1_subtract ? sum_bit26 : sum_bit27;

  // Round to nearest even: the injection rounds half up, and an exact tie clears the last bit
  logic tie_bit4;
  logic tie_bit3;
  logic tie_bit2;
  logic [22:0] fraction_high;
  logic [22:0] fraction_low;
  logic overflow_high;
  logic overflow_low;

  assign tie_bit4 = (low_plain[3:0] == 4'b1000);
  assign tie_bit3 = (low_plain[2:0] == 3'b100);
  assign tie_bit2 = (low_plain[1:0] == 2'b10);

  always_comb begin
    if (stage1_subtract) begin
      fraction_high = {sum_high[21:0], low_high[3] & ~tie_bit3};
      fraction_low = {sum_low[20:0], low_low[3], low_low[2] & ~tie_bit2};
      overflow_high = sum_high[23];
      overflow_low = sum_low[22];
    end else begin
      fraction_high = {sum_high[22:1], sum_high[0] & ~tie_bit4};
      fraction_low = {sum_low[21:0], low_low[3] & ~tie_bit3};
      overflow_high = carry_high[24];
      overflow_low = sum_low[23];
    end
  end

  // Far path: pick the exponent from candidates formed before the sum, saturating at infinity.
  // A rounding carry leaves a zero fraction, but a carry out of an add at exponent 254 does not.
  logic overflow_plus1;
  logic overflow_plus2;
  logic [7:0] exponent_minus1;
  logic [7:0] exponent_plus1;
  logic [7:0] exponent_plus2;
  logic [1:0] far_step;
  logic [7:0] far_exponent;
  logic [22:0] far_fraction;

  assign overflow_plus1 = (stage1_exponent == 8'd254);
  assign overflow_plus2 = (stage1_exponent >= 8'd253);
  assign exponent_minus1 = stage1_exponent - 8'd1;
  assign exponent_plus1 = overflow_plus1 ? 8'hFF : stage1_exponent + 8'd1;
  assign exponent_plus2 = overflow_plus2 ? 8'hFF : stage1_exponent + 8'd2;

  always_comb begin
    if (normalize_high) begin
      far_step = {~stage1_subtract, stage1_subtract} + {1'b0, overflow_high};
      far_fraction = (~stage1_subtract & overflow_plus1) ? 23'd0 : fraction_high;
    end else begin
      far_step = {1'b0, ~stage1_subtract} + {1'b0, overflow_low};
      far_fraction = fraction_low;
    end
  end

  always_comb begin
    case (far_step)
      2'd0: far_exponent = exponent_minus1;
      2'd1: far_exponent = stage1_exponent;
      2'd2: far_exponent = exponent_plus1;
      default: far_exponent = exponent_plus2;
    endcase
  end

  // Near path: normalize by the leading zero count
  logic near_exact;
  logic near_zero;
  logic [23:0] near_value;
  logic [4:0] near_leading_zeros;
  logic [7:0] near_exponent;
  logic near_underflow;

  assign near_value = stage1_aligned[25:2];
  assign near_exact = stage1_near_path & ~stage1_aligned[26];
  assign near_zero = (near_value == 24'd0);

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

  assign near_padded = {near_value, 8'hFF};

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

  // Shift by the count's high bits first, since the tree settles them first
  logic [23:0] normalize16;
  logic [23:0] normalize8;
  logic [23:0] normalize4;
  logic [23:0] normalize2;
  logic [23:0] near_normalized;

  assign normalize16 = near_leading_zeros[4] ? {near_value[7:0], 16'd0} : near_value;
  assign normalize8 = near_leading_zeros[3] ? {normalize16[15:0], 8'd0} : normalize16;
  assign normalize4 = near_leading_zeros[2] ? {normalize8[19:0], 4'd0} : normalize8;
  assign normalize2 = near_leading_zeros[1] ? {normalize4[21:0], 2'd0} : normalize4;
  assign near_normalized = near_leading_zeros[0] ? {normalize2[22:0], 1'b0} : normalize2;

  // The exponent becomes stage1_exponent - 1 - count, flushing to zero when it is not positive
  assign near_exponent = exponent_minus1 - {3'd0, near_leading_zeros};
  assign near_underflow = (exponent_minus1[7:5] == 3'd0) & (exponent_minus1[4:0] <= near_leading_zeros);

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
    end else if (stage1_zero_operand & (stage1_exponent == 8'd0)) begin
      fixed_value = {stage1_zero_sign, 31'd0};
    end else if (stage1_zero_operand) begin
      fixed_value = {stage1_sign, stage1_exponent, stage1_large[22:0]};
    end else begin
      fixed_result = 1'b0;
    end
  end

  // Pack the result as a sum of products with early selects, so the late far sum
  // passes a single gate pair
  logic take_near;
  logic take_far;
  logic [31:0] near_packed;
  logic [31:0] far_packed;
  logic [31:0] result_next;

  assign take_near = ~fixed_result & near_exact;
  assign take_far = ~fixed_result & ~near_exact;
  assign far_packed = {stage1_sign, far_exponent, far_fraction};

  always_comb begin
    if (near_zero) begin
      near_packed = 32'd0;
    end else if (near_underflow) begin
      near_packed = {stage1_sign, 31'd0};
    end else begin
      near_packed = {stage1_sign, near_exponent, near_normalized[22:0]};
    end
  end

  assign result_next = ({32{fixed_result}} & fixed_value) | ({32{take_near}} & near_packed) | ({32{take_far}} & far_packed);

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
