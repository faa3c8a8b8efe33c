// Issue window of one edge input
module bwe_issue_window
  import bwe_pkg::*;
#(
  parameter int ENTRIES = 8,
  localparam int INDEX_BITS = $clog2(4 * TAIL_BANKS)
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst,
  input  logic                                  flush,
  input  logic                                  head_valid,
  input  logic [6:0]                            head_address,
  input  logic [7:0]                            head_mask,
  input  logic [1:0]                            head_slice,
  input  logic [2:0]                            head_bank,
  input  logic [5:0]                            head_word,
  input  logic                                  head_hub,
  input  logic [5:0]                            head_hub_index,
  input  logic                                  head_last,
  output logic                                  head_pop,
  input  logic [ENTRIES-1:0]                    issue_through,
  output logic [ENTRIES-1:0]                    entry_valid,
  output logic [ENTRIES-1:0]                    entry_hub,
  output logic [ENTRIES-1:0]                    entry_last,
  output logic [ENTRIES-1:0]                    entry_token,
  output logic [ENTRIES-1:0]                    entry_tail,
  output logic [ENTRIES-1:0][INDEX_BITS-1:0]    entry_index,
  output logic [ENTRIES-1:0][5:0]               entry_word,
  output logic [ENTRIES-1:0][7:0]               entry_mask,
  output logic [ENTRIES-1:0][6:0]               entry_address,
  output logic                                  oldest_valid,
  output logic [6:0]                            oldest_address
);

  localparam int FIELD_BITS = 4 + INDEX_BITS + 6 + 8 + 7;

  logic [FIELD_BITS-1:0]                 arrival;
  logic                                  arrival_token;
  logic                                  arrival_tail;
  logic [INDEX_BITS-1:0]                 arrival_index;
  logic [ENTRIES-1:0]                    valid_q;
  logic [ENTRIES-1:0][FIELD_BITS-1:0]    field_q;
  logic [ENTRIES-1:0]                    valid_next;
  logic [ENTRIES-1:0][FIELD_BITS-1:0]    field_next;
  logic                                  issued;

  // Number the arriving edge's tail bank across the slices
  assign arrival_token = head_mask == 8'd0;
  assign arrival_tail = !head_hub && !arrival_token;
  assign arrival_index = INDEX_BITS'(32'(head_slice) * TAIL_BANKS + 32'(head_bank));

  // Carry the hub index in the word of a hub edge
  assign arrival = {head_hub, head_last, arrival_token, arrival_tail, arrival_index, head_hub ? head_hub_index : head_word, head_mask, head_address};

  // Close the gap of the issued entry and append behind the youngest
  assign issued = issue_through[ENTRIES-1];
  assign head_pop = head_valid && (issued || !valid_q[ENTRIES-1]);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  upper_valid;
    logic                  lower_valid;
    logic [FIELD_BITS-1:0] upper_field;

    if (i == ENTRIES - 1) begin : g_youngest
      assign upper_valid = 1'b0;
      assign upper_field = arrival;
    end else begin : g_older
      assign upper_valid = valid_q[i + 1];
      assign upper_field = field_q[i + 1];
    end

    if (i == 0) begin : g_oldest
      assign lower_valid = 1'b1;
    end else begin : g_younger
      assign lower_valid = valid_q[i - 1];
    end

    // Take the next younger entry at and above the issued one
    assign valid_next[i] = issue_through[i] ? (upper_valid || (valid_q[i] && head_valid)) : (valid_q[i] || (lower_valid && head_valid));
    assign field_next[i] = issue_through[i] ? (upper_valid ? upper_field : arrival) : (valid_q[i] ? field_q[i] : arrival);

    // Entry fields
    assign entry_address[i] = field_q[i][6:0];
    assign entry_mask[i] = field_q[i][14:7];
    assign entry_word[i] = field_q[i][20:15];
    assign entry_index[i] = field_q[i][21 +: INDEX_BITS];
    assign entry_tail[i] = field_q[i][21 + INDEX_BITS];
    assign entry_token[i] = field_q[i][22 + INDEX_BITS];
    assign entry_last[i] = field_q[i][23 + INDEX_BITS];
    assign entry_hub[i] = field_q[i][24 + INDEX_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    field_q <= field_next;
  end

  assign entry_valid = valid_q;
  assign oldest_valid = valid_q[0];
  assign oldest_address = field_q[0][6:0];

endmodule
