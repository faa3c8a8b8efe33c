// Accumulation slice partition
module bwe_slice
  import bwe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [1:0] slice_id,

  // dispatch, west in and east out
  input  logic [1:0] dsp_in_valid,
  input  logic [1:0] dsp_in_hub,
  input  logic [3:0] dsp_in_slice,
  input  logic [5:0] dsp_in_bank,
  input  logic [11:0] dsp_in_word,
  input  logic [255:0] dsp_in_lanes,
  input  logic [15:0] dsp_in_mask,
  input  logic [1:0] dsp_in_cmd_op,
  input  logic [1:0] dsp_in_cmd_slice,
  input  logic [2:0] dsp_in_cmd_bank,
  input  logic [5:0] dsp_in_cmd_word,
  input  logic [9:0] dsp_in_cmd_vertex,
  output logic [1:0] dsp_out_valid,
  output logic [1:0] dsp_out_hub,
  output logic [3:0] dsp_out_slice,
  output logic [5:0] dsp_out_bank,
  output logic [11:0] dsp_out_word,
  output logic [255:0] dsp_out_lanes,
  output logic [15:0] dsp_out_mask,
  output logic [1:0] dsp_out_cmd_op,
  output logic [1:0] dsp_out_cmd_slice,
  output logic [2:0] dsp_out_cmd_bank,
  output logic [5:0] dsp_out_cmd_word,
  output logic [9:0] dsp_out_cmd_vertex,

  // readout, east in and west out
  input  logic rdo_in_valid,
  input  logic [255:0] rdo_in_data,
  input  logic [9:0] rdo_in_vertex,
  input  logic [3:0] rdo_in_merge_valid,
  input  logic [127:0] rdo_in_merge,
  output logic rdo_out_valid,
  output logic [255:0] rdo_out_data,
  output logic [9:0] rdo_out_vertex,
  output logic [3:0] rdo_out_merge_valid,
  output logic [127:0] rdo_out_merge,

  // BIST and scan
  input  logic bist_start,
  output logic bist_done,
  output logic [TAIL_BANKS:0] bist_fail,
  output logic [6*(TAIL_BANKS+1)-1:0] bist_fail_addr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int BANKS = TAIL_BANKS + 1;
  localparam int HUB_BANK = TAIL_BANKS;

  // Register reset, strap and BIST start at the pins
  // test_mode is static in every mode and is used straight from its pin,
  // because a flop here would join a scan chain and enable the macros in shift.
  logic core_rst;
  logic [1:0] slice_id_q;
  logic bist_start_q;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
    slice_id_q <= slice_id;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // Dispatch registers, which also drive the pass-through
  logic [1:0] valid_q;
  logic [1:0] hub_q;
  logic [3:0] slice_q;
  logic [5:0] bank_q;
  logic [11:0] word_q;
  logic [255:0] lanes_q;
  logic [15:0] mask_q;
  logic [1:0] cmd_op_q;
  logic [1:0] cmd_slice_q;
  logic [2:0] cmd_bank_q;
  logic [5:0] cmd_word_q;
  logic [9:0] cmd_vertex_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_q <= 2'd0;
      cmd_op_q <= CMD_NONE;
    end else begin
      valid_q <= dsp_in_valid;
      cmd_op_q <= dsp_in_cmd_op;
    end
  end

  always_ff @(posedge core_clk) begin
    hub_q <= dsp_in_hub;
    slice_q <= dsp_in_slice;
    bank_q <= dsp_in_bank;
    word_q <= dsp_in_word;
    lanes_q <= dsp_in_lanes;
    mask_q <= dsp_in_mask;
    cmd_slice_q <= dsp_in_cmd_slice;
    cmd_bank_q <= dsp_in_cmd_bank;
    cmd_word_q <= dsp_in_cmd_word;
    cmd_vertex_q <= dsp_in_cmd_vertex;
  end

  assign dsp_out_valid = valid_q;
  assign dsp_out_hub = hub_q;
  assign dsp_out_slice = slice_q;
  assign dsp_out_bank = bank_q;
  assign dsp_out_word = word_q;
  assign dsp_out_lanes = lanes_q;
  assign dsp_out_mask = mask_q;
  assign dsp_out_cmd_op = cmd_op_q;
  assign dsp_out_cmd_slice = cmd_slice_q;
  assign dsp_out_cmd_bank = cmd_bank_q;
  assign dsp_out_cmd_word = cmd_word_q;
  assign dsp_out_cmd_vertex = cmd_vertex_q;

  // Route edge slots to the banks of this slice
  logic [1:0] slot_here;
  logic [1:0] update_take [BANKS];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_here[s] = valid_q[s] & (slice_q[2 * s +: 2] == slice_id_q);
    end
    for (int b = 0; b < TAIL_BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        update_take[b][s] = slot_here[s] & ~hub_q[s] & (bank_q[3 * s +: 3] == 3'(b));
      end
    end
    update_take[HUB_BANK] = slot_here & hub_q;
  end

  // Route commands: drain reads by slice and bank, merge reads and clear to every slice
  logic drain_here;
  logic [BANKS-1:0] read_take;
  logic clear_start;

  assign drain_here = (cmd_op_q == CMD_DRAIN) & (cmd_slice_q == slice_id_q);
  assign clear_start = (cmd_op_q == CMD_CLEAR);

  always_comb begin
    for (int b = 0; b < TAIL_BANKS; b++) begin
      read_take[b] = drain_here & (cmd_bank_q == 3'(b));
    end
    read_take[HUB_BANK] = (cmd_op_q == CMD_MERGE);
  end

  // BIST engine
  logic bist_active;
  logic bist_engine_done;
  logic bist_op_valid;
  logic bist_op_write;
  logic [5:0] bist_op_addr;
  logic [255:0] bist_op_data;

  bwe_march_engine #(
    .ADDR_BITS(6),
    .DEPTH(BANK_WORDS),
    .PATTERN_BITS(256)
  ) u_bist (
    .clk(core_clk),
    .rst(core_rst),
    .start(bist_start_q),
    .active(bist_active),
    .done(bist_engine_done),
    .op_valid(bist_op_valid),
    .op_write(bist_op_write),
    .op_addr(bist_op_addr),
    .op_data(bist_op_data)
  );

  // Bank engines, tail banks then the hub bank
  logic [BANKS-1:0] bank_read_valid;
  logic [256*BANKS-1:0] bank_read_data;
  logic [BANKS-1:0] bank_fail;
  logic [7:0] bank_fail_addr [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bwe_bank_engine u_engine (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .update_take(update_take[b]),
      .update_word(word_q),
      .update_lanes(lanes_q),
      .update_mask(mask_q),
      .read_take(read_take[b]),
      .read_word(cmd_word_q),
      .clear_start(clear_start),
      .read_valid(bank_read_valid[b]),
      .read_data(bank_read_data[256 * b +: 256]),
      .bist_start(bist_start_q),
      .bist_active(bist_active),
      .bist_op_valid(bist_op_valid),
      .bist_op_write(bist_op_write),
      .bist_op_addr(bist_op_addr),
      .bist_op_data(bist_op_data),
      .bist_fail(bank_fail[b]),
      .bist_fail_addr(bank_fail_addr[b])
    );
  end

  // Readout chain and merge lanes
  bwe_slice_readout u_readout (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slice_id(slice_id_q),
    .command_vertex(cmd_vertex_q),
    .bank_read_valid(bank_read_valid),
    .bank_read_data(bank_read_data),
    .rdo_in_valid(rdo_in_valid),
    .rdo_in_data(rdo_in_data),
    .rdo_in_vertex(rdo_in_vertex),
    .rdo_in_merge_valid(rdo_in_merge_valid),
    .rdo_in_merge(rdo_in_merge),
    .rdo_out_valid(rdo_out_valid),
    .rdo_out_data(rdo_out_data),
    .rdo_out_vertex(rdo_out_vertex),
    .rdo_out_merge_valid(rdo_out_merge_valid),
    .rdo_out_merge(rdo_out_merge)
  );

  // Register the BIST results at the pins
  // These registers follow the engine and collars with no reset of their own:
  // the results must survive a core reset until the next session starts.
  always_ff @(posedge core_clk) begin
    bist_done <= bist_engine_done;
    for (int b = 0; b < BANKS; b++) begin
      bist_fail[b] <= bank_fail[b];
      bist_fail_addr[6 * b +: 6] <= bank_fail_addr[b][5:0];
    end
  end

  // The flow stitches the scan chains
  assign scan_out = '0;

endmodule
