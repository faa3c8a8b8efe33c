// Simulation model of fakeram7_256x32
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  int macro;

  // Number the macro as BIST_STATUS does
  initial begin
    macro = bwe_fault_pkg::macro_number($sformatf("%m"));
  end

  // Write the whole word or read it in one cycle
  // A read passes through the bench's fault for this macro, which is off unless a test sets it.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= 32'(bwe_fault_pkg::read_word(macro, int'(addr_in), 256'(memory[addr_in])));
    end
  end

endmodule
