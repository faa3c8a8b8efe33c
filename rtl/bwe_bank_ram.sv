// Bank SRAM with BIST collar
module bwe_bank_ram (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // functional port, driven from registers
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  // BIST
  input  logic bist_start,
  input  logic bist_active,
  input  logic bist_op_valid,
  input  logic bist_op_write,
  input  logic [5:0] bist_op_addr,
  input  logic [255:0] bist_op_data,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_wd;

  bwe_bist_collar #(
    .ENGINE_ADDR_BITS(6),
    .ADDR_BITS(6),
    .DEPTH(64),
    .WIDTH(256),
    .ENGINE_DATA_BITS(256)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .func_ce(ce),
    .func_we(we),
    .func_addr(addr),
    .func_wd(write_data),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wd(ram_wd),
    .ram_rd(read_data),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wd),
    .rd_out(read_data)
  );

endmodule
