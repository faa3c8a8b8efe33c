// Adder operand cases for the number tests
package bwe_number_pkg;

  import bwe_pkg::*;
  import bwe_model_pkg::*;
  import bwe_stimulus_pkg::*;

  // One sum: an accumulator built from BF16 parts, then one BF16 addend
  typedef struct {
    logic [31:0] accumulator;
    logic [15:0] addend;
  } sum_case_t;

  // tails of the smaller operand
  localparam int ALIGN_PATTERNS = 5;
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_CARRY = 1;
  localparam int PATTERN_TIE = 2;
  localparam int PATTERN_EXACT = 3;
  localparam int PATTERN_NEAR_TIE = 4;

  // special operands
  localparam logic [31:0] SPECIAL_ACCUMULATORS [3] = '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000};
  localparam logic [15:0] SPECIAL_ADDENDS [13] = '{16'h7F80, 16'hFF80, 16'h7FC1, 16'hFF81, 16'h7F7F, 16'hFF7F, 16'h7F00, 16'hFE80, 16'h3F80, 16'hBF80, 16'h0000, 16'h8000, 16'h0001};
  localparam logic [15:0] ZERO_ADDENDS [5] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h007F};
  localparam int OVERFLOW_EXPONENTS [6] = '{254, 253, 231, 230, 229, 200};

  // operand packing
  function automatic logic [31:0] fp32_of(bit sign, int exponent, logic [23:0] significand);
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  function automatic logic [15:0] bf16_of(bit sign, int exponent, logic [7:0] significand);
    return {sign, 8'(exponent), significand[6:0]};
  endfunction

  // Split a value into BF16 parts whose running sum from +0 is exact at every step
  function automatic bit split_value(logic [31:0] value, ref logic [15:0] parts [$]);
    logic [23:0] rest;
    logic [31:0] total;
    logic [7:0] chunk;
    int top;
    int field;
    parts.delete();

    // Infinity, NaN and zero
    if (value[30:23] == 8'hFF) begin
      parts.push_back(value[31:16]);
      return value[22:0] == 23'd0 || value[22:16] != 7'd0;
    end
    if (value[30:23] == 8'd0) begin
      return value == 32'd0;
    end

    // Take eight bits at a time from the leading one
    rest = {1'b1, value[22:0]};
    while (rest != 24'd0) begin
      top = 23;
      while (!rest[top]) begin
        top--;
      end
      field = int'(value[30:23]) - 23 + top;
      if (field < 1) begin
        return 0;
      end
      if (top >= 7) begin
        chunk = 8'(rest >> (top - 7));
        rest = rest & ~(24'hFF << (top - 7));
      end else begin
        chunk = 8'(rest << (7 - top));
        rest = 24'd0;
      end
      parts.push_back({value[31], 8'(field), chunk[6:0]});
    end

    // Confirm the running sum
    total = 32'd0;
    foreach (parts[i]) begin
      total = fp32_add(total, bf16_to_fp32(parts[i]));
    end
    return total == value;
  endfunction

  // Set the low bits of a significand to a tail pattern, keeping the hidden bit
  function automatic logic [23:0] with_tail(logic [23:0] significand, int count, int pattern, bit above);
    logic [23:0] low_mask;
    logic [23:0] tail;
    if (count <= 0) begin
      return significand;
    end
    if (count > 24) begin
      count = 24;
    end
    low_mask = count == 24 ? 24'hFF_FFFF : (24'd1 << count) - 24'd1;
    case (pattern)
      PATTERN_TIE: tail = 24'd1 << (count - 1);
      PATTERN_EXACT: tail = 24'd0;
      PATTERN_NEAR_TIE: tail = above ? (24'd1 << (count - 1)) | 24'd1 : (24'd1 << (count - 1)) - 24'd1;
      default: tail = significand & low_mask;
    endcase
    return (significand & ~low_mask) | (tail & low_mask) | 24'h80_0000;
  endfunction

  class bwe_number_cases;
    bwe_stimulus random;
    sum_case_t cases [$];
    int skipped;

    function new(longint unsigned seed);
      random = new(seed);
      skipped = 0;
    endfunction

    function logic [23:0] random_significand();
      return {1'b1, 23'(random.random32())};
    endfunction

    // Keep a case whose accumulator splits, or drop low bits until it does
    function void add(logic [31:0] accumulator, logic [15:0] addend, bit exact);
      logic [15:0] parts [$];
      sum_case_t entry;
      while (!split_value(accumulator, parts)) begin
        if (exact || accumulator[22:0] == 23'd0) begin
          skipped++;
          return;
        end
        accumulator[22:0] = accumulator[22:0] & (accumulator[22:0] - 23'd1);
      end
      entry.accumulator = accumulator;
      entry.addend = addend;
      cases.push_back(entry);
    endfunction

    // Every exponent distance, both effective operations and both orders, with rounding tails
    function void alignment_cases();
      int patterns;
      int greater_exponent;
      int lesser_exponent;
      int shifted_out;
      bit sign;
      bit other_sign;
      logic [23:0] greater;
      logic [23:0] lesser;
      logic [7:0] short_significand;
      for (int distance = 0; distance <= 30; distance++) begin
        patterns = distance <= 26 ? ALIGN_PATTERNS : 1;
        for (int opposite = 0; opposite < 2; opposite++) begin
          for (int addend_larger = 0; addend_larger < 2; addend_larger++) begin
            if (distance == 0 && addend_larger == 1) begin
              continue;
            end
            for (int pattern = 0; pattern < patterns; pattern++) begin
              sign = 1'(random.random32());
              other_sign = sign ^ 1'(opposite);
              greater_exponent = random.random_range(distance + 40, 200);
              if (pattern == PATTERN_NEAR_TIE && opposite == 0 && distance % 3 == 0) begin
                greater_exponent = 254;
              end
              lesser_exponent = greater_exponent - distance;
              greater = random_significand();
              lesser = random_significand();
              if (pattern == PATTERN_CARRY) begin
                greater = opposite == 1 ? 24'h80_0000 : 24'hFF_FFFF;
              end
              if (addend_larger == 1) begin
                // The accumulator is the smaller operand and loses its low bits
                short_significand = greater[23:16];
                lesser = with_tail(lesser, distance, pattern, distance % 2 == 1);
                add(fp32_of(other_sign, lesser_exponent, lesser), bf16_of(sign, greater_exponent, short_significand), 0);
              end else begin
                // The addend is the smaller operand, with its low bits shifted out past 16
                shifted_out = distance - 16;
                short_significand = 8'(with_tail({lesser[23:16], 16'd0}, shifted_out + 16, pattern, distance % 2 == 1) >> 16);
                if (shifted_out <= 0 && pattern == PATTERN_TIE) begin
                  greater[0] = 1'b1;
                end
                add(fp32_of(sign, greater_exponent, greater), bf16_of(other_sign, lesser_exponent, short_significand), 0);
              end
            end
          end
        end
      end
    endfunction

    // Cancellation to every leading-zero count, near and below the flush threshold
    function void cancellation_case(int exponent, int zeros, int variant, bit random_low);
      bit sign;
      logic [7:0] addend_significand;
      logic [24:0] difference;
      logic [24:0] accumulator;
      sign = 1'(random.random32());
      difference = zeros >= 24 ? 25'd0 : 25'd1 << (23 - zeros);
      if (random_low && zeros < 23) begin
        difference = difference | (25'(random.random32()) & (difference - 25'd1));
      end
      case (variant)
        0, 1: begin
          // equal exponents, either operand larger
          addend_significand = {1'b1, 7'(random.random_range(16, 111))};
          accumulator = variant == 0 ? {1'b0, addend_significand, 16'd0} + difference : {1'b0, addend_significand, 16'd0} - difference;
          if (accumulator[24] || !accumulator[23] || exponent < 1 || exponent > 254) begin
            return;
          end
          add(fp32_of(!sign, exponent, accumulator[23:0]), bf16_of(sign, exponent, addend_significand), 1);
        end
        2: begin
          // the addend one binade above, a power of two
          accumulator = 25'h100_0000 - difference;
          if (accumulator[24] || !accumulator[23] || exponent < 1 || exponent > 253) begin
            return;
          end
          add(fp32_of(!sign, exponent, accumulator[23:0]), bf16_of(sign, exponent + 1, 8'h80), 1);
        end
        default: begin
          // the accumulator one binade above
          if (zeros > 7 || exponent < 1 || exponent > 253) begin
            return;
          end
          addend_significand = 8'(256 - (1 << (7 - zeros)));
          accumulator = 25'h80_0000 | (25'(random.random32()) & ((25'd1 << (22 - zeros)) - 25'd1));
          add(fp32_of(!sign, exponent + 1, accumulator[23:0]), bf16_of(sign, exponent, addend_significand), 1);
        end
      endcase
    endfunction

    function void cancellation_cases();
      for (int zeros = 0; zeros <= 24; zeros++) begin
        for (int variant = 0; variant < 4; variant++) begin
          cancellation_case(random.random_range(40, 200), zeros, variant, 1);
        end
      end

      // results just above and below the flush threshold
      for (int exponent = 1; exponent <= 26; exponent++) begin
        for (int zeros = exponent - 2; zeros <= exponent + 1; zeros++) begin
          if (zeros < 0 || zeros > 24) begin
            continue;
          end
          for (int variant = 0; variant < 4; variant++) begin
            cancellation_case(exponent, zeros, variant, 0);
          end
        end
      end
    endfunction

    // Infinities, NaN, zeros, subnormal addends and exponents one bit from all ones or zero
    function void special_cases();
      int patterns [$];
      int exponent;
      int other;
      logic [23:0] significand;
      foreach (SPECIAL_ACCUMULATORS[i]) begin
        foreach (SPECIAL_ADDENDS[j]) begin
          add(SPECIAL_ACCUMULATORS[i], SPECIAL_ADDENDS[j], 1);
        end
      end

      // exponents next to the special codes
      for (int k = 0; k < 8; k++) begin
        patterns.push_back(8'hFF & ~(8'd1 << k));
        patterns.push_back(1 << k);
      end
      foreach (patterns[i]) begin
        for (int zero_fraction = 0; zero_fraction < 2; zero_fraction++) begin
          exponent = patterns[i];
          significand = zero_fraction == 1 ? 24'h80_0000 : random_significand();
          other = exponent == 254 ? 253 : exponent + 1;
          add(fp32_of(1'(random.random32()), exponent, significand), bf16_of(1'(random.random32()), exponent, {1'b1, 7'(random.random32())}), 0);
          add(fp32_of(1'(random.random32()), other, random_significand()), bf16_of(1'(random.random32()), exponent, significand[23:16]), 0);
        end
      end

      // zero and subnormal addends, and exact cancellation to +0
      foreach (ZERO_ADDENDS[j]) begin
        add(fp32_of(1'(random.random32()), random.random_range(1, 254), random_significand()), ZERO_ADDENDS[j], 0);
      end
      add(32'h4040_0000, 16'hC040, 1);
      add(32'hC040_0000, 16'h4040, 1);
      add(32'h0080_0000, 16'h8080, 1);
      add(32'h7F7F_0000, 16'hFF7F, 1);
    endfunction

    // Rounding carries out of the largest binade
    function void overflow_cases();
      logic [23:0] significands [4];
      significands[0] = 24'hFF_FFFF;
      significands[1] = 24'hFF_FF80;
      significands[2] = 24'h80_0000;
      significands[3] = random_significand();
      for (int top = 253; top <= 254; top++) begin
        foreach (significands[i]) begin
          foreach (OVERFLOW_EXPONENTS[j]) begin
            if (OVERFLOW_EXPONENTS[j] <= top) begin
              add(fp32_of(1'b0, top, significands[i]), bf16_of(j == 5, OVERFLOW_EXPONENTS[j], j % 2 == 0 ? 8'h80 : 8'hFF), 0);
            end
          end
        end
      end
      add(32'hFF7F_FFFF, 16'hF380, 0);
      add(32'hFF7F_FFFF, 16'hF300, 0);
    endfunction

    // Random sums with exponents within the rounding range of each other
    function void random_cases(int count);
      int exponent;
      for (int i = 0; i < count; i++) begin
        exponent = random.random_range(60, 190);
        add(fp32_of(1'(random.random32()), exponent, random_significand()), bf16_of(1'(random.random32()), exponent + random.random_range(-28, 28), {1'b1, 7'(random.random32())}), 0);
      end
    endfunction

    // Build the whole set, padded with random sums to a whole number of tiles
    function void build(int per_tile);
      cases.delete();
      alignment_cases();
      cancellation_cases();
      special_cases();
      overflow_cases();
      random_cases((per_tile - cases.size() % per_tile) % per_tile);
      while (cases.size() % per_tile != 0) begin
        random_cases(1);
      end
    endfunction

    // Give the lane values of one case: the accumulator's parts, then the addend
    function void steps(int index, ref logic [15:0] values [$]);
      void'(split_value(cases[index].accumulator, values));
      values.push_back(cases[index].addend);
    endfunction
  endclass

endpackage
