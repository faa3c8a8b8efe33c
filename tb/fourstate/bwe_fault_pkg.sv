// Fault-free macro read path for Icarus
package bwe_fault_pkg;

  // Keep the main bench's names in a packed struct, since Icarus rejects the unpacked one
  typedef struct packed {
    bit enable;
    int address;
    int bit_index;
    bit value;
  } stuck_bit_t;

  localparam stuck_bit_t NO_FAULT = '0;

  stuck_bit_t bank_fault = NO_FAULT;
  stuck_bit_t map_fault = NO_FAULT;
  stuck_bit_t fifo_fault = NO_FAULT;

  // Pass the word through unchanged while no fault is enabled
  function automatic logic [255:0] read_word(stuck_bit_t fault, int address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (fault.enable && address == fault.address) begin
      result[fault.bit_index] = fault.value;
    end
    return result;
  endfunction

endpackage
