// Memory faults for the macro models
package bwe_fault_pkg;

  localparam int MACROS = 24;
  localparam int FIRST_MAP = 16;
  localparam int FIRST_FIFO = 18;

  typedef enum {FAULT_NONE, FAULT_STUCK, FAULT_PATTERN} fault_kind_t;

  // One faulty word of one macro
  // A stuck bit always reads as value. A pattern-sensitive bit reads inverted
  // while the whole word holds pattern, and correctly otherwise.
  typedef struct {
    fault_kind_t kind;
    int address;
    int bit_index;
    bit value;
    logic [255:0] pattern;
  } fault_t;

  localparam fault_t NO_FAULT = '{kind: FAULT_NONE, address: 0, bit_index: 0, value: 1'b0, pattern: 256'd0};

  // Faults by macro number, as BIST_STATUS numbers the macros
  fault_t faults [MACROS];

  // Give the digit that follows a name in an instance path, or -1
  // A netlist writer may escape the bracket before the digit.
  function automatic int digit_after(string path, string name);
    int position;
    int digit;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        position = i + name.len();
        while (position + 1 < path.len() && (path.getc(position) == "[" || path.getc(position) == "\\")) begin
          position++;
        end
        digit = int'(path.getc(position)) - int'("0");
        if (digit >= 0 && digit <= 9) begin
          return digit;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Number a macro from its instance path
  // The path names the slice and bank, the map copy, or the input and FIFO
  // file, whether the hierarchy is kept or flattened into escaped names.
  function automatic int macro_number(string path);
    int slice;
    int copy;
    int input_index;
    slice = digit_after(path, "u_slice");
    if (slice >= 0) begin
      return 4 * slice + digit_after(path, "g_bank");
    end
    copy = digit_after(path, "g_copy");
    if (copy >= 0) begin
      return FIRST_MAP + copy;
    end
    input_index = digit_after(path, "g_input");
    if (input_index >= 0) begin
      if (contains(path, "u_lanes_low")) begin
        return FIRST_FIFO + 3 * input_index;
      end
      if (contains(path, "u_lanes_high")) begin
        return FIRST_FIFO + 3 * input_index + 1;
      end
      if (contains(path, "u_meta")) begin
        return FIRST_FIFO + 3 * input_index + 2;
      end
    end
    return -1;
  endfunction

  // Apply a macro's fault to a word read from it
  function automatic logic [255:0] read_word(int macro, int address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (macro < 0 || macro >= MACROS || address != faults[macro].address) begin
      return result;
    end
    if (faults[macro].kind == FAULT_STUCK) begin
      result[faults[macro].bit_index] = faults[macro].value;
    end else if (faults[macro].kind == FAULT_PATTERN && word == faults[macro].pattern) begin
      result[faults[macro].bit_index] = !word[faults[macro].bit_index];
    end
    return result;
  endfunction

  function automatic void clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      faults[m] = NO_FAULT;
    end
  endfunction

endpackage
