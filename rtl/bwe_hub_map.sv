// Hub map copies and hub table
module bwe_hub_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [5:0]  sequencer_state,
  input  logic        map_clear_start,
  output logic        map_clear_done,
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic        csr_refused,
  input  logic [1:0]  lookup_valid,
  input  logic [15:0] lookup_addr,
  output logic [63:0] lookup_data,
  input  logic [5:0]  table_index,
  output logic        table_valid,
  output logic [9:0]  table_vertex,
  input  logic [9:0]  hub_query_vertex,
  output logic        hub_query_hit,
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic [63:0] bist_op_data,
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_addr
);

  localparam int ENTRIES = 64;

  // Clear engine
  logic       clearing_q;
  logic       clear_done_q;
  logic [7:0] clear_addr_q;

  // Register port pipeline
  logic [7:0]  word_q;
  logic [31:0] data_q;
  logic        write_check_q;
  logic        write_commit_q;
  logic        write_refuse_q;
  logic        read_issue_q;
  logic        read_return_q;
  logic        write_busy;

  // Hub table
  logic [ENTRIES-1:0] entry_valid_q;
  logic [9:0]         entry_vertex_q [ENTRIES];
  logic               table_valid_q;
  logic [9:0]         table_vertex_q;
  logic               hub_query_hit_q;

  // Entry checks
  logic [3:0]         new_hub;
  logic [5:0]         new_index [4];
  logic               pair_duplicate;
  logic [ENTRIES-1:0] new_select;
  logic [1:0]         new_position [ENTRIES];
  logic [7:0]         compare_word;
  logic [ENTRIES-1:0] in_word;
  logic [ENTRIES-1:0] query_match;
  logic               table_conflict;

  // Macro ports
  logic        serve_lookups;
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr [2];
  logic [31:0] ram_wd;
  logic [31:0] ram_rd [2];

  // Clear both copies in 256 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b0;
      clear_done_q <= 1'b0;
      clear_addr_q <= 8'd0;
    end else if (map_clear_start) begin
      clearing_q <= 1'b1;
      clear_done_q <= 1'b0;
      clear_addr_q <= 8'd0;
    end else if (clearing_q) begin
      clear_addr_q <= clear_addr_q + 1'b1;
      if (clear_addr_q == 8'd255) begin
        clearing_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  assign map_clear_done = clear_done_q;

  // Step a register port access through check and write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_check_q <= 1'b0;
      write_commit_q <= 1'b0;
      write_refuse_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_return_q <= 1'b0;
    end else begin
      write_check_q <= csr_valid && csr_write;
      write_commit_q <= write_check_q && !(pair_duplicate || table_conflict);
      write_refuse_q <= write_check_q && (pair_duplicate || table_conflict);
      read_issue_q <= csr_valid && !csr_write;
      read_return_q <= read_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_valid) begin
      word_q <= csr_addr;
      data_q <= csr_wdata;
    end
  end

  assign write_busy = write_check_q || write_commit_q;
  assign csr_done = write_commit_q || write_refuse_q || read_return_q;
  assign csr_rdata = ram_rd[0];
  assign csr_refused = write_refuse_q;

  // Split the new word into entries
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_hub[k] = data_q[8 * k + 7];
      new_index[k] = data_q[8 * k +: 6];
    end
  end

  // Check the new entries against each other
  always_comb begin
    pair_duplicate = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        if ((l > k) && new_hub[k] && new_hub[l] && (new_index[k] == new_index[l])) begin
          pair_duplicate = 1'b1;
        end
      end
    end
  end

  // Decode the table entries that the new word claims
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      new_select[j] = 1'b0;
      new_position[j] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (new_hub[k] && (new_index[k] == 6'(j))) begin
          new_select[j] = 1'b1;
          new_position[j] = 2'(k);
        end
      end
    end
  end

  // Compare every entry with the written word or the queried vertex
  // The comparators are shared, because map writes happen only in IDLE and
  // hub queries only in DRAIN.
  assign compare_word = write_busy ? word_q : hub_query_vertex[9:2];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      in_word[j] = entry_vertex_q[j][9:2] == compare_word;
      query_match[j] = entry_valid_q[j] && in_word[j] && (entry_vertex_q[j][1:0] == hub_query_vertex[1:0]);
    end
  end

  // Refuse an index held by a vertex outside the word
  assign table_conflict = |(new_select & entry_valid_q & ~in_word);

  // Update the hub table
  always_ff @(posedge clk) begin
    if (rst || map_clear_start) begin
      entry_valid_q <= '0;
    end else if (write_commit_q) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (new_select[j]) begin
          entry_valid_q[j] <= 1'b1;
        end else if (in_word[j]) begin
          entry_valid_q[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (write_commit_q && new_select[j]) begin
        entry_vertex_q[j] <= {word_q, new_position[j]};
      end
    end
  end

  // Read the table and answer the hub query
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid_q <= 1'b0;
      table_vertex_q <= 10'd0;
      hub_query_hit_q <= 1'b0;
    end else begin
      table_valid_q <= entry_valid_q[table_index];
      table_vertex_q <= entry_valid_q[table_index] ? entry_vertex_q[table_index] : 10'd0;
      hub_query_hit_q <= |query_match;
    end
  end

  assign table_valid = table_valid_q;
  assign table_vertex = table_vertex_q;
  assign hub_query_hit = hub_query_hit_q;

  // Arbitrate the macro ports
  assign serve_lookups = sequencer_state[1] || sequencer_state[2] || sequencer_state[3];
  assign ram_we = clearing_q || write_commit_q;
  assign ram_wd = clearing_q ? 32'd0 : data_q;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ram_ce[c] = clearing_q || write_commit_q || ((c == 0) && read_issue_q) || (serve_lookups && lookup_valid[c]);
      if (clearing_q) begin
        ram_addr[c] = clear_addr_q;
      end else if (write_commit_q || read_issue_q) begin
        ram_addr[c] = word_q;
      end else begin
        ram_addr[c] = lookup_addr[8 * c +: 8];
      end
    end
  end

  // Map copies
  for (genvar c = 0; c < 2; c++) begin : g_copy
    bwe_map_ram u_map_ram (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .ce(ram_ce[c]),
      .we(ram_we),
      .addr(ram_addr[c]),
      .wdata(ram_wd),
      .rdata(ram_rd[c]),
      .bist_start(bist_start),
      .bist_active(bist_active),
      .bist_op_valid(bist_op_valid),
      .bist_op_write(bist_op_write),
      .bist_op_addr(bist_op_addr),
      .bist_op_data(bist_op_data),
      .fail(bist_fail[c]),
      .fail_addr(bist_fail_addr[8 * c +: 8])
    );

    assign lookup_data[32 * c +: 32] = ram_rd[c];
  end

endmodule
