// Stimulus helpers for the engine testbench
package bwe_stimulus_pkg;

  import bwe_pkg::*;

  class bwe_stimulus;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'd12345;
    endfunction

    // xorshift64* so a seed gives the same traffic on every simulator
    function int unsigned random32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return random32() % 100 < 32'(chance);
    endfunction

    // Convert an integer of at most eight significant bits exactly
    static function logic [15:0] bf16_of_integer(int value);
      int size;
      int top;
      logic [15:0] result;
      if (value == 0) begin
        return 16'h0000;
      end
      size = value < 0 ? -value : value;
      top = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (size[bit_index]) begin
          top = bit_index;
        end
      end
      result[15] = value < 0;
      result[14:7] = 8'(127 + top);
      result[6:0] = 7'((size << (7 - top)) & 32'h7F);
      return result;
    endfunction

    // Small integers, so sums are exact in every order
    function logic [127:0] integer_lanes(int limit);
      logic [127:0] lanes;
      for (int lane = 0; lane < 8; lane++) begin
        lanes[16 * lane +: 16] = bf16_of_integer(random_range(-limit, limit));
      end
      return lanes;
    endfunction

    // Normal values with exponents in a window, so sums round
    function logic [127:0] arbitrary_lanes(int low_exponent, int high_exponent);
      logic [127:0] lanes;
      for (int lane = 0; lane < 8; lane++) begin
        lanes[16 * lane +: 16] = {1'(random32()), 8'(random_range(low_exponent, high_exponent)), 7'(random32())};
      end
      return lanes;
    endfunction

    function logic [7:0] random_mask();
      if (random32() % 8 != 0) begin
        return 8'hFF;
      end
      return 8'(random32());
    endfunction

    // Choose distinct vertices
    function void random_vertices(int count, int limit, ref int vertices[$]);
      bit used [1024];
      int vertex;
      vertices.delete();
      for (int v = 0; v < 1024; v++) begin
        used[v] = 0;
      end
      while (vertices.size() < count) begin
        vertex = random_range(0, limit - 1);
        if (!used[vertex]) begin
          used[vertex] = 1;
          vertices.push_back(vertex);
        end
      end
    endfunction

    static function int vertex_at(int slice, int bank, int word);
      return 4 * (word * TAIL_BANKS + bank) + slice;
    endfunction
  endclass

endpackage
