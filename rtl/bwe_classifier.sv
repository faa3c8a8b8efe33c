// Hub or tail classifier
module bwe_classifier
  import bwe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        flush,
  input  logic        beat_valid,
  input  logic        beat_staged,
  input  logic        beat_token,
  input  logic [15:0] beat_dest,
  input  logic [7:0]  beat_mask,
  input  logic        beat_last,
  input  logic [6:0]  beat_address,
  output logic        lookup_valid,
  output logic [7:0]  lookup_addr,
  input  logic [31:0] lookup_data,
  output logic        edge_valid,
  output logic [6:0]  edge_address,
  output logic [7:0]  edge_mask,
  output logic [1:0]  edge_slice,
  output logic [2:0]  edge_bank,
  output logic [5:0]  edge_word,
  output logic        edge_hub,
  output logic [5:0]  edge_hub_index,
  output logic        edge_last
);

  logic [7:0] group;
  logic [2:0] bank;
  logic [5:0] word;
  logic       valid_q;
  logic       token_q;
  logic [6:0] address_q;
  logic [7:0] mask_q;
  logic [1:0] slice_q;
  logic [2:0] bank_q;
  logic [5:0] word_q;
  logic       last_q;
  logic [7:0] entry;

  // Look up the map word that holds the vertex
  assign lookup_valid = beat_valid;
  assign lookup_addr = beat_dest[9:2];

  // Split the vertex group over the tail banks
  assign group = beat_dest[9:2];
  assign bank = 3'(group % 8'(TAIL_BANKS));
  assign word = 6'(group / 8'(TAIL_BANKS));

  // Classifier register, waiting for the map word
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_staged;
    end
  end

  // Clear the mask of a last-only token, so it updates nothing
  always_ff @(posedge core_clk) begin
    token_q <= beat_token;
    address_q <= beat_address;
    mask_q <= beat_token ? 8'd0 : beat_mask;
    slice_q <= beat_dest[1:0];
    bank_q <= bank;
    word_q <= word;
    last_q <= beat_last;
  end

  // Tag the edge from its map entry
  assign entry = lookup_data[8 * slice_q +: 8];

  assign edge_valid = valid_q;
  assign edge_address = address_q;
  assign edge_mask = mask_q;
  assign edge_slice = slice_q;
  assign edge_bank = bank_q;
  assign edge_word = word_q;
  assign edge_hub = !token_q && entry[7];
  assign edge_hub_index = entry[5:0];
  assign edge_last = last_q;

endmodule
