// Slice command dispatch registers
module bwe_command_channel
  import bwe_pkg::*;
#(
  parameter int S0_DELAY = 3
) (
  input  logic       core_clk,
  input  logic       core_rst,

  // requests, at most one a cycle
  input  logic       clear_issue,
  input  logic       merge_issue,
  input  logic [5:0] merge_word,
  input  logic       drain_issue,
  input  logic [1:0] drain_slice,
  input  logic [2:0] drain_bank,
  input  logic [5:0] drain_word,
  input  logic [9:0] drain_vertex,

  // dispatch register of slice 0
  output logic [1:0] s0_cmd_op,
  output logic [1:0] s0_cmd_slice,
  output logic [2:0] s0_cmd_bank,
  output logic [5:0] s0_cmd_word,
  output logic [9:0] s0_cmd_vertex,

  // dispatch register of slices 1 to 3, through slice 1
  output logic [1:0] chain_cmd_op,
  output logic [1:0] chain_cmd_slice,
  output logic [2:0] chain_cmd_bank,
  output logic [5:0] chain_cmd_word,
  output logic [9:0] chain_cmd_vertex
);

  typedef struct packed {
    logic [1:0] slice;
    logic [2:0] bank;
    logic [5:0] word;
    logic [9:0] vertex;
  } target_t;

  logic [1:0] request_op;
  target_t    request;
  logic [1:0] s0_op;
  logic [1:0] chain_op;
  logic [1:0] s0_op_q [S0_DELAY + 1];
  target_t    s0_target_q [S0_DELAY + 1];
  target_t    s0_target;
  logic [1:0] chain_op_q;
  target_t    chain_target_q;

  // Select the request
  always_comb begin
    request_op = CMD_NONE;
    request = '0;
    if (clear_issue) begin
      request_op = CMD_CLEAR;
    end else if (merge_issue) begin
      request_op = CMD_MERGE;
      request.word = merge_word;
    end else if (drain_issue) begin
      request_op = CMD_DRAIN;
      request.slice = drain_slice;
      request.bank = drain_bank;
      request.word = drain_word;
      request.vertex = drain_vertex;
    end
  end

  // Route drain reads by slice, broadcast clear and merge
  assign s0_op = (request_op == CMD_DRAIN && request.slice != 2'd0) ? CMD_NONE : request_op;
  assign chain_op = (request_op == CMD_DRAIN && request.slice == 2'd0) ? CMD_NONE : request_op;

  // Delay slice 0 so drain words of one group return in distinct cycles
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i <= S0_DELAY; i++) begin
        s0_op_q[i] <= CMD_NONE;
      end
    end else begin
      s0_op_q[0] <= s0_op;
      for (int i = 1; i <= S0_DELAY; i++) begin
        s0_op_q[i] <= s0_op_q[i - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s0_target_q[0] <= request;
    for (int i = 1; i <= S0_DELAY; i++) begin
      s0_target_q[i] <= s0_target_q[i - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chain_op_q <= CMD_NONE;
    end else begin
      chain_op_q <= chain_op;
    end
  end

  always_ff @(posedge core_clk) begin
    chain_target_q <= request;
  end

  assign s0_target = s0_target_q[S0_DELAY];
  assign s0_cmd_op = s0_op_q[S0_DELAY];
  assign s0_cmd_slice = s0_target.slice;
  assign s0_cmd_bank = s0_target.bank;
  assign s0_cmd_word = s0_target.word;
  assign s0_cmd_vertex = s0_target.vertex;

  assign chain_cmd_op = chain_op_q;
  assign chain_cmd_slice = chain_target_q.slice;
  assign chain_cmd_bank = chain_target_q.bank;
  assign chain_cmd_word = chain_target_q.word;
  assign chain_cmd_vertex = chain_target_q.vertex;

endmodule
