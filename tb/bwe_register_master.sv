// Four-phase register port master
module bwe_register_master
  import bwe_register_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_we,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 2000;

  bwe_register_channel channel;

  initial begin
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 10'd0;
    csr_wdata = 32'd0;
  end

  // Run one access after another, dropping the request in a register reset
  always begin : server
    logic [42:0] request;
    int waited;
    int outcome;
    logic [31:0] data;
    @(posedge reg_clk);
    if (channel != null && channel.requests.size() > 0) begin
      request = channel.requests.pop_front();
      outcome = ACCESS_DONE;
      data = 32'd0;
      csr_req <= 1'b1;
      csr_we <= request[42];
      csr_addr <= request[41:32];
      csr_wdata <= request[31:0];

      // wait for the acknowledge
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          outcome = ACCESS_ABORTED;
        end else if (waited > ACK_TIMEOUT) begin
          outcome = ACCESS_TIMEOUT;
        end
      end while (!csr_ack && outcome == ACCESS_DONE);
      if (outcome == ACCESS_DONE) begin
        data = csr_rdata;
      end
      csr_req <= 1'b0;

      // wait for the acknowledge to fall
      waited = 0;
      while (outcome == ACCESS_DONE && csr_ack && reg_rst_n) begin
        @(posedge reg_clk);
        waited++;
        if (waited > ACK_TIMEOUT) begin
          outcome = ACCESS_TIMEOUT;
        end
      end
      channel.complete(data, outcome);
    end
  end

endmodule
