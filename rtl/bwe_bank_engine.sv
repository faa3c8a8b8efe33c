// Bank read-modify-write engine
module bwe_bank_engine (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,

  // edge slots and commands from the dispatch registers
  input  logic [1:0] update_take,
  input  logic [11:0] update_word,
  input  logic [255:0] update_lanes,
  input  logic [15:0] update_mask,
  input  logic read_take,
  input  logic [5:0] read_word,
  input  logic clear_start,

  // word read by a command, in the cycle after its read edge
  output logic read_valid,
  output logic [255:0] read_data,

  // BIST
  input  logic bist_start,
  input  logic bist_active,
  input  logic bist_op_valid,
  input  logic bist_op_write,
  input  logic [5:0] bist_op_addr,
  input  logic [255:0] bist_op_data,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  // Select the slot for this bank
  logic update_issue;
  logic issue;
  logic [5:0] issue_word;
  logic [127:0] issue_lanes;
  logic [7:0] issue_mask;

  assign update_issue = update_take[0] | update_take[1];
  assign issue = update_issue | read_take;
  assign issue_word = read_take ? read_word : (update_take[0] ? update_word[5:0] : update_word[11:6]);
  assign issue_lanes = update_take[0] ? update_lanes[127:0] : update_lanes[255:128];
  assign issue_mask = update_take[0] ? update_mask[7:0] : update_mask[15:8];

  // Track each access through cycles 0 to 6
  logic [6:0] stage_valid;
  logic [2:0] stage_read;
  logic [5:0] stage_word [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_read <= {stage_read[1:0], read_take};
    stage_word[0] <= issue_word;
    for (int k = 1; k < 5; k++) begin
      stage_word[k] <= stage_word[k - 1];
    end
  end

  // Macro port registers
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic clear_active;
  logic clear_last;
  logic clearing;

  assign clear_last = (ram_addr == 6'd63);
  assign clearing = clear_start | clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      clear_active <= 1'b0;
    end else if (clear_start) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      clear_active <= 1'b1;
    end else if (clear_active & ~clear_last) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
    end else begin
      ram_ce <= issue | stage_valid[4];
      ram_we <= ~issue & stage_valid[4];
      clear_active <= 1'b0;
    end
  end

  // Address the read at issue and the write-back from cycle 4
  always_ff @(posedge clk) begin
    if (clear_start) begin
      ram_addr <= 6'd0;
    end else if (clear_active & ~clear_last) begin
      ram_addr <= ram_addr + 6'd1;
    end else if (issue) begin
      ram_addr <= issue_word;
    end else if (stage_valid[4]) begin
      ram_addr <= stage_word[4];
    end
  end

  // Macro and BIST collar
  logic [255:0] ram_read;
  logic [255:0] write_word;

  bwe_bank_ram u_ram (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .write_data(write_word),
    .read_data(ram_read),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  // Read data register
  logic read_clk;
  logic [255:0] read_q;

  bwe_clock_gate u_read_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= ram_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage_valid[1] & stage_read[1];
    end
  end

  assign read_data = read_q;

  // Edge lanes, held in cycles 0 and 1
  logic lanes_clk;
  logic [127:0] lanes_q;
  logic [7:0] mask_q;

  bwe_clock_gate u_lanes_gate (
    .clk(clk),
    .enable(update_issue),
    .test_enable(scan_en),
    .gated_clk(lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    lanes_q <= issue_lanes;
    mask_q <= issue_mask;
  end

  // Addends, held in cycles 2 and 3
  logic addend_clk;
  logic [15:0] addend_q [8];

  bwe_clock_gate u_addend_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(addend_clk)
  );

  // A disabled lane and every lane of a read add -0, which leaves any sum unchanged.
  // The adder takes a subnormal BF16 lane as zero with its sign.
  always_ff @(posedge addend_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (~mask_q[lane] | stage_read[1]) begin
        addend_q[lane] <= 16'h8000;
      end else begin
        addend_q[lane] <= lanes_q[16 * lane +: 16];
      end
    end
  end

  // Compare the word with the edges issued 2, 3 and 4 cycles earlier
  logic [2:0] forward_next;
  logic [2:0] forward_q;
  logic [2:0] forward_high_q;

  always_comb begin
    if (stage_valid[2] & (stage_word[2] == stage_word[0])) begin
      forward_next = 3'b001;
    end else if (stage_valid[3] & (stage_word[3] == stage_word[0])) begin
      forward_next = 3'b010;
    end else if (stage_valid[4] & (stage_word[4] == stage_word[0])) begin
      forward_next = 3'b100;
    end else begin
      forward_next = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    forward_q <= forward_next;
    forward_high_q <= forward_q;
  end

  // Select operand sources for the next cycle
  localparam int SOURCE_READ_LOW = 0;
  localparam int SOURCE_READ_HIGH = 1;
  localparam int SOURCE_DISTANCE2 = 2;
  localparam int SOURCE_DISTANCE3 = 3;
  localparam int SOURCE_DISTANCE4 = 4;

  logic [4:0] select_next;
  logic [4:0] select_q;

  // A read takes no source, so its adders add -0 to +0 and write back zero
  always_comb begin
    select_next = 5'd0;
    if (stage_valid[1] & ~stage_read[1]) begin
      select_next[SOURCE_DISTANCE2] = forward_q[0];
      select_next[SOURCE_DISTANCE3] = forward_q[1];
      select_next[SOURCE_DISTANCE4] = forward_q[2];
      select_next[SOURCE_READ_LOW] = (forward_q == 3'b000);
    end else if (stage_valid[2] & ~stage_read[2]) begin
      select_next[SOURCE_DISTANCE2] = forward_high_q[0];
      select_next[SOURCE_DISTANCE3] = forward_high_q[1];
      select_next[SOURCE_DISTANCE4] = forward_high_q[2];
      select_next[SOURCE_READ_HIGH] = (forward_high_q == 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select_next;
  end

  // Operand mux and adders, lanes 0-3 in cycle 2 and lanes 4-7 in cycle 3
  logic [127:0] result;
  logic [127:0] delay1_q;
  logic [127:0] delay2_q;
  logic [31:0] operand [4];
  logic [31:0] addend [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign operand[lane] = ({32{select_q[SOURCE_READ_LOW]}} & read_q[32 * lane +: 32])
                         | ({32{select_q[SOURCE_READ_HIGH]}} & read_q[32 * lane + 128 +: 32])
                         | ({32{select_q[SOURCE_DISTANCE2]}} & result[32 * lane +: 32])
                         | ({32{select_q[SOURCE_DISTANCE3]}} & delay1_q[32 * lane +: 32])
                         | ({32{select_q[SOURCE_DISTANCE4]}} & delay2_q[32 * lane +: 32]);

    assign addend[lane] = {(stage_valid[3] ? addend_q[lane + 4] : addend_q[lane]), 16'd0};

    bwe_fp32_add u_add (
      .clk(clk),
      .rst(rst),
      .test_enable(scan_en),
      .in_valid(stage_valid[2] | stage_valid[3]),
      .clear(clearing),
      .a(operand[lane]),
      .b(addend[lane]),
      .out_valid(),
      .result(result[32 * lane +: 32])
    );
  end

  // Delay the results by one and two cycles for the forwarding at distances 3 and 4.
  // The result holds lanes 0-3 in cycle 4 and lanes 4-7 in cycle 5, so each delay
  // stage holds an edge's two halves in consecutive cycles.
  logic delay1_clk;
  logic delay2_clk;

  bwe_clock_gate u_delay1_gate (
    .clk(clk),
    .enable(stage_valid[4] | stage_valid[5] | clearing),
    .test_enable(scan_en),
    .gated_clk(delay1_clk)
  );

  always_ff @(posedge delay1_clk) begin
    if (clearing) begin
      delay1_q <= 128'd0;
    end else begin
      delay1_q <= result;
    end
  end

  bwe_clock_gate u_delay2_gate (
    .clk(clk),
    .enable(stage_valid[5] | stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(delay2_clk)
  );

  always_ff @(posedge delay2_clk) begin
    delay2_q <= delay1_q;
  end

  // Write word straight from registers: lanes 4-7 from the adders, lanes 0-3 one cycle older
  assign write_word = {result, delay1_q};

endmodule
