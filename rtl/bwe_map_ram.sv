// Hub map RAM with BIST collar
module bwe_map_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic [63:0] bist_op_data,
  output logic        fail,
  output logic [7:0]  fail_addr
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wd;
  logic [31:0] ram_rd;

  // Collar
  bwe_bist_collar #(
    .ENGINE_ADDR_BITS(8),
    .ADDR_BITS(8),
    .DEPTH(256),
    .WIDTH(32),
    .ENGINE_DATA_BITS(64)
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
    .func_wd(wdata),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wd(ram_wd),
    .ram_rd(ram_rd),
    .fail(fail),
    .fail_addr(fail_addr)
  );

  // Macro
  fakeram7_256x32 u_ram (
    .rd_out(ram_rd),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wd),
    .clk(clk),
    .ce_in(ram_ce)
  );

  assign rdata = ram_rd;

endmodule
