// Indigirka-BWE reference model
package bwe_model_pkg;

  import bwe_pkg::*;

  // register addresses
  localparam int ADDR_MAP_WORDS = 256;
  localparam int ADDR_CTRL = 256;
  localparam int ADDR_TILE_BASE = 257;
  localparam int ADDR_STATUS = 258;
  localparam int ADDR_ERROR = 259;
  localparam int ADDR_ACCEPT0 = 260;
  localparam int ADDR_ACCEPT1 = 261;
  localparam int ADDR_DROP0 = 262;
  localparam int ADDR_DROP1 = 263;
  localparam int ADDR_STALL0 = 264;
  localparam int ADDR_STALL1 = 265;
  localparam int ADDR_TILES = 266;

  // STATUS state bits
  localparam int STATE_IDLE = 0;
  localparam int STATE_ACCUM = 1;
  localparam int STATE_MERGE = 2;
  localparam int STATE_DRAIN = 3;
  localparam int STATE_CLEAR = 4;
  localparam int STATE_BIST = 5;

  // ERROR bits
  localparam int ERROR_MAP_BUSY = 0;
  localparam int ERROR_MAP_DUPLICATE = 1;
  localparam int ERROR_INTERRUPTED = 2;

  // TAP instructions and registers
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B5E_0001;
  localparam int BIST_STATUS_BITS = 1 + 9 * MACRO_COUNT;

  // edge beat fields
  localparam int BEAT_DEST = 128;
  localparam int BEAT_MASK = 144;
  localparam int BEAT_RESERVED = 152;

  typedef enum int {
    MAP_WRITTEN,
    MAP_REFUSED_BUSY,
    MAP_REFUSED_DUPLICATE
  } map_outcome_t;

  // most terms a lane of a hub fed by one input may take for the replica check
  localparam int HUB_PLACEMENT_TERMS = 4;

  // Widen a BF16 lane, flushing a subnormal to zero with its sign
  function automatic logic [31:0] bf16_to_fp32(logic [15:0] value);
    if (value[14:7] == 8'd0) begin
      return {value[15], 31'd0};
    end
    return {value, 16'd0};
  endfunction

  // Add two FP32 values, round to nearest even, flush results below 2^-126
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] lesser;
    logic [63:0] greater_mantissa;
    logic [63:0] lesser_mantissa;
    logic [63:0] total;
    logic [63:0] kept;
    logic [63:0] remainder;
    logic [63:0] half;
    int distance;
    int leading;
    int shift;
    int exponent;

    // NaN and infinity
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0)) begin
      return FP32_CANONICAL_NAN;
    end
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF) begin
      return (a[31] == b[31]) ? a : FP32_CANONICAL_NAN;
    end
    if (a[30:23] == 8'hFF) begin
      return a;
    end
    if (b[30:23] == 8'hFF) begin
      return b;
    end

    // zeros, subnormal operands counting as zero with their sign
    if (a[30:23] == 8'd0 && b[30:23] == 8'd0) begin
      return {a[31] & b[31], 31'd0};
    end
    if (a[30:23] == 8'd0) begin
      return b;
    end
    if (b[30:23] == 8'd0) begin
      return a;
    end

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      greater = a;
      lesser = b;
    end else begin
      greater = b;
      lesser = a;
    end

    // A smaller operand below a quarter of the larger one's ulp cannot move the rounded sum
    distance = int'(greater[30:23]) - int'(lesser[30:23]);
    if (distance > 25) begin
      return greater;
    end

    // add exactly with 26 guard bits
    greater_mantissa = {41'd1, greater[22:0]} << 26;
    lesser_mantissa = ({41'd1, lesser[22:0]} << 26) >> distance;
    if (greater[31] == lesser[31]) begin
      total = greater_mantissa + lesser_mantissa;
    end else begin
      total = greater_mantissa - lesser_mantissa;
    end
    if (total == 0) begin
      return 32'd0;
    end

    // normalise, the leading one being at bit 26 or above
    leading = 63;
    while (!total[leading]) begin
      leading--;
    end
    exponent = leading + int'(greater[30:23]) - 49;
    shift = leading - 23;

    // round to nearest even
    kept = total >> shift;
    remainder = total & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end

    // overflow and flush
    if (exponent >= 255) begin
      return {greater[31], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {greater[31], 31'd0};
    end
    return {greater[31], exponent[7:0], kept[22:0]};
  endfunction

  // Give the value of an integer-valued BF16, or -1 when it is fractional, special or too large
  function automatic longint bf16_integer_magnitude(logic [15:0] value);
    int power;
    logic [7:0] significand;
    if (value[14:0] == 15'd0 || value[14:7] == 8'd0 || value[14:7] == 8'hFF) begin
      return 0;
    end
    power = int'(value[14:7]) - 127;
    significand = {1'b1, value[6:0]};
    if (power < 0) begin
      return -1;
    end
    if (power >= 24) begin
      return longint'(1) << 24;
    end
    if (power < 7 && (significand & ((8'd1 << (7 - power)) - 1)) != 0) begin
      return -1;
    end
    if (power >= 7) begin
      return longint'(significand) << (power - 7);
    end
    return longint'(significand) >> (7 - power);
  endfunction

  // vertex placement in the slices
  function automatic int vertex_slice(int vertex);
    return vertex % 4;
  endfunction

  function automatic int vertex_bank(int vertex);
    return (vertex / 4) % TAIL_BANKS;
  endfunction

  function automatic int vertex_word(int vertex);
    return (vertex / 4) / TAIL_BANKS;
  endfunction

  // Build an edge beat
  function automatic logic [159:0] edge_beat(int base, int vertex, logic [127:0] lanes, logic [7:0] mask, logic [7:0] reserved);
    logic [15:0] dest;
    dest = {base[5:0], vertex[9:0]};
    return {reserved, mask, dest, lanes};
  endfunction

  // One tile's sums and expected output
  class bwe_tile;
    logic [5:0] base;
    logic [31:0] sum [1024][8];
    longint magnitude [1024][8];
    bit fractional [1024][8];
    bit [1:0] sources [1024];
    logic [15:0] hub_terms [1024][8][$];
    bit is_hub [1024];
    bit emitted [1024];
    int hub_order [$];
    bit closed [2];
    int phase;
    int beats_out;

    function new(logic [5:0] tile_base);
      base = tile_base;
      for (int v = 0; v < 1024; v++) begin
        for (int lane = 0; lane < 8; lane++) begin
          sum[v][lane] = 32'd0;
          magnitude[v][lane] = 0;
          fractional[v][lane] = 0;
        end
        sources[v] = 2'b00;
        is_hub[v] = 0;
        emitted[v] = 0;
      end
      closed[0] = 0;
      closed[1] = 0;
      phase = 0;
      beats_out = 0;
    endfunction

    // Add one lane value in arrival order
    function void accumulate(int input_index, int vertex, int lane, logic [15:0] value);
      longint size;
      sum[vertex][lane] = fp32_add(sum[vertex][lane], bf16_to_fp32(value));
      sources[vertex][input_index] = 1'b1;
      // Adding -0 leaves every replica value as it is, so it takes no place among the terms
      if (is_hub[vertex] && value != 16'h8000) begin
        hub_terms[vertex][lane].push_back(value);
      end
      size = bf16_integer_magnitude(value);
      if (size < 0) begin
        fractional[vertex][lane] = 1;
      end else if (magnitude[vertex][lane] < (longint'(1) << 24)) begin
        magnitude[vertex][lane] += size;
      end
    endfunction

    // Sums whose order is free must be exact in every order
    function bit order_free_exact(int vertex);
      if (!is_hub[vertex] && sources[vertex] != 2'b11) begin
        return 1;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (fractional[vertex][lane] || magnitude[vertex][lane] >= (longint'(1) << 24)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A hub fed by one input with at most four terms a lane has a known set of results
    function bit placement_checked(int vertex);
      if (!is_hub[vertex] || sources[vertex] == 2'b11) begin
        return 0;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (hub_terms[vertex][lane].size() > HUB_PLACEMENT_TERMS) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Whether some spread of a hub lane's terms over the slice replicas, each in
    // arrival order, merges to the value as (r0 + r1) + (r2 + r3)
    function bit hub_lane_allowed(int vertex, int lane, logic [31:0] value);
      logic [31:0] replica [4];
      int count;
      int target;
      count = hub_terms[vertex][lane].size();
      for (int placement = 0; placement < (1 << (2 * count)); placement++) begin
        for (int slice = 0; slice < 4; slice++) begin
          replica[slice] = 32'd0;
        end
        for (int k = 0; k < count; k++) begin
          target = (placement >> (2 * k)) & 3;
          replica[target] = fp32_add(replica[target], bf16_to_fp32(hub_terms[vertex][lane][k]));
        end
        if (fp32_add(fp32_add(replica[0], replica[1]), fp32_add(replica[2], replica[3])) == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function logic [255:0] expected_word(int vertex);
      logic [255:0] word;
      for (int lane = 0; lane < 8; lane++) begin
        word[32 * lane +: 32] = sum[vertex][lane];
      end
      return word;
    endfunction
  endclass

  // Engine state seen at the ports and registers
  class bwe_model;
    logic [31:0] map_word [256];
    bit table_valid [64];
    int table_vertex [64];
    bit auto_start;
    logic [5:0] pending_base;
    logic [5:0] active_base;
    bit error_map_busy;
    bit error_map_duplicate;
    bit error_interrupted;
    int unsigned accept_count [2];
    int unsigned drop_count [2];
    int unsigned stall_certain [2];
    int unsigned stall_uncertain [2];
    int unsigned tile_count;
    bwe_tile current;

    function new();
      error_interrupted = 0;
      core_reset();
    endfunction

    // Clear the core side, as a core reset does
    function void core_reset();
      for (int n = 0; n < 256; n++) begin
        map_word[n] = 32'd0;
      end
      for (int h = 0; h < 64; h++) begin
        table_valid[h] = 0;
        table_vertex[h] = 0;
      end
      auto_start = 0;
      pending_base = 6'd0;
      active_base = 6'd0;
      error_map_busy = 0;
      error_map_duplicate = 0;
      for (int i = 0; i < 2; i++) begin
        accept_count[i] = 0;
        drop_count[i] = 0;
        stall_certain[i] = 0;
        stall_uncertain[i] = 0;
      end
      tile_count = 0;
      current = null;
    endfunction

    // Clear the register port front end
    function void register_reset();
      error_interrupted = 0;
    endfunction

    // Abandon the open tile and forget the map, which the clear after the session zeroes
    function void bist_session();
      for (int n = 0; n < 256; n++) begin
        map_word[n] = 32'd0;
      end
      for (int h = 0; h < 64; h++) begin
        table_valid[h] = 0;
      end
      current = null;
    endfunction

    // Open a tile with the pending base and the current hub table
    function void tile_begin();
      current = new(pending_base);
      active_base = pending_base;
      for (int h = 0; h < 64; h++) begin
        if (table_valid[h] && table_vertex[h] < TILE_VERTICES) begin
          current.hub_order.push_back(table_vertex[h]);
          current.is_hub[table_vertex[h]] = 1;
        end
      end
    endfunction

    function bit idle();
      return current == null;
    endfunction

    function bit input_open(int input_index);
      if (current == null) begin
        return 0;
      end
      return !current.closed[input_index];
    endfunction

    // Count one core cycle of an input for STALL, ACCUM being certain once tready was seen high
    function void edge_cycle(int input_index, bit valid, bit ready, bit other_ready);
      if (current == null) begin
        return;
      end
      if (current.phase == 0 && (ready || other_ready)) begin
        current.phase = 1;
      end
      if (valid && !ready) begin
        if (current.phase == 1) begin
          stall_certain[input_index]++;
        end else if (current.phase != 3) begin
          stall_uncertain[input_index]++;
        end
      end
    endfunction

    // Take an accepted edge beat and return an error text or ""
    function string edge_accepted(int input_index, logic [159:0] data, bit last);
      logic [15:0] dest;
      logic [7:0] mask;
      logic [7:0] reserved;
      int vertex;
      if (!input_open(input_index)) begin
        return $sformatf("input %0d accepted a beat while it should be closed (tready must be low)", input_index);
      end
      accept_count[input_index]++;
      dest = data[BEAT_DEST +: 16];
      mask = data[BEAT_MASK +: 8];
      reserved = data[BEAT_RESERVED +: 8];
      vertex = int'(dest[9:0]);
      if (reserved != 8'd0 || dest[15:10] != current.base || vertex >= TILE_VERTICES) begin
        drop_count[input_index]++;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          if (mask[lane]) begin
            current.accumulate(input_index, vertex, lane, data[16 * lane +: 16]);
          end
        end
      end
      if (last) begin
        current.closed[input_index] = 1;
        if (current.closed[0] && current.closed[1]) begin
          current.phase = 2;
        end
      end
      return "";
    endfunction

    // Check one accepted output beat and return an error text or ""
    function string output_accepted(logic [255:0] data, logic [16:0] user, bit last);
      int vertex;
      int index;
      string problem;
      logic [255:0] expected;
      if (current == null) begin
        return "output beat while no tile is open";
      end
      if (current.phase < 2) begin
        return $sformatf("output beat before both inputs ended the tile (tlast taken on input 0: %0d, input 1: %0d; %0d and %0d beats taken since reset)", current.closed[0], current.closed[1], accept_count[0], accept_count[1]);
      end
      current.phase = 3;
      problem = "";
      index = current.beats_out;
      vertex = int'(user[9:0]);
      if (user[15:10] != current.base) begin
        problem = {problem, $sformatf(" base %0d, expected %0d;", user[15:10], current.base)};
      end
      if (index < current.hub_order.size()) begin
        if (!user[16] || vertex != current.hub_order[index]) begin
          problem = {problem, $sformatf(" beat %0d must be hub vertex %0d (hub index order), seen vertex %0d hub flag %0d;", index, current.hub_order[index], vertex, user[16])};
        end
      end else begin
        if (user[16]) begin
          problem = {problem, $sformatf(" beat %0d has the hub flag after all %0d hubs;", index, current.hub_order.size())};
        end
        if (vertex >= TILE_VERTICES) begin
          problem = {problem, $sformatf(" vertex %0d is outside the tile;", vertex)};
        end else if (current.is_hub[vertex]) begin
          problem = {problem, $sformatf(" hub vertex %0d left as a tail beat;", vertex)};
        end
      end
      if (vertex < TILE_VERTICES) begin
        if (current.emitted[vertex]) begin
          problem = {problem, $sformatf(" vertex %0d left twice;", vertex)};
        end
        expected = current.expected_word(vertex);
        if (current.order_free_exact(vertex)) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (data[32 * lane +: 32] != expected[32 * lane +: 32]) begin
              problem = {problem, $sformatf(" vertex %0d lane %0d sum %08h, expected %08h;", vertex, lane, data[32 * lane +: 32], expected[32 * lane +: 32])};
            end
          end
        end else if (current.placement_checked(vertex)) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (!current.hub_lane_allowed(vertex, lane, data[32 * lane +: 32])) begin
              problem = {problem, $sformatf(" hub vertex %0d lane %0d sum %08h, expected %08h or another spread over the replicas;", vertex, lane, data[32 * lane +: 32], expected[32 * lane +: 32])};
            end
          end
        end else begin
          problem = {problem, $sformatf(" bench fault: vertex %0d mixes inputs or is a hub and its sum is not exact in every order;", vertex)};
        end
        current.emitted[vertex] = 1;
      end
      current.beats_out++;
      if (last != (current.beats_out == TILE_VERTICES)) begin
        problem = {problem, $sformatf(" tlast %0d on beat %0d of %0d;", last, current.beats_out, TILE_VERTICES)};
      end
      if (current.beats_out == TILE_VERTICES) begin
        tile_count++;
        current = null;
        if (auto_start) begin
          tile_begin();
        end
      end
      if (problem != "") begin
        return {"output:", problem};
      end
      return "";
    endfunction

    // Apply a map write with the duplicate rules
    function map_outcome_t map_write(int index, logic [31:0] word, bit engine_idle);
      bit duplicate;
      int hub_index;
      if (!engine_idle) begin
        error_map_busy = 1;
        return MAP_REFUSED_BUSY;
      end
      duplicate = 0;
      for (int k = 0; k < 4; k++) begin
        if (word[8 * k + 7]) begin
          hub_index = int'(word[8 * k +: 6]);
          for (int j = k + 1; j < 4; j++) begin
            if (word[8 * j + 7] && word[8 * j +: 6] == word[8 * k +: 6]) begin
              duplicate = 1;
            end
          end
          if (table_valid[hub_index] && table_vertex[hub_index] / 4 != index) begin
            duplicate = 1;
          end
        end
      end
      if (duplicate) begin
        error_map_duplicate = 1;
        return MAP_REFUSED_DUPLICATE;
      end
      map_word[index] = word;
      for (int h = 0; h < 64; h++) begin
        if (table_valid[h] && table_vertex[h] / 4 == index) begin
          table_valid[h] = 0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (word[8 * k + 7]) begin
          hub_index = int'(word[8 * k +: 6]);
          table_valid[hub_index] = 1;
          table_vertex[hub_index] = 4 * index + k;
        end
      end
      return MAP_WRITTEN;
    endfunction

    function logic [31:0] map_read(int index, bit engine_idle);
      if (!engine_idle) begin
        error_map_busy = 1;
        return 32'd0;
      end
      return map_word[index];
    endfunction

    // Apply a control register write, where START opens a tile only when idle
    function void register_write(int address, logic [31:0] data, bit engine_idle);
      case (address)
        ADDR_CTRL: begin
          auto_start = data[1];
          if (data[0] && engine_idle) begin
            tile_begin();
          end
        end
        ADDR_TILE_BASE: begin
          pending_base = data[5:0];
        end
        ADDR_ERROR: begin
          if (data[ERROR_MAP_BUSY]) begin
            error_map_busy = 0;
          end
          if (data[ERROR_MAP_DUPLICATE]) begin
            error_map_duplicate = 0;
          end
          if (data[ERROR_INTERRUPTED]) begin
            error_interrupted = 0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Expected value of a register other than STATUS, STALL and the map
    function logic [31:0] register_value(int address);
      case (address)
        ADDR_CTRL: return {30'd0, auto_start, 1'b0};
        ADDR_TILE_BASE: return {26'd0, pending_base};
        ADDR_ERROR: return {29'd0, error_interrupted, error_map_duplicate, error_map_busy};
        ADDR_ACCEPT0: return accept_count[0];
        ADDR_ACCEPT1: return accept_count[1];
        ADDR_DROP0: return drop_count[0];
        ADDR_DROP1: return drop_count[1];
        ADDR_TILES: return tile_count;
        default: return 32'd0;
      endcase
    endfunction

    function logic [31:0] status_value(int state);
      logic [31:0] value;
      value = 32'd0;
      value[state] = 1'b1;
      value[13:8] = active_base;
      return value;
    endfunction

    function bit stall_matches(int input_index, int unsigned seen);
      return seen >= stall_certain[input_index] && seen <= stall_certain[input_index] + stall_uncertain[input_index];
    endfunction
  endclass

endpackage
