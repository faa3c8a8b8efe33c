// Top-level control plane
module bwe_control
  import bwe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  output logic                          core_rst,
  output logic                          slice_rst_n,
  output logic                          test_mode,
  input  logic                          csr_req,
  input  logic                          csr_we,
  input  logic [9:0]                    csr_addr,
  input  logic [31:0]                   csr_wdata,
  output logic                          csr_ack,
  output logic [31:0]                   csr_rdata,
  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  input  logic                          trst_n,
  output logic                          tdo,
  output logic                          start_request,
  output logic                          auto_start,
  output logic [5:0]                    pending_base,
  input  logic [5:0]                    active_base,
  input  logic [5:0]                    sequencer_state,
  input  logic                          map_clear_start,
  output logic                          map_clear_done,
  output logic                          bist_active,
  output logic                          bist_slice_start,
  input  logic [3:0]                    slice_bist_done,
  input  logic [4*SLICE_MACROS-1:0]     slice_bist_fail,
  input  logic [4*6*SLICE_MACROS-1:0]   slice_bist_fail_addr,
  output logic                          fifo_bist_start,
  output logic                          fifo_bist_active,
  output logic                          fifo_bist_op_valid,
  output logic                          fifo_bist_op_write,
  output logic [7:0]                    fifo_bist_op_addr,
  output logic [63:0]                   fifo_bist_op_data,
  input  logic [5:0]                    fifo_bist_fail,
  input  logic [47:0]                   fifo_bist_fail_addr,
  input  logic [1:0]                    accept_inc,
  input  logic [1:0]                    drop_inc,
  input  logic [1:0]                    stall_inc,
  input  logic                          tile_inc,
  input  logic [1:0]                    lookup_valid,
  input  logic [15:0]                   lookup_addr,
  output logic [63:0]                   lookup_data,
  input  logic [5:0]                    table_index,
  output logic                          table_valid,
  output logic [9:0]                    table_vertex,
  input  logic [9:0]                    hub_query_vertex,
  output logic                          hub_query_hit
);

  logic                     reg_rst;
  logic                     access_valid;
  logic                     access_write;
  logic [9:0]               access_addr;
  logic [31:0]              access_wdata;
  logic                     access_done;
  logic [31:0]              access_rdata;
  logic                     map_valid;
  logic                     map_write;
  logic [7:0]               map_addr;
  logic [31:0]              map_wdata;
  logic                     map_done;
  logic [31:0]              map_rdata;
  logic                     map_refused;
  logic                     bist_request;
  logic                     bist_start;
  logic                     bist_done;
  logic [9*MACRO_COUNT-1:0] bist_results;
  logic                     bist_op_valid;
  logic                     bist_op_write;
  logic [7:0]               bist_op_addr;
  logic [63:0]              bist_op_data;
  logic [1:0]               map_bist_fail;
  logic [15:0]              map_bist_fail_addr;

  // Resets
  bwe_core_reset u_core_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_rst(core_rst),
    .slice_rst_n(slice_rst_n)
  );

  bwe_reg_reset u_reg_reset (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_rst(reg_rst)
  );

  // Register port
  bwe_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  bwe_control_registers u_control_registers (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .start_request(start_request),
    .auto_start(auto_start),
    .pending_base(pending_base),
    .active_base(active_base),
    .sequencer_state(sequencer_state),
    .accept_inc(accept_inc),
    .drop_inc(drop_inc),
    .stall_inc(stall_inc),
    .tile_inc(tile_inc),
    .map_valid(map_valid),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .map_refused(map_refused)
  );

  // Hub map and hub table
  bwe_hub_map u_hub_map (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .sequencer_state(sequencer_state),
    .map_clear_start(map_clear_start),
    .map_clear_done(map_clear_done),
    .csr_valid(map_valid),
    .csr_write(map_write),
    .csr_addr(map_addr),
    .csr_wdata(map_wdata),
    .csr_done(map_done),
    .csr_rdata(map_rdata),
    .csr_refused(map_refused),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_data(lookup_data),
    .table_index(table_index),
    .table_valid(table_valid),
    .table_vertex(table_vertex),
    .hub_query_vertex(hub_query_vertex),
    .hub_query_hit(hub_query_hit),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .bist_fail(map_bist_fail),
    .bist_fail_addr(map_bist_fail_addr)
  );

  // Test access port
  bwe_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_request(bist_request),
    .bist_done(bist_done),
    .bist_results(bist_results)
  );

  // Memory BIST
  bwe_bist_controller u_bist_controller (
    .clk(core_clk),
    .rst(core_rst),
    .bist_request(bist_request),
    .bist_active(bist_active),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_results(bist_results),
    .bist_slice_start(bist_slice_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .slice_bist_fail_addr(slice_bist_fail_addr),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_addr(bist_op_addr),
    .bist_op_data(bist_op_data),
    .map_bist_fail(map_bist_fail),
    .map_bist_fail_addr(map_bist_fail_addr),
    .fifo_bist_fail(fifo_bist_fail),
    .fifo_bist_fail_addr(fifo_bist_fail_addr)
  );

  // Staging FIFO collars share the top engine
  assign fifo_bist_start = bist_start;
  assign fifo_bist_active = bist_active;
  assign fifo_bist_op_valid = bist_op_valid;
  assign fifo_bist_op_write = bist_op_write;
  assign fifo_bist_op_addr = bist_op_addr;
  assign fifo_bist_op_data = bist_op_data;

endmodule
