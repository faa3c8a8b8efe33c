// Indigirka-BWE gradient scatter-accumulate engine
module indigirka_bwe
  import bwe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // edge inputs
  input  logic [159:0]           s0_axis_tdata,
  input  logic                   s0_axis_tvalid,
  output logic                   s0_axis_tready,
  input  logic                   s0_axis_tlast,
  input  logic [159:0]           s1_axis_tdata,
  input  logic                   s1_axis_tvalid,
  output logic                   s1_axis_tready,
  input  logic                   s1_axis_tlast,

  // output stream
  output logic [255:0]           m_axis_tdata,
  output logic [16:0]            m_axis_tuser,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // register port
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [9:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  // test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Slice 0 commands leave this many cycles after the others
  localparam int S0_DELAY = 3;

  // Give the output FIFO one entry for each cycle of the round trip to slice 3
  localparam int OUTPUT_DEPTH = 1 + DSP_HOPS_3 + SLICE_READ_LATENCY + RDO_HOPS_3;

  // Control plane
  logic                        core_rst;
  logic                        slice_rst_n;
  logic                        test_mode;
  logic                        start_request;
  logic                        auto_start;
  logic [5:0]                  pending_base;
  logic [5:0]                  active_base;
  logic [5:0]                  sequencer_state;
  logic                        map_clear_start;
  logic                        map_clear_done;
  logic                        bist_active;
  logic                        bist_slice_start;
  logic [3:0]                  slice_bist_done;
  logic [4*SLICE_MACROS-1:0]   slice_bist_fail;
  logic [4*6*SLICE_MACROS-1:0] slice_bist_fail_addr;
  logic                        fifo_bist_start;
  logic                        fifo_bist_active;
  logic                        fifo_bist_op_valid;
  logic                        fifo_bist_op_write;
  logic [7:0]                  fifo_bist_op_addr;
  logic [63:0]                 fifo_bist_op_data;
  logic [5:0]                  fifo_bist_fail;
  logic [47:0]                 fifo_bist_fail_addr;
  logic [1:0]                  accept_inc;
  logic [1:0]                  drop_inc;
  logic [1:0]                  stall_inc;
  logic                        tile_inc;
  logic [1:0]                  lookup_valid;
  logic [15:0]                 lookup_addr;
  logic [63:0]                 lookup_data;
  logic [5:0]                  table_index;
  logic                        table_valid;
  logic [9:0]                  table_vertex;
  logic [9:0]                  hub_query_vertex;
  logic                        hub_query_hit;

  // Tile sequencing
  logic                        tile_start;
  logic                        accum;
  logic                        edge_flush;
  logic [1:0]                  last_issued;
  logic                        edges_quiet;
  logic                        unit_flush;
  logic                        clear_issue;
  logic                        merge_enable;
  logic                        walk_enable;
  logic                        drain_enable;
  logic                        merge_done;
  logic                        tile_end;

  // Merge and drain
  logic                        entry_available;
  logic                        merge_issue;
  logic [5:0]                  merge_word;
  logic [9:0]                  merge_vertex;
  logic [4:0]                  merge_write_remaining;
  logic                        drain_issue;
  logic [1:0]                  drain_slice;
  logic [2:0]                  drain_bank;
  logic [5:0]                  drain_word;
  logic [9:0]                  drain_vertex;
  logic                        beat_write;
  logic [255:0]                beat_data;
  logic [9:0]                  beat_vertex;

  // Dispatch register
  logic [1:0]                  dsp_valid;
  logic [1:0]                  dsp_hub;
  logic [3:0]                  dsp_slice;
  logic [5:0]                  dsp_bank;
  logic [11:0]                 dsp_word;
  logic [255:0]                dsp_lanes;
  logic [15:0]                 dsp_mask;
  logic [1:0]                  s0_cmd_op;
  logic [1:0]                  s0_cmd_slice;
  logic [2:0]                  s0_cmd_bank;
  logic [5:0]                  s0_cmd_word;
  logic [9:0]                  s0_cmd_vertex;
  logic [1:0]                  chain_cmd_op;
  logic [1:0]                  chain_cmd_slice;
  logic [2:0]                  chain_cmd_bank;
  logic [5:0]                  chain_cmd_word;
  logic [9:0]                  chain_cmd_vertex;

  // Slice interconnect, named by the slice that drives the readout or takes the dispatch
  logic [3:0]                  slice_reset_n_q;
  logic [1:0]                  s2_dsp_valid;
  logic [1:0]                  s2_dsp_hub;
  logic [3:0]                  s2_dsp_slice;
  logic [5:0]                  s2_dsp_bank;
  logic [11:0]                 s2_dsp_word;
  logic [255:0]                s2_dsp_lanes;
  logic [15:0]                 s2_dsp_mask;
  logic [1:0]                  s2_dsp_cmd_op;
  logic [1:0]                  s2_dsp_cmd_slice;
  logic [2:0]                  s2_dsp_cmd_bank;
  logic [5:0]                  s2_dsp_cmd_word;
  logic [9:0]                  s2_dsp_cmd_vertex;
  logic [1:0]                  s3_dsp_valid;
  logic [1:0]                  s3_dsp_hub;
  logic [3:0]                  s3_dsp_slice;
  logic [5:0]                  s3_dsp_bank;
  logic [11:0]                 s3_dsp_word;
  logic [255:0]                s3_dsp_lanes;
  logic [15:0]                 s3_dsp_mask;
  logic [1:0]                  s3_dsp_cmd_op;
  logic [1:0]                  s3_dsp_cmd_slice;
  logic [2:0]                  s3_dsp_cmd_bank;
  logic [5:0]                  s3_dsp_cmd_word;
  logic [9:0]                  s3_dsp_cmd_vertex;
  logic                        s0_rdo_valid;
  logic [255:0]                s0_rdo_data;
  logic [9:0]                  s0_rdo_vertex;
  logic [3:0]                  s0_rdo_merge_valid;
  logic [127:0]                s0_rdo_merge;
  logic                        s1_rdo_valid;
  logic [255:0]                s1_rdo_data;
  logic [9:0]                  s1_rdo_vertex;
  logic [3:0]                  s1_rdo_merge_valid;
  logic [127:0]                s1_rdo_merge;
  logic                        s2_rdo_valid;
  logic [255:0]                s2_rdo_data;
  logic [9:0]                  s2_rdo_vertex;
  logic [3:0]                  s2_rdo_merge_valid;
  logic [127:0]                s2_rdo_merge;
  logic                        s3_rdo_valid;
  logic [255:0]                s3_rdo_data;
  logic [9:0]                  s3_rdo_vertex;
  logic [3:0]                  s3_rdo_merge_valid;
  logic [127:0]                s3_rdo_merge;

  bwe_control u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .slice_rst_n(slice_rst_n),
    .test_mode(test_mode),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .start_request(start_request),
    .auto_start(auto_start),
    .pending_base(pending_base),
    .active_base(active_base),
    .sequencer_state(sequencer_state),
    .map_clear_start(map_clear_start),
    .map_clear_done(map_clear_done),
    .bist_active(bist_active),
    .bist_slice_start(bist_slice_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .slice_bist_fail_addr(slice_bist_fail_addr),
    .fifo_bist_start(fifo_bist_start),
    .fifo_bist_active(fifo_bist_active),
    .fifo_bist_op_valid(fifo_bist_op_valid),
    .fifo_bist_op_write(fifo_bist_op_write),
    .fifo_bist_op_addr(fifo_bist_op_addr),
    .fifo_bist_op_data(fifo_bist_op_data),
    .fifo_bist_fail(fifo_bist_fail),
    .fifo_bist_fail_addr(fifo_bist_fail_addr),
    .accept_inc(accept_inc),
    .drop_inc(drop_inc),
    .stall_inc(stall_inc),
    .tile_inc(tile_inc),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_data(lookup_data),
    .table_index(table_index),
    .table_valid(table_valid),
    .table_vertex(table_vertex),
    .hub_query_vertex(hub_query_vertex),
    .hub_query_hit(hub_query_hit)
  );

  bwe_edge_path u_edge_path (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .s0_axis_tdata(s0_axis_tdata),
    .s0_axis_tvalid(s0_axis_tvalid),
    .s0_axis_tlast(s0_axis_tlast),
    .s0_axis_tready(s0_axis_tready),
    .s1_axis_tdata(s1_axis_tdata),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s1_axis_tlast(s1_axis_tlast),
    .s1_axis_tready(s1_axis_tready),
    .active_base(active_base),
    .accum(accum),
    .tile_start(tile_start),
    .flush(edge_flush),
    .last_taken(),
    .last_issued(last_issued),
    .edges_quiet(edges_quiet),
    .accept_inc(accept_inc),
    .drop_inc(drop_inc),
    .stall_inc(stall_inc),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_data(lookup_data),
    .dsp_valid(dsp_valid),
    .dsp_hub(dsp_hub),
    .dsp_slice(dsp_slice),
    .dsp_bank(dsp_bank),
    .dsp_word(dsp_word),
    .dsp_lanes(dsp_lanes),
    .dsp_mask(dsp_mask),
    .fifo_bist_start(fifo_bist_start),
    .fifo_bist_active(fifo_bist_active),
    .fifo_bist_op_valid(fifo_bist_op_valid),
    .fifo_bist_op_write(fifo_bist_op_write),
    .fifo_bist_op_addr(fifo_bist_op_addr),
    .fifo_bist_op_data(fifo_bist_op_data),
    .fifo_bist_fail(fifo_bist_fail),
    .fifo_bist_fail_addr(fifo_bist_fail_addr)
  );

  bwe_tile_sequencer #(.S0_DELAY(S0_DELAY)) u_sequencer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .start_request(start_request),
    .auto_start(auto_start),
    .pending_base(pending_base),
    .active_base(active_base),
    .sequencer_state(sequencer_state),
    .map_clear_start(map_clear_start),
    .map_clear_done(map_clear_done),
    .bist_active(bist_active),
    .tile_inc(tile_inc),
    .tile_start(tile_start),
    .accum(accum),
    .edge_flush(edge_flush),
    .last_issued(last_issued),
    .edges_quiet(edges_quiet),
    .unit_flush(unit_flush),
    .clear_issue(clear_issue),
    .merge_enable(merge_enable),
    .walk_enable(walk_enable),
    .drain_enable(drain_enable),
    .merge_done(merge_done),
    .tile_end(tile_end)
  );

  bwe_merge_walker u_merge_walker (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .flush(unit_flush),
    .tile_start(tile_start),
    .merge_enable(merge_enable),
    .table_index(table_index),
    .table_valid(table_valid),
    .table_vertex(table_vertex),
    .entry_available(entry_available),
    .merge_issue(merge_issue),
    .merge_word(merge_word),
    .merge_vertex(merge_vertex),
    .merge_done(merge_done)
  );

  bwe_drain_scheduler #(.S0_DELAY(S0_DELAY)) u_drain_scheduler (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .flush(unit_flush),
    .tile_start(tile_start),
    .walk_enable(walk_enable),
    .drain_enable(drain_enable),
    .hub_query_vertex(hub_query_vertex),
    .hub_query_hit(hub_query_hit),
    .entry_available(entry_available),
    .merge_write_remaining(merge_write_remaining),
    .drain_issue(drain_issue),
    .drain_slice(drain_slice),
    .drain_bank(drain_bank),
    .drain_word(drain_word),
    .drain_vertex(drain_vertex)
  );

  bwe_command_channel #(.S0_DELAY(S0_DELAY)) u_command_channel (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .clear_issue(clear_issue),
    .merge_issue(merge_issue),
    .merge_word(merge_word),
    .drain_issue(drain_issue),
    .drain_slice(drain_slice),
    .drain_bank(drain_bank),
    .drain_word(drain_word),
    .drain_vertex(drain_vertex),
    .s0_cmd_op(s0_cmd_op),
    .s0_cmd_slice(s0_cmd_slice),
    .s0_cmd_bank(s0_cmd_bank),
    .s0_cmd_word(s0_cmd_word),
    .s0_cmd_vertex(s0_cmd_vertex),
    .chain_cmd_op(chain_cmd_op),
    .chain_cmd_slice(chain_cmd_slice),
    .chain_cmd_bank(chain_cmd_bank),
    .chain_cmd_word(chain_cmd_word),
    .chain_cmd_vertex(chain_cmd_vertex)
  );

  bwe_merge_tree #(.S0_DELAY(S0_DELAY)) u_merge_tree (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .flush(unit_flush),
    .scan_en(scan_en),
    .merge_issue(merge_issue),
    .merge_vertex(merge_vertex),
    .merge_write_remaining(merge_write_remaining),
    .s0_merge_valid(s0_rdo_merge_valid[0]),
    .s0_merge(s0_rdo_merge[31:0]),
    .chain_merge_valid(s1_rdo_merge_valid[3:1]),
    .chain_merge(s1_rdo_merge[127:32]),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_vertex(beat_vertex)
  );

  bwe_output_stage #(.DEPTH(OUTPUT_DEPTH)) u_output_stage (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .flush(unit_flush),
    .scan_en(scan_en),
    .active_base(active_base),
    .reserve(merge_issue || drain_issue),
    .entry_available(entry_available),
    .s0_rdo_valid(s0_rdo_valid),
    .s0_rdo_data(s0_rdo_data),
    .s0_rdo_vertex(s0_rdo_vertex),
    .chain_rdo_valid(s1_rdo_valid),
    .chain_rdo_data(s1_rdo_data),
    .chain_rdo_vertex(s1_rdo_vertex),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_vertex(beat_vertex),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .tile_end(tile_end)
  );

  // Give every slice its own registered reset
  always_ff @(posedge core_clk) begin
    slice_reset_n_q <= {4{slice_rst_n}};
  end

  // Slice 0 and slice 1 take the dispatch register, slices 2 and 3 the pass-through.
  // Slice 0 and slice 3 end the readout chains, so their readout inputs are tied off.
  bwe_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n_q[0]),
    .slice_id(2'd0),
    .dsp_in_valid(dsp_valid),
    .dsp_in_hub(dsp_hub),
    .dsp_in_slice(dsp_slice),
    .dsp_in_bank(dsp_bank),
    .dsp_in_word(dsp_word),
    .dsp_in_lanes(dsp_lanes),
    .dsp_in_mask(dsp_mask),
    .dsp_in_cmd_op(s0_cmd_op),
    .dsp_in_cmd_slice(s0_cmd_slice),
    .dsp_in_cmd_bank(s0_cmd_bank),
    .dsp_in_cmd_word(s0_cmd_word),
    .dsp_in_cmd_vertex(s0_cmd_vertex),
    .dsp_out_valid(),
    .dsp_out_hub(),
    .dsp_out_slice(),
    .dsp_out_bank(),
    .dsp_out_word(),
    .dsp_out_lanes(),
    .dsp_out_mask(),
    .dsp_out_cmd_op(),
    .dsp_out_cmd_slice(),
    .dsp_out_cmd_bank(),
    .dsp_out_cmd_word(),
    .dsp_out_cmd_vertex(),
    .rdo_in_valid('0),
    .rdo_in_data('0),
    .rdo_in_vertex('0),
    .rdo_in_merge_valid('0),
    .rdo_in_merge('0),
    .rdo_out_valid(s0_rdo_valid),
    .rdo_out_data(s0_rdo_data),
    .rdo_out_vertex(s0_rdo_vertex),
    .rdo_out_merge_valid(s0_rdo_merge_valid),
    .rdo_out_merge(s0_rdo_merge),
    .bist_start(bist_slice_start),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0*SLICE_MACROS +: SLICE_MACROS]),
    .bist_fail_addr(slice_bist_fail_addr[0*6*SLICE_MACROS +: 6*SLICE_MACROS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  bwe_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n_q[1]),
    .slice_id(2'd1),
    .dsp_in_valid(dsp_valid),
    .dsp_in_hub(dsp_hub),
    .dsp_in_slice(dsp_slice),
    .dsp_in_bank(dsp_bank),
    .dsp_in_word(dsp_word),
    .dsp_in_lanes(dsp_lanes),
    .dsp_in_mask(dsp_mask),
    .dsp_in_cmd_op(chain_cmd_op),
    .dsp_in_cmd_slice(chain_cmd_slice),
    .dsp_in_cmd_bank(chain_cmd_bank),
    .dsp_in_cmd_word(chain_cmd_word),
    .dsp_in_cmd_vertex(chain_cmd_vertex),
    .dsp_out_valid(s2_dsp_valid),
    .dsp_out_hub(s2_dsp_hub),
    .dsp_out_slice(s2_dsp_slice),
    .dsp_out_bank(s2_dsp_bank),
    .dsp_out_word(s2_dsp_word),
    .dsp_out_lanes(s2_dsp_lanes),
    .dsp_out_mask(s2_dsp_mask),
    .dsp_out_cmd_op(s2_dsp_cmd_op),
    .dsp_out_cmd_slice(s2_dsp_cmd_slice),
    .dsp_out_cmd_bank(s2_dsp_cmd_bank),
    .dsp_out_cmd_word(s2_dsp_cmd_word),
    .dsp_out_cmd_vertex(s2_dsp_cmd_vertex),
    .rdo_in_valid(s2_rdo_valid),
    .rdo_in_data(s2_rdo_data),
    .rdo_in_vertex(s2_rdo_vertex),
    .rdo_in_merge_valid(s2_rdo_merge_valid),
    .rdo_in_merge(s2_rdo_merge),
    .rdo_out_valid(s1_rdo_valid),
    .rdo_out_data(s1_rdo_data),
    .rdo_out_vertex(s1_rdo_vertex),
    .rdo_out_merge_valid(s1_rdo_merge_valid),
    .rdo_out_merge(s1_rdo_merge),
    .bist_start(bist_slice_start),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1*SLICE_MACROS +: SLICE_MACROS]),
    .bist_fail_addr(slice_bist_fail_addr[1*6*SLICE_MACROS +: 6*SLICE_MACROS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  bwe_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n_q[2]),
    .slice_id(2'd2),
    .dsp_in_valid(s2_dsp_valid),
    .dsp_in_hub(s2_dsp_hub),
    .dsp_in_slice(s2_dsp_slice),
    .dsp_in_bank(s2_dsp_bank),
    .dsp_in_word(s2_dsp_word),
    .dsp_in_lanes(s2_dsp_lanes),
    .dsp_in_mask(s2_dsp_mask),
    .dsp_in_cmd_op(s2_dsp_cmd_op),
    .dsp_in_cmd_slice(s2_dsp_cmd_slice),
    .dsp_in_cmd_bank(s2_dsp_cmd_bank),
    .dsp_in_cmd_word(s2_dsp_cmd_word),
    .dsp_in_cmd_vertex(s2_dsp_cmd_vertex),
    .dsp_out_valid(s3_dsp_valid),
    .dsp_out_hub(s3_dsp_hub),
    .dsp_out_slice(s3_dsp_slice),
    .dsp_out_bank(s3_dsp_bank),
    .dsp_out_word(s3_dsp_word),
    .dsp_out_lanes(s3_dsp_lanes),
    .dsp_out_mask(s3_dsp_mask),
    .dsp_out_cmd_op(s3_dsp_cmd_op),
    .dsp_out_cmd_slice(s3_dsp_cmd_slice),
    .dsp_out_cmd_bank(s3_dsp_cmd_bank),
    .dsp_out_cmd_word(s3_dsp_cmd_word),
    .dsp_out_cmd_vertex(s3_dsp_cmd_vertex),
    .rdo_in_valid(s3_rdo_valid),
    .rdo_in_data(s3_rdo_data),
    .rdo_in_vertex(s3_rdo_vertex),
    .rdo_in_merge_valid(s3_rdo_merge_valid),
    .rdo_in_merge(s3_rdo_merge),
    .rdo_out_valid(s2_rdo_valid),
    .rdo_out_data(s2_rdo_data),
    .rdo_out_vertex(s2_rdo_vertex),
    .rdo_out_merge_valid(s2_rdo_merge_valid),
    .rdo_out_merge(s2_rdo_merge),
    .bist_start(bist_slice_start),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2*SLICE_MACROS +: SLICE_MACROS]),
    .bist_fail_addr(slice_bist_fail_addr[2*6*SLICE_MACROS +: 6*SLICE_MACROS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  bwe_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n_q[3]),
    .slice_id(2'd3),
    .dsp_in_valid(s3_dsp_valid),
    .dsp_in_hub(s3_dsp_hub),
    .dsp_in_slice(s3_dsp_slice),
    .dsp_in_bank(s3_dsp_bank),
    .dsp_in_word(s3_dsp_word),
    .dsp_in_lanes(s3_dsp_lanes),
    .dsp_in_mask(s3_dsp_mask),
    .dsp_in_cmd_op(s3_dsp_cmd_op),
    .dsp_in_cmd_slice(s3_dsp_cmd_slice),
    .dsp_in_cmd_bank(s3_dsp_cmd_bank),
    .dsp_in_cmd_word(s3_dsp_cmd_word),
    .dsp_in_cmd_vertex(s3_dsp_cmd_vertex),
    .dsp_out_valid(),
    .dsp_out_hub(),
    .dsp_out_slice(),
    .dsp_out_bank(),
    .dsp_out_word(),
    .dsp_out_lanes(),
    .dsp_out_mask(),
    .dsp_out_cmd_op(),
    .dsp_out_cmd_slice(),
    .dsp_out_cmd_bank(),
    .dsp_out_cmd_word(),
    .dsp_out_cmd_vertex(),
    .rdo_in_valid('0),
    .rdo_in_data('0),
    .rdo_in_vertex('0),
    .rdo_in_merge_valid('0),
    .rdo_in_merge('0),
    .rdo_out_valid(s3_rdo_valid),
    .rdo_out_data(s3_rdo_data),
    .rdo_out_vertex(s3_rdo_vertex),
    .rdo_out_merge_valid(s3_rdo_merge_valid),
    .rdo_out_merge(s3_rdo_merge),
    .bist_start(bist_slice_start),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3*SLICE_MACROS +: SLICE_MACROS]),
    .bist_fail_addr(slice_bist_fail_addr[3*6*SLICE_MACROS +: 6*SLICE_MACROS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
