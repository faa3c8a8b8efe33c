// Edge inputs to the dispatch register
module bwe_edge_path
  import bwe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [159:0] s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tlast,
  output logic         s0_axis_tready,
  input  logic [159:0] s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tlast,
  output logic         s1_axis_tready,
  input  logic [5:0]   active_base,
  input  logic         accum,
  input  logic         tile_start,
  input  logic         flush,
  output logic [1:0]   last_taken,
  output logic [1:0]   last_issued,
  output logic         edges_quiet,
  output logic [1:0]   accept_inc,
  output logic [1:0]   drop_inc,
  output logic [1:0]   stall_inc,
  output logic [1:0]   lookup_valid,
  output logic [15:0]  lookup_addr,
  input  logic [63:0]  lookup_data,
  output logic [1:0]   dsp_valid,
  output logic [1:0]   dsp_hub,
  output logic [3:0]   dsp_slice,
  output logic [5:0]   dsp_bank,
  output logic [11:0]  dsp_word,
  output logic [255:0] dsp_lanes,
  output logic [15:0]  dsp_mask,
  input  logic         fifo_bist_start,
  input  logic         fifo_bist_active,
  input  logic         fifo_bist_op_valid,
  input  logic         fifo_bist_op_write,
  input  logic [7:0]   fifo_bist_op_addr,
  input  logic [63:0]  fifo_bist_op_data,
  output logic [5:0]   fifo_bist_fail,
  output logic [47:0]  fifo_bist_fail_addr
);

  // Eight entries keep the modelled rate near 2.000 beats a cycle, where four give 1.986
  localparam int WINDOW_ENTRIES = 8;
  localparam int INDEX_BITS = $clog2(4 * TAIL_BANKS);

  logic [1:0][159:0]                          axis_tdata;
  logic [1:0]                                 axis_tvalid;
  logic [1:0]                                 axis_tlast;
  logic [1:0]                                 axis_tready;
  logic [1:0]                                 space_available;
  logic [1:0]                                 beat_valid;
  logic [1:0][127:0]                          beat_lanes;
  logic [1:0][15:0]                           beat_dest;
  logic [1:0][7:0]                            beat_mask;
  logic [1:0]                                 beat_last;
  logic [1:0]                                 beat_staged;
  logic [1:0]                                 beat_token;
  logic [1:0][6:0]                            write_address;
  logic [1:0]                                 edge_valid;
  logic [1:0][6:0]                            edge_address;
  logic [1:0][7:0]                            edge_mask;
  logic [1:0][1:0]                            edge_slice;
  logic [1:0][2:0]                            edge_bank;
  logic [1:0][5:0]                            edge_word;
  logic [1:0]                                 edge_hub;
  logic [1:0][5:0]                            edge_hub_index;
  logic [1:0]                                 edge_last;
  logic [1:0]                                 head_valid;
  logic [1:0][6:0]                            head_address;
  logic [1:0][7:0]                            head_mask;
  logic [1:0][1:0]                            head_slice;
  logic [1:0][2:0]                            head_bank;
  logic [1:0][5:0]                            head_word;
  logic [1:0]                                 head_hub;
  logic [1:0][5:0]                            head_hub_index;
  logic [1:0]                                 head_last;
  logic [1:0]                                 head_pop;
  logic [1:0]                                 lanes_read;
  logic [1:0][6:0]                            lanes_read_address;
  logic [1:0][127:0]                          lanes_read_data;
  logic [1:0]                                 oldest_valid;
  logic [1:0][6:0]                            oldest_address;
  logic [1:0]                                 fifo_empty;
  logic [1:0][WINDOW_ENTRIES-1:0]             issue_through;
  logic [1:0][WINDOW_ENTRIES-1:0]             entry_valid;
  logic [1:0][WINDOW_ENTRIES-1:0]             entry_hub;
  logic [1:0][WINDOW_ENTRIES-1:0]             entry_last;
  logic [1:0][WINDOW_ENTRIES-1:0]             entry_token;
  logic [1:0][WINDOW_ENTRIES-1:0]             entry_tail;
  logic [1:0][WINDOW_ENTRIES-1:0][INDEX_BITS-1:0] entry_index;
  logic [1:0][WINDOW_ENTRIES-1:0][5:0]        entry_word;
  logic [1:0][WINDOW_ENTRIES-1:0][7:0]        entry_mask;
  logic [1:0][WINDOW_ENTRIES-1:0][6:0]        entry_address;
  logic                                       upstream_empty;

  // Edge input ports
  assign axis_tdata[0] = s0_axis_tdata;
  assign axis_tvalid[0] = s0_axis_tvalid;
  assign axis_tlast[0] = s0_axis_tlast;
  assign s0_axis_tready = axis_tready[0];
  assign axis_tdata[1] = s1_axis_tdata;
  assign axis_tvalid[1] = s1_axis_tvalid;
  assign axis_tlast[1] = s1_axis_tlast;
  assign s1_axis_tready = axis_tready[1];

  for (genvar n = 0; n < 2; n++) begin : g_input

    // Input register
    bwe_input_stage u_input_stage (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .flush(flush),
      .axis_tdata(axis_tdata[n]),
      .axis_tvalid(axis_tvalid[n]),
      .axis_tlast(axis_tlast[n]),
      .axis_tready(axis_tready[n]),
      .active_base(active_base),
      .accum(accum),
      .tile_start(tile_start),
      .space_available(space_available[n]),
      .beat_valid(beat_valid[n]),
      .beat_lanes(beat_lanes[n]),
      .beat_dest(beat_dest[n]),
      .beat_mask(beat_mask[n]),
      .beat_last(beat_last[n]),
      .beat_staged(beat_staged[n]),
      .beat_token(beat_token[n]),
      .last_taken(last_taken[n]),
      .accept_inc(accept_inc[n]),
      .drop_inc(drop_inc[n]),
      .stall_inc(stall_inc[n])
    );

    // Degree classifier
    bwe_classifier u_classifier (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .flush(flush),
      .beat_valid(beat_valid[n]),
      .beat_staged(beat_staged[n]),
      .beat_token(beat_token[n]),
      .beat_dest(beat_dest[n]),
      .beat_mask(beat_mask[n]),
      .beat_last(beat_last[n]),
      .beat_address(write_address[n]),
      .lookup_valid(lookup_valid[n]),
      .lookup_addr(lookup_addr[8 * n +: 8]),
      .lookup_data(lookup_data[32 * n +: 32]),
      .edge_valid(edge_valid[n]),
      .edge_address(edge_address[n]),
      .edge_mask(edge_mask[n]),
      .edge_slice(edge_slice[n]),
      .edge_bank(edge_bank[n]),
      .edge_word(edge_word[n]),
      .edge_hub(edge_hub[n]),
      .edge_hub_index(edge_hub_index[n]),
      .edge_last(edge_last[n])
    );

    // Staging FIFO
    bwe_staging_fifo u_staging_fifo (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .test_mode(test_mode),
      .flush(flush),
      .lanes_write(beat_valid[n]),
      .lanes_write_data(beat_lanes[n]),
      .stage_push(beat_staged[n]),
      .write_address(write_address[n]),
      .edge_valid(edge_valid[n]),
      .edge_address(edge_address[n]),
      .edge_mask(edge_mask[n]),
      .edge_slice(edge_slice[n]),
      .edge_bank(edge_bank[n]),
      .edge_word(edge_word[n]),
      .edge_hub(edge_hub[n]),
      .edge_hub_index(edge_hub_index[n]),
      .edge_last(edge_last[n]),
      .head_valid(head_valid[n]),
      .head_address(head_address[n]),
      .head_mask(head_mask[n]),
      .head_slice(head_slice[n]),
      .head_bank(head_bank[n]),
      .head_word(head_word[n]),
      .head_hub(head_hub[n]),
      .head_hub_index(head_hub_index[n]),
      .head_last(head_last[n]),
      .head_pop(head_pop[n]),
      .lanes_read(lanes_read[n]),
      .lanes_read_address(lanes_read_address[n]),
      .lanes_read_data(lanes_read_data[n]),
      .oldest_valid(oldest_valid[n]),
      .oldest_address(oldest_address[n]),
      .space_available(space_available[n]),
      .empty(fifo_empty[n]),
      .bist_start(fifo_bist_start),
      .bist_active(fifo_bist_active),
      .bist_op_valid(fifo_bist_op_valid),
      .bist_op_write(fifo_bist_op_write),
      .bist_op_addr(fifo_bist_op_addr),
      .bist_op_data(fifo_bist_op_data),
      .bist_fail(fifo_bist_fail[3 * n +: 3]),
      .bist_fail_addr(fifo_bist_fail_addr[24 * n +: 24])
    );

    // Issue window
    bwe_issue_window #(
      .ENTRIES(WINDOW_ENTRIES)
    ) u_issue_window (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .flush(flush),
      .head_valid(head_valid[n]),
      .head_address(head_address[n]),
      .head_mask(head_mask[n]),
      .head_slice(head_slice[n]),
      .head_bank(head_bank[n]),
      .head_word(head_word[n]),
      .head_hub(head_hub[n]),
      .head_hub_index(head_hub_index[n]),
      .head_last(head_last[n]),
      .head_pop(head_pop[n]),
      .issue_through(issue_through[n]),
      .entry_valid(entry_valid[n]),
      .entry_hub(entry_hub[n]),
      .entry_last(entry_last[n]),
      .entry_token(entry_token[n]),
      .entry_tail(entry_tail[n]),
      .entry_index(entry_index[n]),
      .entry_word(entry_word[n]),
      .entry_mask(entry_mask[n]),
      .entry_address(entry_address[n]),
      .oldest_valid(oldest_valid[n]),
      .oldest_address(oldest_address[n])
    );

  end

  // Nothing left before the windows
  assign upstream_empty = !(|beat_valid) && (&fifo_empty);

  // Dispatcher
  bwe_dispatcher #(
    .ENTRIES(WINDOW_ENTRIES)
  ) u_dispatcher (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .flush(flush),
    .entry_valid(entry_valid),
    .entry_hub(entry_hub),
    .entry_last(entry_last),
    .entry_token(entry_token),
    .entry_tail(entry_tail),
    .entry_index(entry_index),
    .entry_word(entry_word),
    .entry_mask(entry_mask),
    .entry_address(entry_address),
    .issue_through(issue_through),
    .lanes_read(lanes_read),
    .lanes_read_address(lanes_read_address),
    .lanes_read_data(lanes_read_data),
    .upstream_empty(upstream_empty),
    .last_issued(last_issued),
    .edges_quiet(edges_quiet),
    .dsp_valid(dsp_valid),
    .dsp_hub(dsp_hub),
    .dsp_slice(dsp_slice),
    .dsp_bank(dsp_bank),
    .dsp_word(dsp_word),
    .dsp_lanes(dsp_lanes),
    .dsp_mask(dsp_mask)
  );

endmodule
