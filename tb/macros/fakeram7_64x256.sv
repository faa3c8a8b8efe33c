// Single-port 64x256 SRAM model
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  int macro;

  // Number the macro as BIST_STATUS does
  initial begin
    macro = bwe_fault_pkg::macro_number($sformatf("%m"));
  end

  // Write a whole word or read into the output register
  // A read passes through the bench's fault for this macro, which is off unless a test sets it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= bwe_fault_pkg::read_word(macro, int'(addr_in), memory[addr_in]);
      end
    end
  end

endmodule
