// Four-state reset testbench
module bwe_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bwe_pkg::*;

  // clocks
  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real REG_START = 0.37;
  localparam real TCK_START = 3.1;

  // minimum reset lengths of the specification, section Resets
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_REG_EDGES = 4;
  localparam real REG_RESET_LENGTH = 16.0;
  localparam int REG_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CORE_CYCLES = 8;
  localparam real TRST_LENGTH = 20.0;

  // run lengths in core cycles
  localparam int PRE_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 512;
  localparam int IDLE_CYCLES = 2000;
  localparam int RECHECK_CYCLES = 256;

  // Control outputs, checked at every rising edge of every clock. Left out:
  // m_axis_tdata and m_axis_tuser are data, qualified by m_axis_tvalid.
  // csr_rdata is data, defined only while csr_ack is 1.
  // scan_out is a scan data path, meaningful only in shift.
  localparam int CONTROLS = 6;

  // Start the clocks low in their declarations, so that time 0 sees no falling edge
  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   tck = 1'b0;

  // ports of the engine
  logic                   core_rst_n;
  logic                   reg_rst_n;
  logic [159:0]           s0_axis_tdata;
  logic                   s0_axis_tvalid;
  logic                   s0_axis_tready;
  logic                   s0_axis_tlast;
  logic [159:0]           s1_axis_tdata;
  logic                   s1_axis_tvalid;
  logic                   s1_axis_tready;
  logic                   s1_axis_tlast;
  logic [255:0]           m_axis_tdata;
  logic [16:0]            m_axis_tuser;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;
  logic                   csr_req;
  logic                   csr_we;
  logic [9:0]             csr_addr;
  logic [31:0]            csr_wdata;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   trst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // checker state
  logic [CONTROLS-1:0] controls;
  bit                  checking;
  string               phase;
  int                  samples;
  int                  unknown_samples;
  int                  unknown_count [CONTROLS];
  realtime             first_unknown [CONTROLS];
  int                  core_edges_in_core_reset;
  int                  reg_edges_in_core_reset;
  int                  reg_edges_in_reg_reset;
  int                  core_edges_in_reg_reset;
  int                  errors;

  indigirka_bwe u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s0_axis_tdata(s0_axis_tdata),
    .s0_axis_tvalid(s0_axis_tvalid),
    .s0_axis_tready(s0_axis_tready),
    .s0_axis_tlast(s0_axis_tlast),
    .s1_axis_tdata(s1_axis_tdata),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s1_axis_tready(s1_axis_tready),
    .s1_axis_tlast(s1_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_START);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #(TCK_START);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // Count the clock edges that each reset sees
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_edges_in_core_reset++;
    end
    if (reg_rst_n === 1'b0) begin
      core_edges_in_reg_reset++;
    end
  end

  always @(posedge reg_clk) begin
    if (core_rst_n === 1'b0) begin
      reg_edges_in_core_reset++;
    end
    if (reg_rst_n === 1'b0) begin
      reg_edges_in_reg_reset++;
    end
  end

  // Name the control outputs in the order of controls
  function automatic string control_name(int index);
    case (index)
      0: return "s0_axis_tready";
      1: return "s1_axis_tready";
      2: return "m_axis_tvalid";
      3: return "m_axis_tlast";
      4: return "csr_ack";
      default: return "tdo";
    endcase
  endfunction

  // Check the control outputs
  assign controls = {tdo, csr_ack, m_axis_tlast, m_axis_tvalid, s1_axis_tready, s0_axis_tready};

  always @(posedge core_clk or posedge reg_clk or posedge tck) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown_samples++;
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("  unknown: %s is %b at %0.3f ns in %s", control_name(i), controls[i], $realtime, phase);
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // Count the bits of a data output that are X or Z
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_data(string when);
    $display("  data outputs %s: X or Z bits in m_axis_tdata %0d of 256, m_axis_tuser %0d of 17, csr_rdata %0d of 32, scan_out %0d of %0d",
             when,
             unknown_bits(m_axis_tdata, 256),
             unknown_bits(256'(m_axis_tuser), 17),
             unknown_bits(256'(csr_rdata), 32),
             unknown_bits(256'(scan_out), SCAN_CHAINS),
             SCAN_CHAINS);
  endtask

  task automatic report_controls(string when);
    string line;
    line = "";
    for (int i = 0; i < CONTROLS; i++) begin
      line = {line, $sformatf(" %s=%b", control_name(i), controls[i])};
    end
    $display("  control outputs %s:%s", when, line);
  endtask

  task automatic run_phase(string name, int cycles);
    int samples_before;
    int unknown_before;
    phase = name;
    samples_before = samples;
    unknown_before = unknown_samples;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    $display("Phase %s: %0d core cycles, %0d samples, %0d with an unknown control output",
             name, cycles, samples - samples_before, unknown_samples - unknown_before);
  endtask

  // Stimulus
  initial begin
    checking = 1'b0;
    phase = "reset";
    samples = 0;
    unknown_samples = 0;
    errors = 0;
    core_edges_in_core_reset = 0;
    reg_edges_in_core_reset = 0;
    reg_edges_in_reg_reset = 0;
    core_edges_in_reg_reset = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
    end

    // Drive every input to its idle value, with the resets released
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    s0_axis_tdata = '0;
    s0_axis_tvalid = 1'b0;
    s0_axis_tlast = 1'b0;
    s1_axis_tdata = '0;
    s1_axis_tvalid = 1'b0;
    s1_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Run the clocks over the uninitialised state
    $display("Running %0d core cycles from the uninitialised state", PRE_RESET_CYCLES);
    repeat (PRE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #0.1;
    report_controls("before reset");

    // Assert the three resets together, each for its minimum length
    $display("Asserting core_rst_n for %0.3f ns, reg_rst_n for %0.3f ns and trst_n for %0.3f ns at %0.3f ns",
             CORE_RESET_CYCLES * CORE_PERIOD, REG_RESET_LENGTH, TRST_LENGTH, $realtime);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(REG_RESET_LENGTH);
        reg_rst_n = 1'b1;
      end
      begin
        #(TRST_LENGTH);
        trst_n = 1'b1;
      end
    join
    $display("Resets released at %0.3f ns", $realtime);
    $display("  core_rst_n saw %0d core_clk and %0d reg_clk rising edges", core_edges_in_core_reset, reg_edges_in_core_reset);
    $display("  reg_rst_n saw %0d reg_clk and %0d core_clk rising edges", reg_edges_in_reg_reset, core_edges_in_reg_reset);

    // Hold the stimulus itself to the minimum lengths
    if (core_edges_in_core_reset < CORE_RESET_CYCLES || reg_edges_in_core_reset < CORE_RESET_REG_EDGES) begin
      $display("  error: core_rst_n was shorter than the specification's minimum");
      errors++;
    end
    if (reg_edges_in_reg_reset < REG_RESET_REG_CYCLES || core_edges_in_reg_reset < REG_RESET_CORE_CYCLES) begin
      $display("  error: reg_rst_n was shorter than the specification's minimum");
      errors++;
    end

    // Check through CLEAR into IDLE, over an idle stretch and once more after it
    checking = 1'b1;
    run_phase("after reset", SETTLE_CYCLES);
    report_controls("after reset");
    report_data("after reset");
    run_phase("idle", IDLE_CYCLES);
    run_phase("after idle", RECHECK_CYCLES);
    report_controls("after idle");
    report_data("after idle");
    checking = 1'b0;

    // Summarise
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("  %s was unknown in %0d samples, first at %0.3f ns", control_name(i), unknown_count[i], first_unknown[i]);
        errors++;
      end
    end
    if (samples == 0) begin
      $display("  error: no samples were taken");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fourstate: %0d control outputs known in all %0d samples after reset", CONTROLS, samples);
      $finish;
    end
    $display("FAIL fourstate: %0d errors, %0d of %0d samples with an unknown control output", errors, unknown_samples, samples);
    $fatal(1, "unknown control output after reset");
  end

endmodule
