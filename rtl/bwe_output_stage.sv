// Output FIFO and stream register
module bwe_output_stage
  import bwe_pkg::*;
#(
  parameter int DEPTH = 14
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flush,
  input  logic         scan_en,
  input  logic [5:0]   active_base,

  // entry reservation by merge and drain reads
  input  logic         reserve,
  output logic         entry_available,

  // drain words from slice 0 and from slices 1 to 3 through slice 1
  input  logic         s0_rdo_valid,
  input  logic [255:0] s0_rdo_data,
  input  logic [9:0]   s0_rdo_vertex,
  input  logic         chain_rdo_valid,
  input  logic [255:0] chain_rdo_data,
  input  logic [9:0]   chain_rdo_vertex,

  // merged hub beats
  input  logic         beat_write,
  input  logic [255:0] beat_data,
  input  logic [9:0]   beat_vertex,

  // output stream
  output logic [255:0] m_axis_tdata,
  output logic [16:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         tile_end
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [9:0] LAST_BEAT = 10'(TILE_VERTICES - 1);

  typedef struct packed {
    logic         last;
    logic         hub;
    logic [9:0]   vertex;
    logic [255:0] data;
  } entry_t;

  logic                    s0_valid_q;
  logic                    chain_valid_q;
  logic [265:0]            s0_word_q;
  logic [265:0]            chain_word_q;

  logic                    write;
  logic [9:0]              written_q;
  logic                    write_last;
  entry_t                  write_entry;
  entry_t                  entries [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        write_select_q;
  logic [DEPTH-1:0]        read_select_q;
  logic [COUNT_BITS-1:0]   stored_q;
  logic                    stored_any_q;
  logic [COUNT_BITS-1:0]   reserved_q;
  logic [COUNT_BITS-1:0]   stored_kept;
  logic [COUNT_BITS-1:0]   stored_popped;
  logic [COUNT_BITS-1:0]   reserved_kept;
  logic [COUNT_BITS-1:0]   reserved_popped;

  logic                    load;
  logic                    valid_q;
  logic                    last_q;
  logic                    held_q;
  entry_t                  head;

  // Register the drain words at the pins
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s0_valid_q <= 1'b0;
      chain_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= s0_rdo_valid;
      chain_valid_q <= chain_rdo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s0_word_q <= {s0_rdo_vertex, s0_rdo_data};
    chain_word_q <= {chain_rdo_vertex, chain_rdo_data};
  end

  // Select the one writer of this cycle
  assign write = s0_valid_q || chain_valid_q || beat_write;
  assign write_last = written_q == LAST_BEAT;
  assign write_entry = ({$bits(entry_t){s0_valid_q}} & {write_last, 1'b0, s0_word_q})
                     | ({$bits(entry_t){chain_valid_q}} & {write_last, 1'b0, chain_word_q})
                     | ({$bits(entry_t){beat_write}} & {write_last, 1'b1, beat_vertex, beat_data});

  // Count the tile's beats in write order to mark tlast
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      written_q <= '0;
    end else if (write) begin
      written_q <= write_last ? '0 : written_q + 1'b1;
    end
  end

  // Write one entry, clocking only that entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bwe_clock_gate u_gate (
      .clk(core_clk),
      .enable(write && write_select_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= write_entry;
    end

    assign entries[i] = entry_q;
  end

  // Read the head through a one-hot AND-OR, which maps better than a binary mux
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({$bits(entry_t){read_select_q[i]}} & entries[i]);
    end
  end

  // Prepare both outcomes of a pop, because m_axis_tready arrives late in the cycle
  assign stored_kept = stored_q + COUNT_BITS'(write);
  assign stored_popped = stored_kept - 1'b1;
  assign reserved_kept = reserved_q + COUNT_BITS'(reserve);
  assign reserved_popped = reserved_kept - 1'b1;

  // Pointers and occupancy
  assign load = stored_any_q && !flush && (!valid_q || m_axis_tready);
  assign entry_available = reserved_q != COUNT_BITS'(DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      stored_q <= '0;
      stored_any_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      if (write) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (load) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      stored_q <= load ? stored_popped : stored_kept;
      stored_any_q <= load ? stored_popped != '0 : stored_kept != '0;
      reserved_q <= load ? reserved_popped : reserved_kept;
    end
  end

  // Output register, loaded by enable rather than behind a clock gate. The
  // enable follows m_axis_tready, whose budget leaves 45% of the period
  // inside, and a gate in front of 273 flops is clocked well ahead of them:
  // the first clock trees of the top missed that gate's enable by 184 ps and
  // 206 ps at SS.
  always_ff @(posedge core_clk) begin
    if (load) begin
      m_axis_tdata <= head.data;
      m_axis_tuser <= {head.hub, active_base, head.vertex};
    end
  end

  // Keep a presented beat through a flush until it is accepted, since an
  // AXI4-Stream source may not withdraw tvalid without a transfer
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
      last_q <= head.last;
    end else if (m_axis_tready) begin
      valid_q <= 1'b0;
    end
  end

  // Mark a beat that a flush finds presented, since it belongs to the
  // abandoned tile and its transfer must not end the tile after the flush
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held_q <= 1'b0;
    end else if (valid_q && m_axis_tready) begin
      held_q <= 1'b0;
    end else if (flush && valid_q) begin
      held_q <= 1'b1;
    end
  end

  // End the tile at the transfer of its own tlast beat
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tile_end <= 1'b0;
    end else begin
      tile_end <= valid_q && m_axis_tready && last_q && !held_q;
    end
  end

  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = last_q;

endmodule
