// Scan shift testbench for the top netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORT_EVERY = 1000;

  // ports of the engine
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [159:0] s0_axis_tdata;
  logic         s0_axis_tvalid;
  logic         s0_axis_tready;
  logic         s0_axis_tlast;
  logic [159:0] s1_axis_tdata;
  logic         s1_axis_tvalid;
  logic         s1_axis_tready;
  logic         s1_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [16:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         csr_req;
  logic         csr_we;
  logic [9:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  indigirka_bwe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s0_axis_tlast  (s0_axis_tlast),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s1_axis_tlast  (s1_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain definition
  int length [CHAINS];
  int inversions [CHAINS];
  int output_index [CHAINS];
  int longest;
  int cycles;
  int seed;

  // shift record
  bit pattern [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  int total_errors;

  // Read the chains from plusargs, which the runner takes from the chain file
  function automatic void read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      inversions[k] = 0;
      output_index[k] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", k), length[k]));
      void'($value$plusargs($sformatf("inversions%0d=%%d", k), inversions[k]));
      void'($value$plusargs($sformatf("out%0d=%%d", k), output_index[k]));
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = 2 * longest + 64;
    void'($value$plusargs("cycles=%d", cycles));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
  endfunction

  // Step the TAP once, changing TMS and TDI while TCK is low
  task automatic tap_step(input bit mode, input bit data);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  // Load SCAN_MODE (4'b0010) through the TAP pins, then park in Run-Test/Idle
  task automatic enter_scan_mode();
    logic [3:0] instruction;
    instruction = 4'b0010;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD / 2.0);

    // Walk from Test-Logic-Reset to Shift-IR
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    // Shift the instruction in, least significant bit first, leaving on the last
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i]);
    end

    // Update-IR sets test_mode on the falling edge, then idle with TCK stopped
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Give the next pattern bit of a chain from a per-chain generator
  function automatic bit next_bit(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  // Hold every other input at rest
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s0_axis_tdata = '0;
    s0_axis_tvalid = 1'b0;
    s0_axis_tlast = 1'b0;
    s1_axis_tdata = '0;
    s1_axis_tvalid = 1'b0;
    s1_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    int unsigned state [CHAINS];
    int expected;
    read_chains();
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || output_index[k] < 0 || output_index[k] >= CHAINS) begin
        $display("scan: no definition for chain %0d (length %0d, output %0d)", k, length[k], output_index[k]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end
    if (cycles > MAX_CYCLES || cycles <= longest) begin
      $display("scan: %0d cycles cannot unload the longest chain of %0d flops", cycles, longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Set test_mode through the TAP as the SCAN_MODE instruction does
    enter_scan_mode();
    if (dut.u_slice0.test_mode !== 1'b1 || dut.u_slice1.test_mode !== 1'b1 ||
        dut.u_slice2.test_mode !== 1'b1 || dut.u_slice3.test_mode !== 1'b1) begin
      $display("scan: test_mode did not reach every slice after SCAN_MODE");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan: SCAN_MODE loaded through the TAP at %0.1f ns, test_mode is 1 at every slice", $realtime);

    // Shift with scan_en held high
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E37_79B9 * (seed + k + 1);
      errors[k] = 0;
      checked[k] = 0;
      first_error[k] = -1;
    end
    #(SHIFT_PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Compare each output with the bit that entered its chain length cycles ago
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = pattern[k][cycle - length[k]] ^ inversions[k][0];
          checked[k]++;
          if (scan_out[output_index[k]] !== 1'(expected)) begin
            if (errors[k] == 0) begin
              first_error[k] = cycle;
              $display("scan: chain %0d: scan_out[%0d] is %b after %0d shifts, expected %0d", k, output_index[k], scan_out[output_index[k]], cycle, expected);
            end
            errors[k]++;
          end
        end
      end

      // Drive the next bit, then give the rising edge to both scan clocks
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k][cycle] = next_bit(state[k]);
        scan_in[k] = pattern[k][cycle];
      end
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      reg_clk = 1'b0;
      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("scan: chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %0d bits checked, all match", k, k, output_index[k], length[k], checked[k]);
      end else begin
        $display("scan: chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %0d of %0d bits differ, first after %0d shifts", k, k, output_index[k], length[k], errors[k], checked[k], first_error[k]);
      end
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
