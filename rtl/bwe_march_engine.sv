// March C- memory test engine
module bwe_march_engine #(
  parameter int ADDR_BITS = 6,
  parameter int DEPTH = 64,
  parameter int PATTERN_BITS = 256
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  output logic                    active,
  output logic                    done,
  output logic                    op_valid,
  output logic                    op_write,
  output logic [ADDR_BITS-1:0]    op_addr,
  output logic [PATTERN_BITS-1:0] op_data
);

  localparam int BACKGROUNDS = 1 + $clog2(PATTERN_BITS);
  localparam int BACKGROUND_BITS = $clog2(BACKGROUNDS);
  localparam logic [BACKGROUND_BITS-1:0] LAST_BACKGROUND = BACKGROUND_BITS'(BACKGROUNDS - 1);
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);
  localparam int DRAIN_STAGES = 3;

  logic                       running_q;
  logic [BACKGROUND_BITS-1:0] background_q;
  logic [2:0]                 element_q;
  logic                       second_q;
  logic [ADDR_BITS-1:0]       addr_q;
  logic [DRAIN_STAGES-1:0]    drain_q;
  logic                       active_q;
  logic                       done_q;

  logic                    descending;
  logic                    two_operations;
  logic                    element_step;
  logic                    address_last;
  logic                    session_last;
  logic                    invert;
  logic                    write;
  logic [PATTERN_BITS-1:0] background_pattern;

  // Decode the current March element
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign two_operations = (element_q != 3'd0) && (element_q != 3'd5);
  assign element_step = !two_operations || second_q;
  assign address_last = descending ? (addr_q == '0) : (addr_q == LAST_ADDR);
  assign session_last = element_step && address_last && (element_q == 3'd5) && (background_q == LAST_BACKGROUND);

  // Select write and inverse data
  assign write = (element_q == 3'd0) || second_q;
  assign invert = second_q ? ((element_q == 3'd1) || (element_q == 3'd3)) : ((element_q == 3'd2) || (element_q == 3'd4));

  // Build the data background
  always_comb begin
    for (int i = 0; i < PATTERN_BITS; i++) begin
      background_pattern[i] = 1'b0;
      for (int k = 1; k < BACKGROUNDS; k++) begin
        if (background_q == BACKGROUND_BITS'(k)) begin
          background_pattern[i] = ((i >> (k - 1)) & 1) == 1;
        end
      end
    end
  end

  // Sequence state
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      background_q <= '0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      background_q <= '0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= '0;
    end else if (running_q) begin
      if (!element_step) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!address_last) begin
          addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
        end else if (element_q == 3'd5) begin
          element_q <= 3'd0;
          addr_q <= '0;
          if (background_q == LAST_BACKGROUND) begin
            running_q <= 1'b0;
          end else begin
            background_q <= background_q + 1'b1;
          end
        end else begin
          element_q <= element_q + 1'b1;
          addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? LAST_ADDR : '0;
        end
      end
    end
  end

  // Register the operation
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_addr <= '0;
    end else begin
      op_valid <= running_q && !start;
      op_write <= write;
      op_addr <= addr_q;
    end
  end

  always_ff @(posedge clk) begin
    op_data <= background_pattern ^ {PATTERN_BITS{invert}};
  end

  // Hold done until the collars have compared the last read
  always_ff @(posedge clk) begin
    if (rst || start) begin
      drain_q <= '0;
    end else begin
      drain_q <= {drain_q[DRAIN_STAGES-2:0], running_q && session_last};
    end
  end

  // Session flags
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (drain_q[DRAIN_STAGES-1]) begin
      active_q <= 1'b0;
    end
  end

  // Hold done until the next start
  // The flop has no reset, because a core reset must leave the last session's
  // result readable.
  always_ff @(posedge clk) begin
    if (start) begin
      done_q <= 1'b0;
    end else if (drain_q[DRAIN_STAGES-1]) begin
      done_q <= 1'b1;
    end
  end

  assign active = active_q;
  assign done = done_q;

endmodule
