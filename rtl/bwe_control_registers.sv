// Control and status registers
module bwe_control_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        start_request,
  output logic        auto_start,
  output logic [5:0]  pending_base,
  input  logic [5:0]  active_base,
  input  logic [5:0]  sequencer_state,
  input  logic [1:0]  accept_inc,
  input  logic [1:0]  drop_inc,
  input  logic [1:0]  stall_inc,
  input  logic        tile_inc,
  output logic        map_valid,
  output logic        map_write,
  output logic [7:0]  map_addr,
  output logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic [31:0] map_rdata,
  input  logic        map_refused
);

  localparam logic [9:0] CTRL_ADDR = 10'd256;
  localparam logic [9:0] TILE_BASE_ADDR = 10'd257;
  localparam logic [9:0] STATUS_ADDR = 10'd258;
  localparam logic [9:0] ERROR_ADDR = 10'd259;
  localparam logic [9:0] ACCEPT0_ADDR = 10'd260;
  localparam logic [9:0] ACCEPT1_ADDR = 10'd261;
  localparam logic [9:0] DROP0_ADDR = 10'd262;
  localparam logic [9:0] DROP1_ADDR = 10'd263;
  localparam logic [9:0] STALL0_ADDR = 10'd264;
  localparam logic [9:0] STALL1_ADDR = 10'd265;
  localparam logic [9:0] TILES_ADDR = 10'd266;

  logic        done_q;
  logic [31:0] rdata_q;
  logic        start_request_q;
  logic        auto_start_q;
  logic [5:0]  pending_base_q;
  logic        map_busy_q;
  logic        map_duplicate_q;
  logic        map_valid_q;
  logic [31:0] accept_count_q [2];
  logic [31:0] drop_count_q [2];
  logic [31:0] stall_count_q [2];
  logic [31:0] tile_count_q;
  logic        map_access;
  logic        engine_idle;
  logic [31:0] read_value;

  assign map_access = access_addr[9:8] == 2'd0;
  assign engine_idle = sequencer_state[0];

  // Select the register to read
  always_comb begin
    case (access_addr)
      CTRL_ADDR: read_value = {30'd0, auto_start_q, 1'b0};
      TILE_BASE_ADDR: read_value = {26'd0, pending_base_q};
      STATUS_ADDR: read_value = {18'd0, active_base, 2'd0, sequencer_state};
      ERROR_ADDR: read_value = {30'd0, map_duplicate_q, map_busy_q};
      ACCEPT0_ADDR: read_value = accept_count_q[0];
      ACCEPT1_ADDR: read_value = accept_count_q[1];
      DROP0_ADDR: read_value = drop_count_q[0];
      DROP1_ADDR: read_value = drop_count_q[1];
      STALL0_ADDR: read_value = stall_count_q[0];
      STALL1_ADDR: read_value = stall_count_q[1];
      TILES_ADDR: read_value = tile_count_q;
      default: read_value = 32'd0;
    endcase
  end

  // Perform one access
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      start_request_q <= 1'b0;
      auto_start_q <= 1'b0;
      pending_base_q <= 6'd0;
      map_busy_q <= 1'b0;
      map_duplicate_q <= 1'b0;
      map_valid_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      start_request_q <= 1'b0;
      map_valid_q <= 1'b0;

      // Forward a map access or refuse it outside IDLE
      if (access_valid && map_access) begin
        if (engine_idle) begin
          map_valid_q <= 1'b1;
        end else begin
          map_busy_q <= 1'b1;
          done_q <= 1'b1;
        end
      end

      // Return the map result
      if (map_done) begin
        done_q <= 1'b1;
        if (map_refused) begin
          map_duplicate_q <= 1'b1;
        end
      end

      // Read or write a control register
      if (access_valid && !map_access) begin
        done_q <= 1'b1;
        if (access_write && (access_addr == CTRL_ADDR)) begin
          start_request_q <= access_wdata[0];
          auto_start_q <= access_wdata[1];
        end
        if (access_write && (access_addr == TILE_BASE_ADDR)) begin
          pending_base_q <= access_wdata[5:0];
        end

        // Clear the error bits written with 1
        if (access_write && (access_addr == ERROR_ADDR) && access_wdata[0]) begin
          map_busy_q <= 1'b0;
        end
        if (access_write && (access_addr == ERROR_ADDR) && access_wdata[1]) begin
          map_duplicate_q <= 1'b0;
        end
      end
    end
  end

  // Hold the read data of the last access
  // This register has no reset: a core reset that arrives while the done level
  // is still crossing into reg_clk must not change the data it qualifies.
  always_ff @(posedge clk) begin
    if (access_valid && map_access && !engine_idle) begin
      rdata_q <= 32'd0;
    end else if (map_done) begin
      rdata_q <= access_write ? 32'd0 : map_rdata;
    end else if (access_valid && !map_access) begin
      rdata_q <= access_write ? 32'd0 : read_value;
    end
  end

  // Count beats, stalls and tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        accept_count_q[i] <= 32'd0;
        drop_count_q[i] <= 32'd0;
        stall_count_q[i] <= 32'd0;
      end
      tile_count_q <= 32'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        accept_count_q[i] <= accept_count_q[i] + 32'(accept_inc[i]);
        drop_count_q[i] <= drop_count_q[i] + 32'(drop_inc[i]);
        stall_count_q[i] <= stall_count_q[i] + 32'(stall_inc[i]);
      end
      tile_count_q <= tile_count_q + 32'(tile_inc);
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;
  assign start_request = start_request_q;
  assign auto_start = auto_start_q;
  assign pending_base = pending_base_q;
  assign map_valid = map_valid_q;
  assign map_write = access_write;
  assign map_addr = access_addr[7:0];
  assign map_wdata = access_wdata;

endmodule
