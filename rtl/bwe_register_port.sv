// Register port front end and clock crossing
module bwe_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [9:0] ERROR_ADDR = 10'd259;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  // reg_clk side
  port_state_t port_state_q;
  logic        request_q;
  logic        hold_write_q;
  logic [9:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        interrupted_q;
  logic        core_ready_sync;
  logic        done_sync;
  logic        error_read;
  logic        error_clear;

  // core_clk side
  logic        request_sync;
  logic        request_previous_q;
  logic        core_ready_q;
  logic        done_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [9:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_start;

  // Synchronise the core state into reg_clk
  bwe_sync #(
    .WIDTH(1)
  ) u_sync_ready (
    .clk(reg_clk),
    .data_in(core_ready_q),
    .data_out(core_ready_sync)
  );

  bwe_sync #(
    .WIDTH(1)
  ) u_sync_done (
    .clk(reg_clk),
    .data_in(done_q),
    .data_out(done_sync)
  );

  // Decode the interrupted-access bit of ERROR
  assign error_read = !hold_write_q && (hold_addr_q == ERROR_ADDR);
  assign error_clear = hold_write_q && (hold_addr_q == ERROR_ADDR) && hold_wdata_q[2];

  // Run the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state_q <= PORT_IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      interrupted_q <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (csr_req && core_ready_sync && !done_sync) begin
            request_q <= 1'b1;
            port_state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_sync) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= {access_rdata[31:3], access_rdata[2] || (error_read && interrupted_q), access_rdata[1:0]};
            if (error_clear) begin
              interrupted_q <= 1'b0;
            end
            port_state_q <= PORT_ACK;
          end else if (!core_ready_sync) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= 32'd0;
            interrupted_q <= 1'b1;
            port_state_q <= PORT_ACK;
          end
        end
        default: begin
          if (!csr_req) begin
            ack_q <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command while the request is up
  always_ff @(posedge reg_clk) begin
    if ((port_state_q == PORT_IDLE) && csr_req) begin
      hold_write_q <= csr_we;
      hold_addr_q <= csr_addr;
      hold_wdata_q <= csr_wdata;
    end
  end

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;

  // Synchronise the request into core_clk
  bwe_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(core_clk),
    .data_in(request_q),
    .data_out(request_sync)
  );

  // Flag the core out of reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  // Follow the request level through core resets
  // This flop has no reset, so a request level that rose before or during a
  // core reset shows no rising edge afterwards and is not performed again.
  always_ff @(posedge core_clk) begin
    request_previous_q <= request_sync;
  end

  // Start an access on a rising request level
  assign access_start = request_sync && !request_previous_q;

  // Perform each request once and return a done level
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_start;
      if (access_done) begin
        done_q <= request_sync;
      end else if (!request_sync) begin
        done_q <= 1'b0;
      end
    end
  end

  // Capture the held command
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_write_q <= hold_write_q;
      access_addr_q <= hold_addr_q;
      access_wdata_q <= hold_wdata_q;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
