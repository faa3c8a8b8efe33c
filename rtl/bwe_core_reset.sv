// Core reset synchroniser and pipeline
module bwe_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_rst,
  output logic slice_rst_n
);

  logic released;
  logic release_q;
  logic core_rst_q;
  logic slice_rst_n_q;

  // Synchronise the pin
  bwe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(core_clk),
    .data_in(core_rst_n),
    .data_out(released)
  );

  // Pipeline the reset toward its loads
  always_ff @(posedge core_clk) begin
    release_q <= released;
    core_rst_q <= !release_q;
    slice_rst_n_q <= release_q;
  end

  assign core_rst = core_rst_q;
  assign slice_rst_n = slice_rst_n_q;

endmodule
