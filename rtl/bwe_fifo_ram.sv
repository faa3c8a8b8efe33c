// Staging FIFO register file with BIST collar
module bwe_fifo_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic [63:0] bist_op_data,
  output logic        fail,
  output logic [7:0]  fail_addr
);

  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;

  // Collar
  bwe_bist_collar_regfile #(
    .ENGINE_ADDR_BITS(8),
    .ADDR_BITS(7),
    .DEPTH(128),
    .WIDTH(64),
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
    .func_wen(wen),
    .func_waddr(waddr),
    .func_wdata(wdata),
    .func_wmask(wmask),
    .func_ren(ren),
    .func_raddr(raddr),
    .ram_wen(ram_wen),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .ram_wmask(ram_wmask),
    .ram_ren(ram_ren),
    .ram_raddr(ram_raddr),
    .ram_rdata(ram_rdata),
    .fail(fail),
    .fail_addr(fail_addr)
  );

  // Macro
  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .ren_in(ram_ren),
    .raddr_in(ram_raddr),
    .rdata_out(ram_rdata),
    .wclk(clk),
    .wen_in(ram_wen),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in(ram_wmask)
  );

  assign rdata = ram_rdata;

endmodule
