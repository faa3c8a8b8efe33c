// Register port reset synchroniser
module bwe_reg_reset (
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic reg_rst
);

  logic released;
  logic reg_rst_q;

  // Synchronise the pin
  bwe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(reg_clk),
    .data_in(reg_rst_n),
    .data_out(released)
  );

  // Register the active-high reset
  always_ff @(posedge reg_clk) begin
    reg_rst_q <= !released;
  end

  assign reg_rst = reg_rst_q;

endmodule
