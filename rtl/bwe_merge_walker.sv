// Hub table walk and merge read issue
module bwe_merge_walker
  import bwe_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       flush,
  input  logic       tile_start,
  input  logic       merge_enable,

  // hub table, answered in the next cycle
  output logic [5:0] table_index,
  input  logic       table_valid,
  input  logic [9:0] table_vertex,

  // output FIFO space
  input  logic       entry_available,

  // merge read command
  output logic       merge_issue,
  output logic [5:0] merge_word,
  output logic [9:0] merge_vertex,
  output logic       merge_done
);

  localparam int LANES = 8;
  localparam logic [5:0] LAST_INDEX = 6'(HUB_COUNT - 1);

  logic       lookup_active_q;
  logic       lookup_pending_q;
  logic [5:0] index_q;
  logic [5:0] pending_index_q;
  logic       lookup;
  logic       found;

  logic [1:0] held_count_q;
  logic [5:0] held_index_q [2];
  logic [9:0] held_vertex_q [2];
  logic       pop;

  logic [3:0] since_issue_q;
  logic       spacing_done;

  // Look up one entry a cycle while the two holding places can take the answers
  assign lookup = lookup_active_q && (held_count_q + {1'b0, lookup_pending_q}) < 2'd2;
  assign found = lookup_pending_q && table_valid && ({1'b0, table_vertex} < 11'(TILE_VERTICES));
  assign table_index = index_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      lookup_active_q <= 1'b0;
      lookup_pending_q <= 1'b0;
      index_q <= '0;
    end else if (tile_start) begin
      lookup_active_q <= 1'b1;
      lookup_pending_q <= 1'b0;
      index_q <= '0;
    end else begin
      lookup_pending_q <= lookup;
      if (lookup) begin
        index_q <= index_q + 1'b1;
        if (index_q == LAST_INDEX) begin
          lookup_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pending_index_q <= index_q;
  end

  // Hold valid hubs in index order
  assign pop = merge_issue;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush || tile_start) begin
      held_count_q <= '0;
    end else begin
      held_count_q <= held_count_q + {1'b0, found} - {1'b0, pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      held_index_q[0] <= held_index_q[1];
      held_vertex_q[0] <= held_vertex_q[1];
    end
    if (found) begin
      if (held_count_q == 2'd0 || (held_count_q == 2'd1 && pop)) begin
        held_index_q[0] <= pending_index_q;
        held_vertex_q[0] <= table_vertex;
      end else begin
        held_index_q[1] <= pending_index_q;
        held_vertex_q[1] <= table_vertex;
      end
    end
  end

  // Space merge reads by the eight lanes each one returns
  assign spacing_done = since_issue_q >= 4'(LANES);
  assign merge_issue = merge_enable && held_count_q != 2'd0 && spacing_done && entry_available;
  assign merge_word = held_index_q[0];
  assign merge_vertex = held_vertex_q[0];

  always_ff @(posedge core_clk) begin
    if (core_rst || flush || tile_start) begin
      since_issue_q <= 4'(LANES);
    end else if (merge_issue) begin
      since_issue_q <= 4'd1;
    end else if (!spacing_done) begin
      since_issue_q <= since_issue_q + 1'b1;
    end
  end

  assign merge_done = !lookup_active_q && !lookup_pending_q && held_count_q == 2'd0;

endmodule
