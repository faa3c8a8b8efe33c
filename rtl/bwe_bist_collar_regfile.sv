// BIST collar for a two-port register file
module bwe_bist_collar_regfile #(
  parameter int ENGINE_ADDR_BITS = 8,
  parameter int ADDR_BITS = 7,
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int ENGINE_DATA_BITS = 64
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        bist_start,
  input  logic                        bist_active,
  input  logic                        bist_op_valid,
  input  logic                        bist_op_write,
  input  logic [ENGINE_ADDR_BITS-1:0] bist_op_addr,
  input  logic [ENGINE_DATA_BITS-1:0] bist_op_data,
  input  logic                        func_wen,
  input  logic [ADDR_BITS-1:0]        func_waddr,
  input  logic [WIDTH-1:0]            func_wdata,
  input  logic [WIDTH-1:0]            func_wmask,
  input  logic                        func_ren,
  input  logic [ADDR_BITS-1:0]        func_raddr,
  output logic                        ram_wen,
  output logic [ADDR_BITS-1:0]        ram_waddr,
  output logic [WIDTH-1:0]            ram_wdata,
  output logic [WIDTH-1:0]            ram_wmask,
  output logic                        ram_ren,
  output logic [ADDR_BITS-1:0]        ram_raddr,
  input  logic [WIDTH-1:0]            ram_rdata,
  output logic                        fail,
  output logic [7:0]                  fail_addr
);

  logic                 bist_select;
  logic                 check_q;
  logic [WIDTH-1:0]     expected_q;
  logic [ADDR_BITS-1:0] check_addr_q;
  logic                 mismatch;
  logic                 fail_q;
  logic [7:0]           fail_addr_q;

  // Take part only in engine addresses that this macro has
  assign bist_select = bist_op_valid && (32'(bist_op_addr) < DEPTH);

  // Select the write port
  // Hold both ports disabled while test_mode is 1, so that scan shift and
  // capture neither write the macro nor change its read data.
  assign ram_wen = (bist_active ? (bist_select && bist_op_write) : func_wen) && !test_mode;
  assign ram_waddr = bist_active ? bist_op_addr[ADDR_BITS-1:0] : func_waddr;
  assign ram_wdata = bist_active ? bist_op_data[WIDTH-1:0] : func_wdata;
  assign ram_wmask = bist_active ? {WIDTH{1'b1}} : func_wmask;

  // Select the read port
  assign ram_ren = (bist_active ? (bist_select && !bist_op_write) : func_ren) && !test_mode;
  assign ram_raddr = bist_active ? bist_op_addr[ADDR_BITS-1:0] : func_raddr;

  // Remember each BIST read
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active && bist_select && !bist_op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_select && !bist_op_write) begin
      expected_q <= bist_op_data[WIDTH-1:0];
      check_addr_q <= bist_op_addr[ADDR_BITS-1:0];
    end
  end

  // Compare the read word
  assign mismatch = check_q && (ram_rdata != expected_q);

  // Keep the first failure until the next start
  // These flops have no reset, because a core reset must leave the last
  // session's result readable.
  always_ff @(posedge clk) begin
    if (bist_start) begin
      fail_q <= 1'b0;
      fail_addr_q <= 8'd0;
    end else if (mismatch && !fail_q) begin
      fail_q <= 1'b1;
      fail_addr_q <= 8'(check_addr_q);
    end
  end

  assign fail = fail_q;
  assign fail_addr = fail_addr_q;

endmodule
