// Fault-free macro read path for Icarus
package bwe_fault_pkg;

  // Keep the main bench's function names, without its fault table, whose
  // unpacked struct Icarus rejects
  function automatic int macro_number(string path);
    return -1;
  endfunction

  // Pass the word through unchanged
  function automatic logic [255:0] read_word(int macro, int address, logic [255:0] word);
    return word;
  endfunction

endpackage
