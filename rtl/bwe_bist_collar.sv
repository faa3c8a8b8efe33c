// BIST collar for a single-port RAM
module bwe_bist_collar #(
  parameter int ENGINE_ADDR_BITS = 6,
  parameter int ADDR_BITS = 6,
  parameter int DEPTH = 64,
  parameter int WIDTH = 256,
  parameter int ENGINE_DATA_BITS = 256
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
  input  logic                        func_ce,
  input  logic                        func_we,
  input  logic [ADDR_BITS-1:0]        func_addr,
  input  logic [WIDTH-1:0]            func_wd,
  output logic                        ram_ce,
  output logic                        ram_we,
  output logic [ADDR_BITS-1:0]        ram_addr,
  output logic [WIDTH-1:0]            ram_wd,
  input  logic [WIDTH-1:0]            ram_rd,
  output logic                        fail,
  output logic [7:0]                  fail_addr
);

  logic                 bist_ce;
  logic                 check_q;
  logic [WIDTH-1:0]     expected_q;
  logic [ADDR_BITS-1:0] check_addr_q;
  logic                 mismatch;
  logic                 fail_q;
  logic [7:0]           fail_addr_q;

  // Take part only in engine addresses that this macro has
  assign bist_ce = bist_op_valid && (32'(bist_op_addr) < DEPTH);

  // Select the macro inputs
  // Hold the macro disabled while test_mode is 1, so that scan shift and
  // capture neither write it nor change its read data.
  assign ram_ce = (bist_active ? bist_ce : func_ce) && !test_mode;
  assign ram_we = bist_active ? bist_op_write : func_we;
  assign ram_addr = bist_active ? bist_op_addr[ADDR_BITS-1:0] : func_addr;
  assign ram_wd = bist_active ? bist_op_data[WIDTH-1:0] : func_wd;

  // Remember each BIST read
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active && bist_ce && !bist_op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ce && !bist_op_write) begin
      expected_q <= bist_op_data[WIDTH-1:0];
      check_addr_q <= bist_op_addr[ADDR_BITS-1:0];
    end
  end

  // Compare the read word
  assign mismatch = check_q && (ram_rd != expected_q);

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
