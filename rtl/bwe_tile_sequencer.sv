// Tile sequencer
module bwe_tile_sequencer
  import bwe_pkg::*;
#(
  parameter int S0_DELAY = 3
) (
  input  logic       core_clk,
  input  logic       core_rst,

  // control registers and BIST
  input  logic       start_request,
  input  logic       auto_start,
  input  logic [5:0] pending_base,
  output logic [5:0] active_base,
  output logic [5:0] sequencer_state,
  output logic       map_clear_start,
  input  logic       map_clear_done,
  input  logic       bist_active,
  output logic       tile_inc,

  // edge path
  output logic       tile_start,
  output logic       accum,
  output logic       edge_flush,
  input  logic [1:0] last_issued,
  input  logic       edges_quiet,

  // merge, drain and output
  output logic       unit_flush,
  output logic       clear_issue,
  output logic       merge_enable,
  output logic       walk_enable,
  output logic       drain_enable,
  input  logic       merge_done,
  input  logic       tile_end
);

  // One-hot codes in the bit order of the STATUS register
  typedef enum logic [5:0] {
    IDLE  = 6'b000001,
    ACCUM = 6'b000010,
    MERGE = 6'b000100,
    DRAIN = 6'b001000,
    CLEAR = 6'b010000,
    BIST  = 6'b100000
  } state_t;

  // Reset reaches the slices through two more registers than the top, so the
  // clear leaves a few cycles into CLEAR. CLEAR_WAIT counts from the slice 0
  // command, which leaves S0_DELAY cycles after the others.
  localparam int CLEAR_ISSUE = 4;
  localparam int CLEAR_CYCLES = CLEAR_ISSUE + 1 + S0_DELAY + CLEAR_WAIT;

  state_t     state_q;
  state_t     state_next;
  logic       begin_tile;
  logic [6:0] clear_count_q;
  logic [1:0] last_seen_q;
  logic       tile_start_q;
  logic [5:0] active_base_q;

  // Next state
  always_comb begin
    state_next = state_q;
    begin_tile = 1'b0;
    if (bist_active) begin
      state_next = BIST;
    end else begin
      case (state_q)
        CLEAR: begin
          if (clear_count_q == 7'(CLEAR_CYCLES) && map_clear_done) begin
            state_next = IDLE;
          end
        end
        IDLE: begin
          if (start_request) begin
            state_next = ACCUM;
            begin_tile = 1'b1;
          end
        end
        ACCUM: begin
          if (last_seen_q == 2'b11 && edges_quiet) begin
            state_next = MERGE;
          end
        end
        MERGE: begin
          if (merge_done) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (tile_end && auto_start) begin
            state_next = ACCUM;
            begin_tile = 1'b1;
          end else if (tile_end) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = CLEAR;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_q <= CLEAR;
    end else begin
      state_q <= state_next;
    end
  end

  // Clear the banks and the hub map once, then wait for both
  always_ff @(posedge core_clk) begin
    if (core_rst || state_q != CLEAR) begin
      clear_count_q <= '0;
    end else if (clear_count_q != 7'(CLEAR_CYCLES)) begin
      clear_count_q <= clear_count_q + 1'b1;
    end
  end

  assign clear_issue = state_q == CLEAR && clear_count_q == 7'(CLEAR_ISSUE);
  assign map_clear_start = clear_issue;

  // Latch the base and reopen the inputs at the tile start
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tile_start_q <= 1'b0;
      active_base_q <= '0;
    end else begin
      tile_start_q <= begin_tile;
      if (begin_tile) begin
        active_base_q <= pending_base;
      end
    end
  end

  // Note each input's last token
  always_ff @(posedge core_clk) begin
    if (core_rst || begin_tile) begin
      last_seen_q <= '0;
    end else if (state_q == ACCUM) begin
      last_seen_q <= last_seen_q | last_issued;
    end
  end

  assign sequencer_state = state_q;
  assign active_base = active_base_q;
  assign tile_start = tile_start_q;
  assign tile_inc = tile_end && (state_q == DRAIN);
  assign accum = state_q == ACCUM;
  assign edge_flush = state_q == CLEAR;
  assign unit_flush = state_q == CLEAR || state_q == BIST;
  assign merge_enable = state_q == MERGE;
  assign walk_enable = state_q == MERGE || state_q == DRAIN;
  assign drain_enable = state_q == DRAIN;

endmodule
