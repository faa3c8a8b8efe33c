// Tail drain read scheduler
module bwe_drain_scheduler
  import bwe_pkg::*;
#(
  parameter int S0_DELAY = 3
) (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       flush,
  input  logic       tile_start,
  input  logic       walk_enable,
  input  logic       drain_enable,

  // hub query, answered in the next cycle
  output logic [9:0] hub_query_vertex,
  input  logic       hub_query_hit,

  // output FIFO and merge write order
  input  logic       entry_available,
  input  logic [4:0] merge_write_remaining,

  // drain read command
  output logic       drain_issue,
  output logic [1:0] drain_slice,
  output logic [2:0] drain_bank,
  output logic [5:0] drain_word,
  output logic [9:0] drain_vertex
);

  localparam int GROUPS = TILE_VERTICES / 4;
  localparam logic [7:0] LAST_GROUP = 8'(GROUPS - 1);
  localparam logic [2:0] LAST_BANK = 3'(TAIL_BANKS - 1);

  // Cycles from the issue decision to the word in the top's receive register
  localparam logic [19:0] RETURN_CYCLES = {
    5'(1 + DSP_HOPS_3 + SLICE_READ_LATENCY + RDO_HOPS_3),
    5'(1 + DSP_HOPS_2 + SLICE_READ_LATENCY + RDO_HOPS_2),
    5'(1 + DSP_HOPS_1 + SLICE_READ_LATENCY + RDO_HOPS_1),
    5'(1 + S0_DELAY + DSP_HOPS_0 + SLICE_READ_LATENCY + RDO_HOPS_0)
  };

  // Visit the slices of each group of four vertices in the order 3, 0, 2, 1.
  // With slice 0 commands delayed by S0_DELAY, the four words of a group then
  // reach the single FIFO write port in four different cycles, so a drain at
  // one read a cycle never stalls while the output is accepted.
  localparam logic [7:0] VISIT_ORDER = {2'd1, 2'd2, 2'd0, 2'd3};

  function automatic int cycles_of(input int s);
    cycles_of = int'(RETURN_CYCLES[5 * s +: 5]);
  endfunction

  function automatic int longest();
    longest = 0;
    for (int s = 0; s < 4; s++) begin
      if (cycles_of(s) > longest) begin
        longest = cycles_of(s);
      end
    end
  endfunction

  function automatic int first_return();
    first_return = cycles_of(int'(VISIT_ORDER[1:0]));
    for (int j = 1; j < 4; j++) begin
      if (j + cycles_of(int'(VISIT_ORDER[2 * j +: 2])) < first_return) begin
        first_return = j + cycles_of(int'(VISIT_ORDER[2 * j +: 2]));
      end
    end
  endfunction

  localparam int RESERVE_SPAN = longest();

  // Start the drain only when its whole first group can follow the last
  // merged beat, since starting earlier puts the groups out of phase
  localparam int GROUP_RETURN = first_return();

  logic [7:0]              walk_group_q;
  logic [1:0]              walk_step_q;
  logic [2:0]              walk_bank_q;
  logic [5:0]              walk_word_q;
  logic                    walk_active_q;
  logic [9:0]              walk_vertex;

  logic                    candidate_valid_q;
  logic                    candidate_fresh_q;
  logic                    candidate_hub_q;
  logic [9:0]              candidate_vertex_q;
  logic [2:0]              candidate_bank_q;
  logic [5:0]              candidate_word_q;
  logic                    candidate_hub;
  logic [1:0]              candidate_slice;

  logic [RESERVE_SPAN:1]   write_reserved_q;
  logic [RESERVE_SPAN:1]   write_claim;
  logic                    slot_free;
  logic                    after_merge;
  logic                    issue;
  logic                    consume;
  logic                    load;

  // Walk the tile in groups of four vertices
  assign walk_vertex = {walk_group_q, VISIT_ORDER[2 * walk_step_q +: 2]};
  assign hub_query_vertex = walk_vertex;

  // Judge the candidate against hubs, return slots and FIFO space
  assign candidate_hub = candidate_fresh_q ? hub_query_hit : candidate_hub_q;
  assign candidate_slice = candidate_vertex_q[1:0];

  always_comb begin
    slot_free = 1'b0;
    after_merge = 1'b0;
    write_claim = '0;
    for (int s = 0; s < 4; s++) begin
      if (candidate_slice == 2'(s)) begin
        slot_free = !write_reserved_q[cycles_of(s)];
        after_merge = 5'(cycles_of(s)) > merge_write_remaining && 5'(GROUP_RETURN) > merge_write_remaining;
        write_claim[cycles_of(s) - 1] = 1'b1;
      end
    end
  end

  assign issue = drain_enable && candidate_valid_q && !candidate_hub && slot_free && after_merge && entry_available;
  assign consume = candidate_valid_q && (candidate_hub || issue);
  assign load = walk_enable && walk_active_q && (!candidate_valid_q || consume);

  // Walker
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      walk_active_q <= 1'b0;
    end else if (tile_start) begin
      walk_active_q <= 1'b1;
    end else if (load && walk_step_q == 2'd3 && walk_group_q == LAST_GROUP) begin
      walk_active_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || tile_start) begin
      walk_group_q <= '0;
      walk_step_q <= '0;
      walk_bank_q <= '0;
      walk_word_q <= '0;
    end else if (load) begin
      walk_step_q <= walk_step_q + 1'b1;
      if (walk_step_q == 2'd3) begin
        walk_group_q <= walk_group_q + 1'b1;
        if (walk_bank_q == LAST_BANK) begin
          walk_bank_q <= '0;
          walk_word_q <= walk_word_q + 1'b1;
        end else begin
          walk_bank_q <= walk_bank_q + 1'b1;
        end
      end
    end
  end

  // Candidate stage
  always_ff @(posedge core_clk) begin
    if (core_rst || flush || tile_start) begin
      candidate_valid_q <= 1'b0;
      candidate_fresh_q <= 1'b0;
    end else begin
      candidate_fresh_q <= load;
      if (load) begin
        candidate_valid_q <= 1'b1;
      end else if (consume) begin
        candidate_valid_q <= 1'b0;
      end
    end
  end

  // Keep the hub answer while the candidate waits
  always_ff @(posedge core_clk) begin
    if (load) begin
      candidate_vertex_q <= walk_vertex;
      candidate_bank_q <= walk_bank_q;
      candidate_word_q <= walk_word_q;
    end
    if (candidate_fresh_q) begin
      candidate_hub_q <= hub_query_hit;
    end
  end

  // Reserve the write port cycle of every read
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      write_reserved_q <= '0;
    end else begin
      write_reserved_q <= {1'b0, write_reserved_q[RESERVE_SPAN:2]} | (issue ? write_claim : '0);
    end
  end

  assign drain_issue = issue;
  assign drain_slice = candidate_slice;
  assign drain_bank = candidate_bank_q;
  assign drain_word = candidate_word_q;
  assign drain_vertex = candidate_vertex_q;

endmodule
