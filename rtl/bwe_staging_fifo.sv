// Staging FIFO of one edge input
module bwe_staging_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         flush,
  input  logic         lanes_write,
  input  logic [127:0] lanes_write_data,
  input  logic         stage_push,
  output logic [6:0]   write_address,
  input  logic         edge_valid,
  input  logic [6:0]   edge_address,
  input  logic [7:0]   edge_mask,
  input  logic [1:0]   edge_slice,
  input  logic [2:0]   edge_bank,
  input  logic [5:0]   edge_word,
  input  logic         edge_hub,
  input  logic [5:0]   edge_hub_index,
  input  logic         edge_last,
  output logic         head_valid,
  output logic [6:0]   head_address,
  output logic [7:0]   head_mask,
  output logic [1:0]   head_slice,
  output logic [2:0]   head_bank,
  output logic [5:0]   head_word,
  output logic         head_hub,
  output logic [5:0]   head_hub_index,
  output logic         head_last,
  input  logic         head_pop,
  input  logic         lanes_read,
  input  logic [6:0]   lanes_read_address,
  output logic [127:0] lanes_read_data,
  input  logic         oldest_valid,
  input  logic [6:0]   oldest_address,
  output logic         space_available,
  output logic         empty,
  input  logic         bist_start,
  input  logic         bist_active,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [7:0]   bist_op_addr,
  input  logic [63:0]  bist_op_data,
  output logic [2:0]   bist_fail,
  output logic [23:0]  bist_fail_addr
);

  localparam int META_BITS = 27;

  // Four entries cover the loop from a meta read to its pop, so the window refills every cycle
  localparam int PREFETCH_DEPTH = 4;

  // Keep three slots free for the beats that a registered tready lets in
  localparam logic [6:0] FILL_LIMIT = 7'd124;

  logic                 clear;
  logic [6:0]           write_pointer_q;
  logic                 meta_write_q;
  logic [6:0]           meta_write_address_q;
  logic [META_BITS-1:0] meta_write_data_q;
  logic [6:0]           meta_written_q;
  logic [6:0]           read_pointer_q;
  logic                 read_start;
  logic                 meta_read_q;
  logic [6:0]           meta_read_address_q;
  logic                 meta_arrive_q;
  logic [63:0]          meta_read_data;
  logic [META_BITS-1:0] prefetch_q [PREFETCH_DEPTH];
  logic [1:0]           prefetch_write_q;
  logic [1:0]           prefetch_read_q;
  logic [2:0]           prefetch_count_q;
  logic [2:0]           prefetch_claimed;
  logic [6:0]           enter_pointer_q;
  logic                 pop_q;
  logic [1:0]           prefetch_read;
  logic [2:0]           prefetch_count;
  logic [6:0]           enter_pointer;
  logic [META_BITS-1:0] head;
  logic                 lanes_read_q;
  logic [6:0]           lanes_read_address_q;
  logic [6:0]           free_pointer_q;
  logic [6:0]           live;

  assign clear = core_rst || flush;

  // Write every beat's lanes from the input register, before its drop rules are known.
  // A beat that is not staged leaves the pointer in place, so the next beat overwrites it.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      write_pointer_q <= 7'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 7'(stage_push);
    end
  end

  assign write_address = write_pointer_q;

  // Meta write register
  always_ff @(posedge core_clk) begin
    if (clear) begin
      meta_write_q <= 1'b0;
    end else begin
      meta_write_q <= edge_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    meta_write_address_q <= edge_address;
    meta_write_data_q <= {edge_last, edge_hub_index, edge_hub, edge_word, edge_bank, edge_slice, edge_mask};
  end

  // Count meta words already in the register file
  always_ff @(posedge core_clk) begin
    if (clear) begin
      meta_written_q <= 7'd0;
    end else begin
      meta_written_q <= meta_written_q + 7'(meta_write_q);
    end
  end

  // Read meta words in order while the prefetch buffer has room
  assign prefetch_claimed = prefetch_count + 3'(meta_read_q) + 3'(meta_arrive_q);
  assign read_start = (read_pointer_q != meta_written_q) && (prefetch_claimed < 3'(PREFETCH_DEPTH));

  always_ff @(posedge core_clk) begin
    if (clear) begin
      read_pointer_q <= 7'd0;
      meta_read_q <= 1'b0;
      meta_arrive_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_q + 7'(read_start);
      meta_read_q <= read_start;
      meta_arrive_q <= meta_read_q;
    end
  end

  always_ff @(posedge core_clk) begin
    meta_read_address_q <= read_pointer_q;
  end

  // Prefetch buffer, its read side counting the last pop a cycle late
  always_ff @(posedge core_clk) begin
    if (clear) begin
      prefetch_write_q <= 2'd0;
      prefetch_read_q <= 2'd0;
      prefetch_count_q <= 3'd0;
      enter_pointer_q <= 7'd0;
      pop_q <= 1'b0;
    end else begin
      prefetch_write_q <= prefetch_write_q + 2'(meta_arrive_q);
      prefetch_read_q <= prefetch_read;
      prefetch_count_q <= prefetch_count + 3'(meta_arrive_q);
      enter_pointer_q <= enter_pointer;
      pop_q <= head_pop;
    end
  end

  // Take the window's pop off its late path into the pointers
  assign prefetch_read = prefetch_read_q + 2'(pop_q);
  assign prefetch_count = prefetch_count_q - 3'(pop_q);
  assign enter_pointer = enter_pointer_q + 7'(pop_q);

  always_ff @(posedge core_clk) begin
    if (meta_arrive_q) begin
      prefetch_q[prefetch_write_q] <= meta_read_data[META_BITS-1:0];
    end
  end

  assign head = prefetch_q[prefetch_read];
  assign head_valid = prefetch_count != 3'd0;
  assign head_address = enter_pointer;
  assign head_mask = head[7:0];
  assign head_slice = head[9:8];
  assign head_bank = head[12:10];
  assign head_word = head[18:13];
  assign head_hub = head[19];
  assign head_hub_index = head[25:20];
  assign head_last = head[26];

  // Read an edge's lanes by its slot when it issues, so the window carries no lanes
  always_ff @(posedge core_clk) begin
    if (clear) begin
      lanes_read_q <= 1'b0;
    end else begin
      lanes_read_q <= lanes_read;
    end
  end

  always_ff @(posedge core_clk) begin
    lanes_read_address_q <= lanes_read_address;
  end

  // Free a slot once every older entry has left the window
  always_ff @(posedge core_clk) begin
    if (clear) begin
      free_pointer_q <= 7'd0;
    end else begin
      free_pointer_q <= oldest_valid ? oldest_address : enter_pointer;
    end
  end

  assign live = write_pointer_q - free_pointer_q;
  assign space_available = live <= FILL_LIMIT;
  assign empty = write_pointer_q == enter_pointer;

  // Lanes 0 to 3
  bwe_fifo_ram u_lanes_low (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .wen(lanes_write),
    .waddr(write_pointer_q),
    .wdata(lanes_write_data[63:0]),
    .wmask({64{1'b1}}),
    .ren(lanes_read_q),
    .raddr(lanes_read_address_q),
    .rdata(lanes_read_data[63:0]),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .fail(bist_fail[0]),
    .fail_addr(bist_fail_addr[7:0])
  );

  // Lanes 4 to 7
  bwe_fifo_ram u_lanes_high (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .wen(lanes_write),
    .waddr(write_pointer_q),
    .wdata(lanes_write_data[127:64]),
    .wmask({64{1'b1}}),
    .ren(lanes_read_q),
    .raddr(lanes_read_address_q),
    .rdata(lanes_read_data[127:64]),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .fail(bist_fail[1]),
    .fail_addr(bist_fail_addr[15:8])
  );

  // Mask, vertex, hub and last flags
  bwe_fifo_ram u_meta (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .wen(meta_write_q),
    .waddr(meta_write_address_q),
    .wdata({{(64 - META_BITS){1'b0}}, meta_write_data_q}),
    .wmask({64{1'b1}}),
    .ren(meta_read_q),
    .raddr(meta_read_address_q),
    .rdata(meta_read_data),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .fail(bist_fail[2]),
    .fail_addr(bist_fail_addr[23:16])
  );

endmodule
