// Stuck-at faults for the macro models
package bwe_fault_pkg;

  // One stuck bit, at one word of every instance of a macro kind
  typedef struct {
    bit enable;
    int address;
    int bit_index;
    bit value;
  } stuck_bit_t;

  localparam stuck_bit_t NO_FAULT = '{enable: 1'b0, address: 0, bit_index: 0, value: 1'b0};

  stuck_bit_t bank_fault = NO_FAULT;
  stuck_bit_t map_fault = NO_FAULT;
  stuck_bit_t fifo_fault = NO_FAULT;

  // Force the stuck bit into a word read from the faulty address
  function automatic logic [255:0] read_word(stuck_bit_t fault, int address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (fault.enable && address == fault.address) begin
      result[fault.bit_index] = fault.value;
    end
    return result;
  endfunction

  function automatic void clear_faults();
    bank_fault = NO_FAULT;
    map_fault = NO_FAULT;
    fifo_fault = NO_FAULT;
  endfunction

endpackage
