// Simulation model of fakeregfile_128x64
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  int macro;

  // Number the macro as BIST_STATUS does
  initial begin
    macro = bwe_fault_pkg::macro_number($sformatf("%m"));
  end

  // Write the bits that the mask enables
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read in one cycle, old data on a write to the same word
  // A read passes through the bench's fault for this macro, which is off unless a test sets it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(bwe_fault_pkg::read_word(macro, int'(raddr_in), 256'(memory[raddr_in])));
    end
  end

endmodule
