// Edge dispatcher and dispatch register
module bwe_dispatcher
  import bwe_pkg::*;
#(
  parameter int ENTRIES = 8,
  localparam int INDEX_BITS = $clog2(4 * TAIL_BANKS)
) (
  input  logic                                    core_clk,
  input  logic                                    core_rst,
  input  logic                                    flush,
  input  logic [1:0][ENTRIES-1:0]                 entry_valid,
  input  logic [1:0][ENTRIES-1:0]                 entry_hub,
  input  logic [1:0][ENTRIES-1:0]                 entry_last,
  input  logic [1:0][ENTRIES-1:0]                 entry_token,
  input  logic [1:0][ENTRIES-1:0]                 entry_tail,
  input  logic [1:0][ENTRIES-1:0][INDEX_BITS-1:0] entry_index,
  input  logic [1:0][ENTRIES-1:0][5:0]            entry_word,
  input  logic [1:0][ENTRIES-1:0][7:0]            entry_mask,
  input  logic [1:0][ENTRIES-1:0][6:0]            entry_address,
  output logic [1:0][ENTRIES-1:0]                 issue_through,
  output logic [1:0]                              lanes_read,
  output logic [1:0][6:0]                         lanes_read_address,
  input  logic [1:0][127:0]                       lanes_read_data,
  input  logic                                    upstream_empty,
  output logic [1:0]                              last_issued,
  output logic                                    edges_quiet,
  output logic [1:0]                              dsp_valid,
  output logic [1:0]                              dsp_hub,
  output logic [3:0]                              dsp_slice,
  output logic [5:0]                              dsp_bank,
  output logic [11:0]                             dsp_word,
  output logic [255:0]                            dsp_lanes,
  output logic [15:0]                             dsp_mask
);

  localparam int BANK_COUNT = 4 * TAIL_BANKS;
  localparam int QUIET_CYCLES = 16;

  logic                                  clear;
  logic [BANK_COUNT-1:0]                 tail_busy_q;
  logic [3:0]                            hub_busy_q;
  logic [(1 << INDEX_BITS)-1:0]          tail_free;
  logic [3:0]                            hub_free;
  logic                                  hub_one_free;
  logic                                  hub_two_free;
  logic [1:0][1:0]                       hub_start;
  logic [3:0]                            first_hub_pick;
  logic [3:0]                            second_hub_plain;
  logic [3:0]                            second_hub_after;
  logic [1:0][3:0]                       hub_pick;
  logic [1:0][ENTRIES-1:0]               ready;
  logic [ENTRIES-1:0]                    first_through;
  logic [ENTRIES-1:0]                    first_select;
  logic                                  first_hub;
  logic [ENTRIES-1:0][ENTRIES-1:0]       blocked;
  logic [ENTRIES-1:0][ENTRIES:0]         choice_through;
  logic [ENTRIES-1:0]                    second_through;
  logic [ENTRIES-1:0]                    second_select;
  logic [1:0][ENTRIES-1:0]               through;
  logic [1:0][ENTRIES-1:0]               select;
  logic [1:0]                            issue;
  logic [1:0]                            select_last;
  logic [1:0]                            select_hub;
  logic [1:0][INDEX_BITS-1:0]            select_index;
  logic [1:0][5:0]                       select_word;
  logic [1:0][7:0]                       select_mask;
  logic [1:0][BANK_COUNT-1:0]            taken_tail;
  logic [1:0][3:0]                       taken_hub;
  logic [BANK_COUNT+3:0]                 taken;
  logic [3:0][BANK_COUNT+3:0]            history_q;
  logic [1:0]                            issue_valid_q;
  logic [1:0]                            issue_hub_q;
  logic [1:0][INDEX_BITS-1:0]            issue_index_q;
  logic [1:0][1:0]                       issue_hub_slice_q;
  logic [1:0][5:0]                       issue_word_q;
  logic [1:0][7:0]                       issue_mask_q;
  logic [1:0]                            last_issued_q;
  logic [1:0][1:0]                       encoded_slice;
  logic [1:0][2:0]                       encoded_bank;
  logic [1:0]                            stage_valid_q;
  logic [1:0]                            stage_hub_q;
  logic [1:0][1:0]                       stage_slice_q;
  logic [1:0][2:0]                       stage_bank_q;
  logic [1:0][5:0]                       stage_word_q;
  logic [1:0][7:0]                       stage_mask_q;
  logic [1:0]                            dsp_valid_q;
  logic [1:0]                            dsp_hub_q;
  logic [1:0][1:0]                       dsp_slice_q;
  logic [1:0][2:0]                       dsp_bank_q;
  logic [1:0][5:0]                       dsp_word_q;
  logic [1:0][7:0]                       dsp_mask_q;
  logic [1:0][127:0]                     dsp_lanes_q;
  logic [4:0]                            quiet_count_q;
  logic                                  edges_quiet_q;

  // Find the first free hub bank from a rotation start
  function automatic logic [3:0] first_free(input logic [3:0] free, input logic [1:0] start);
    logic [3:0] pick;
    logic       found;
    pick = 4'd0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slice;
      slice = start + 2'(k);
      if (!found && free[slice]) begin
        pick[slice] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // Number the slice of a one-hot hub bank
  function automatic logic [1:0] slice_of(input logic [3:0] onehot);
    return {onehot[3] || onehot[2], onehot[3] || onehot[1]};
  endfunction

  assign clear = core_rst || flush;

  // Free banks, padded to a power of two for the index lookup
  assign tail_free = (1 << INDEX_BITS)'(~tail_busy_q);
  assign hub_free = ~hub_busy_q;
  assign hub_one_free = |hub_free;
  assign hub_two_free = (hub_free[0] && (|hub_free[3:1])) || (hub_free[1] && (|hub_free[3:2])) || (hub_free[2] && hub_free[3]);

  // Choose hub banks, input 1 avoiding the bank that input 0 takes
  assign first_hub_pick = first_free(hub_free, hub_start[0]);
  assign second_hub_plain = first_free(hub_free, hub_start[1]);
  assign second_hub_after = first_free(hub_free & ~first_hub_pick, hub_start[1]);

  assign hub_pick[0] = first_hub_pick;
  assign hub_pick[1] = first_hub ? second_hub_after : second_hub_plain;

  // Mark where each entry's bank is free
  for (genvar n = 0; n < 2; n++) begin : g_input
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic position_open;
      logic bank_open;
      assign position_open = (e == 0) || !entry_last[n][e];
      assign bank_open = entry_token[n][e] || (entry_hub[n][e] && hub_one_free) || (entry_tail[n][e] && tail_free[entry_index[n][e]]);
      assign ready[n][e] = entry_valid[n][e] && position_open && bank_open;
    end
  end

  // Pick input 0's oldest ready entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_first
    assign first_through[e] = |ready[0][e:0];
  end

  assign first_select = first_through & ~{first_through[ENTRIES-2:0], 1'b0};
  assign first_hub = |(first_select & entry_hub[0]);

  // Find the input 1 entries that each input 0 entry would block
  for (genvar j = 0; j < ENTRIES; j++) begin : g_block
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic same_bank;
      logic hub_gone;
      assign same_bank = entry_tail[1][e] && entry_tail[0][j] && (entry_index[1][e] == entry_index[0][j]);
      assign hub_gone = entry_hub[1][e] && entry_hub[0][j] && !hub_two_free;
      assign blocked[j][e] = same_bank || hub_gone;
    end
  end

  // Pick input 1's oldest ready entry for every choice of input 0, then keep the one input 0 made.
  // Working out all choices side by side keeps the two picks from chaining within the cycle.
  for (genvar j = 0; j <= ENTRIES; j++) begin : g_choice
    logic [ENTRIES-1:0] candidate;
    logic               chosen;

    if (j == ENTRIES) begin : g_none
      assign candidate = ready[1];
      assign chosen = !first_through[ENTRIES - 1];
    end else begin : g_entry
      assign candidate = ready[1] & ~blocked[j];
      assign chosen = first_select[j];
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_through
      assign choice_through[e][j] = chosen && (|candidate[e:0]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_second
    assign second_through[e] = |choice_through[e];
  end

  assign second_select = second_through & ~{second_through[ENTRIES-2:0], 1'b0};

  assign through[0] = first_through;
  assign through[1] = second_through;
  assign select[0] = first_select;
  assign select[1] = second_select;

  for (genvar n = 0; n < 2; n++) begin : g_slot
    logic                  hub;
    logic                  tail;
    logic                  last;
    logic [INDEX_BITS-1:0] index;
    logic [BANK_COUNT-1:0] bank;
    logic [5:0]            word;
    logic [7:0]            mask;
    logic [6:0]            address;
    logic [ENTRIES-1:0]    slot_select;
    logic [1:0]            start_q;

    assign slot_select = select[n];

    // Gather the picked entry's fields
    always_comb begin
      hub = 1'b0;
      tail = 1'b0;
      last = 1'b0;
      index = '0;
      bank = '0;
      word = '0;
      mask = '0;
      address = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hub = hub || (slot_select[e] && entry_hub[n][e]);
        tail = tail || (slot_select[e] && entry_tail[n][e]);
        last = last || (slot_select[e] && entry_last[n][e]);
        index = index | (entry_index[n][e] & {INDEX_BITS{slot_select[e]}});
        bank = bank | ((BANK_COUNT'(entry_tail[n][e]) << entry_index[n][e]) & {BANK_COUNT{slot_select[e]}});
        word = word | (entry_word[n][e] & {6{slot_select[e]}});
        mask = mask | (entry_mask[n][e] & {8{slot_select[e]}});
        address = address | (entry_address[n][e] & {7{slot_select[e]}});
      end
    end

    // Rotate the input's hub start past the bank it took
    always_ff @(posedge core_clk) begin
      if (clear) begin
        start_q <= 2'(2 * n);
      end else if (hub) begin
        start_q <= slice_of(hub_pick[n]) + 2'd1;
      end
    end

    assign hub_start[n] = start_q;

    // Split the bank number into slice and tail bank
    assign encoded_slice[n] = issue_hub_q[n] ? issue_hub_slice_q[n] : 2'(32'(issue_index_q[n]) / TAIL_BANKS);
    assign encoded_bank[n] = issue_hub_q[n] ? 3'd0 : 3'(32'(issue_index_q[n]) % TAIL_BANKS);

    assign issue[n] = through[n][ENTRIES - 1];
    assign issue_through[n] = through[n];
    assign select_last[n] = last;
    assign select_hub[n] = hub;
    assign select_index[n] = index;
    assign select_word[n] = word;
    assign select_mask[n] = mask;
    assign taken_tail[n] = bank;
    assign taken_hub[n] = hub_pick[n] & {4{hub}};
    assign lanes_read[n] = hub || tail;
    assign lanes_read_address[n] = address;
  end

  // Keep a bank idle the cycle after it takes an edge and the fifth cycle after, when its port writes back
  assign taken = {taken_hub[1] | taken_hub[0], taken_tail[1] | taken_tail[0]};

  always_ff @(posedge core_clk) begin
    if (clear) begin
      history_q <= '0;
      tail_busy_q <= '0;
      hub_busy_q <= '0;
    end else begin
      history_q <= {history_q[2:0], taken};
      {hub_busy_q, tail_busy_q} <= taken | history_q[3];
    end
  end

  // Issue register
  always_ff @(posedge core_clk) begin
    if (clear) begin
      issue_valid_q <= 2'b00;
      last_issued_q <= 2'b00;
    end else begin
      issue_valid_q <= lanes_read;
      last_issued_q <= issue & select_last;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_hub_q <= select_hub;
    issue_index_q <= select_index;
    issue_hub_slice_q <= {slice_of(hub_pick[1]), slice_of(hub_pick[0])};
    issue_word_q <= select_word;
    issue_mask_q <= select_mask;
  end

  // Stage register, waiting for the lanes read
  always_ff @(posedge core_clk) begin
    if (clear) begin
      stage_valid_q <= 2'b00;
    end else begin
      stage_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_hub_q <= issue_hub_q;
    stage_slice_q <= encoded_slice;
    stage_bank_q <= encoded_bank;
    stage_word_q <= issue_word_q;
    stage_mask_q <= issue_mask_q;
  end

  // Dispatch register
  always_ff @(posedge core_clk) begin
    if (clear) begin
      dsp_valid_q <= 2'b00;
    end else begin
      dsp_valid_q <= stage_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    dsp_hub_q <= stage_hub_q;
    dsp_slice_q <= stage_slice_q;
    dsp_bank_q <= stage_bank_q;
    dsp_word_q <= stage_word_q;
    dsp_mask_q <= stage_mask_q;
    dsp_lanes_q <= lanes_read_data;
  end

  assign dsp_valid = dsp_valid_q;
  assign dsp_hub = dsp_hub_q;
  assign dsp_slice = dsp_slice_q;
  assign dsp_bank = dsp_bank_q;
  assign dsp_word = dsp_word_q;
  assign dsp_lanes = dsp_lanes_q;
  assign dsp_mask = dsp_mask_q;
  assign last_issued = last_issued_q;

  // Count quiet cycles since the last dispatched edge
  always_ff @(posedge core_clk) begin
    if (clear || |dsp_valid_q) begin
      quiet_count_q <= 5'd0;
    end else if (quiet_count_q != 5'(QUIET_CYCLES)) begin
      quiet_count_q <= quiet_count_q + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      edges_quiet_q <= 1'b0;
    end else begin
      edges_quiet_q <= upstream_empty && !(|entry_valid) && !(|issue_valid_q) && !(|stage_valid_q) && !(|dsp_valid_q) && (quiet_count_q == 5'(QUIET_CYCLES));
    end
  end

  assign edges_quiet = edges_quiet_q;

endmodule
