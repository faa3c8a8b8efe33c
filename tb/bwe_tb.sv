// Indigirka-BWE top-level testbench
module bwe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bwe_pkg::*;
  import bwe_model_pkg::*;
  import bwe_stimulus_pkg::*;
  import bwe_register_pkg::*;
  import bwe_tap_pkg::*;
  import bwe_report_pkg::*;
  import bwe_number_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real REG_START = 0.37;
  localparam real CORE_PERIOD_SLOW = 9.7;
  localparam real TRST_LENGTH = 20.001;
  localparam int NV = TILE_VERTICES;
  localparam longint STEADY_START = 26000;
  localparam longint RESET_REACH = 8;
  localparam int TILE_TIMEOUT = 400000;
  localparam longint BIST_CYCLE_SLACK = 250;
  localparam int DENSE_CASES = 128;
  localparam int BANK_BITS = 256;
  localparam int BANK_WORDS = 64;
  localparam int HUB_TOKEN_ROUNDS = 9;

  // run settings
  real core_period;
  string test_name;
  longint unsigned seed;
  longint cycle;
  longint watchdog_limit;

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
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  bwe_edge_source u_source0 (
    .core_clk (core_clk),
    .tdata    (s0_axis_tdata),
    .tvalid   (s0_axis_tvalid),
    .tlast    (s0_axis_tlast),
    .tready   (s0_axis_tready)
  );

  bwe_edge_source u_source1 (
    .core_clk (core_clk),
    .tdata    (s1_axis_tdata),
    .tvalid   (s1_axis_tvalid),
    .tlast    (s1_axis_tlast),
    .tready   (s1_axis_tready)
  );

  bwe_register_master u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  bwe_tap_master u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  bwe_model model;
  bwe_stimulus stimulus;
  bwe_stimulus ready_random;
  bwe_register_channel registers;
  bwe_tap_channel tap;

  // scan held off
  assign scan_en = 1'b0;
  assign scan_in = 16'd0;

  // clocks with unrelated phases
  initial begin
    core_clk = 1'b0;
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_START);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Report a mismatch with the core cycle
  function automatic void fail(string text);
    bwe_report::fail($sformatf("core cycle %0d: %s", cycle, text));
  endfunction

  function automatic void note(string text);
    $display("bench: %s (%0.1f ns, core cycle %0d)", text, $realtime, cycle);
  endfunction

  // core-domain monitor and output sink
  longint core_reset_cycle;
  int ready_percent;
  int tiles_seen;
  int output_beats;
  longint output_last_cycle;
  longint first_accept_cycle;
  longint last_accept_cycle;
  realtime first_accept_time;
  realtime last_accept_time;
  longint accepted_beats;
  longint steady_beats;
  longint steady_start_cycle;
  longint tlast_cycle [2];
  bit output_stalled;
  logic [255:0] stalled_data;
  logic [16:0] stalled_user;
  logic stalled_last;
  int output_beat_limit;
  bit abandoned_held;
  logic [255:0] abandoned_data;
  logic [16:0] abandoned_user;
  logic abandoned_last;
  int abandoned_taken;

  initial begin
    cycle = 0;
    watchdog_limit = 0;
    core_reset_cycle = 0;
    ready_percent = 100;
    tiles_seen = 0;
    output_beats = 0;
    output_last_cycle = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    first_accept_time = 0;
    last_accept_time = 0;
    accepted_beats = 0;
    steady_beats = 0;
    steady_start_cycle = 0;
    tlast_cycle[0] = 0;
    tlast_cycle[1] = 0;
    output_stalled = 0;
    stalled_data = 256'd0;
    stalled_user = 17'd0;
    stalled_last = 1'b0;
    output_beat_limit = -1;
    abandoned_held = 0;
    abandoned_data = 256'd0;
    abandoned_user = 17'd0;
    abandoned_last = 1'b0;
    abandoned_taken = 0;
    m_axis_tready = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  function automatic void edge_taken(int input_index, logic [159:0] data, bit last);
    string problem;
    problem = model.edge_accepted(input_index, data, last);
    if (problem != "") begin
      fail(problem);
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
      first_accept_time = $realtime;
    end
    last_accept_cycle = cycle;
    last_accept_time = $realtime;
    accepted_beats++;
    if (cycle >= first_accept_cycle + STEADY_START) begin
      steady_beats++;
    end
    if (last) begin
      tlast_cycle[input_index] = cycle;
    end
  endfunction

  function automatic void output_taken();
    string problem;
    problem = model.output_accepted(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    if (problem != "") begin
      fail(problem);
    end
    output_beats++;
    if (m_axis_tlast) begin
      tiles_seen++;
      output_last_cycle = cycle;
    end
  endfunction

  // Discard the beat of an abandoned tile, which must not have changed
  function automatic void abandoned_beat_taken();
    if (m_axis_tdata != abandoned_data || m_axis_tuser != abandoned_user || m_axis_tlast != abandoned_last) begin
      fail($sformatf("the beat taken after a BIST request is not the one presented at the request: vertex %0d tlast %b, expected vertex %0d tlast %b", m_axis_tuser[9:0], m_axis_tlast, abandoned_user[9:0], abandoned_last));
    end
    abandoned_held = 0;
    abandoned_taken++;
    note($sformatf("beat of the abandoned tile taken and discarded, vertex %0d tlast %b", m_axis_tuser[9:0], m_axis_tlast));
  endfunction

  // Tell the model of a BIST request
  // A beat presented at the request belongs to the abandoned tile, so the sink
  // discards it when it is taken. Keep m_axis_tready low across the request,
  // because a beat taken in the cycles before the core sees it may still count.
  function automatic void bist_requested();
    if (!model.idle() && core_rst_n && m_axis_tvalid) begin
      abandoned_held = 1;
      abandoned_data = m_axis_tdata;
      abandoned_user = m_axis_tuser;
      abandoned_last = m_axis_tlast;
    end
    model.bist_session();
  endfunction

  // Judge the stream ports once the core reset has reached them
  always @(posedge core_clk) begin
    cycle++;
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if (!core_rst_n) begin
      output_stalled = 0;
      abandoned_held = 0;
      if (cycle - core_reset_cycle >= RESET_REACH && (s0_axis_tready || s1_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("a stream port is active in core reset: tready %b%b, m_axis_tvalid %b", s1_axis_tready, s0_axis_tready, m_axis_tvalid));
      end
    end else if (cycle - core_reset_cycle >= RESET_REACH) begin
      model.edge_cycle(0, s0_axis_tvalid, s0_axis_tready, s1_axis_tready);
      model.edge_cycle(1, s1_axis_tvalid, s1_axis_tready, s0_axis_tready);
      if (s0_axis_tvalid && s0_axis_tready) begin
        edge_taken(0, s0_axis_tdata, s0_axis_tlast);
      end
      if (s1_axis_tvalid && s1_axis_tready) begin
        edge_taken(1, s1_axis_tdata, s1_axis_tlast);
      end

      // Hold a stalled output beat unchanged
      if (output_stalled && (!m_axis_tvalid || m_axis_tdata != stalled_data || m_axis_tuser != stalled_user || m_axis_tlast != stalled_last)) begin
        fail("output beat changed or was withdrawn while m_axis_tready was low");
      end
      output_stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_user = m_axis_tuser;
      stalled_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready && abandoned_held) begin
        abandoned_beat_taken();
      end else if (m_axis_tvalid && m_axis_tready) begin
        output_taken();
      end
    end

    // Choose the next output tready, taking no beat beyond the limit when one is set
    if (output_beat_limit >= 0 && output_beats >= output_beat_limit) begin
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else if (ready_percent <= 0) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ready_random.percent(ready_percent);
    end
  end

  // register port monitor
  bit register_checking;
  logic previous_ack;
  logic [31:0] previous_rdata;
  int register_reset_edges;

  initial begin
    register_checking = 0;
    previous_ack = 1'b0;
    previous_rdata = 32'd0;
    register_reset_edges = 0;
  end

  // Acknowledge only a raised request and hold data while acknowledged
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_reset_edges++;
      if (register_checking && register_reset_edges > 4 && csr_ack) begin
        fail("csr_ack is high in register reset");
      end
    end else begin
      register_reset_edges = 0;
      if (register_checking) begin
        if (csr_ack && !previous_ack && !csr_req) begin
          fail("csr_ack rose with no request");
        end
        if (!csr_ack && previous_ack && csr_req) begin
          fail("csr_ack fell before the request fell");
        end
        if (csr_ack && previous_ack && csr_rdata != previous_rdata) begin
          fail("csr_rdata changed while csr_ack was high");
        end
      end
    end
    previous_ack = csr_ack;
    previous_rdata = csr_rdata;
  end

  // waits, resets and register access
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sent(int timeout);
    int waited;
    waited = 0;
    while (!(u_source0.empty() && u_source1.empty())) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("inputs still hold %0d and %0d beats", u_source0.pending(), u_source1.pending()));
        return;
      end
    end
  endtask

  task automatic wait_tiles(int count, int timeout);
    int waited;
    waited = 0;
    while (tiles_seen < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("tile %0d did not end: %0d output beats, inputs hold %0d and %0d beats", count, output_beats, u_source0.pending(), u_source1.pending()));
        return;
      end
    end
  endtask

  task automatic wait_output_beats(int count, int timeout);
    int waited;
    waited = 0;
    while (output_beats < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("output reached only %0d of %0d beats", output_beats, count));
        return;
      end
    end
  endtask

  function automatic realtime core_reset_length();
    realtime length;
    length = 16 * core_period;
    if (length < 4 * REG_PERIOD) begin
      length = 4 * REG_PERIOD;
    end
    return length + 0.001;
  endfunction

  function automatic realtime register_reset_length();
    realtime length;
    length = 4 * REG_PERIOD;
    if (length < 8 * core_period) begin
      length = 8 * core_period;
    end
    return length + 0.001;
  endfunction

  // Assert core_rst_n for a given time, clearing the model's core state at once
  task automatic core_reset_pulse(realtime length);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    model.core_reset();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic register_reset_pulse(realtime length);
    reg_rst_n = 1'b0;
    model.register_reset();
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // Reset every domain and wait for the clear to end
  task automatic bring_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_cycle = cycle;
    model.core_reset();
    model.register_reset();
    #(40 * core_period + 0.3);
    u_tap.release_reset();
    reg_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    register_checking = 1;
    note("resets released");
    registers.wait_idle();
    note("engine idle");
  endtask

  // map and traffic helpers
  function automatic void send(int input_index, logic [159:0] data, bit last);
    if (input_index == 0) begin
      u_source0.push(data, last);
    end else begin
      u_source1.push(data, last);
    end
  endfunction

  function automatic void set_valid_percent(int input_index, int percent);
    if (input_index == 0) begin
      u_source0.valid_percent = percent;
    end else begin
      u_source1.valid_percent = percent;
    end
  endfunction

  task automatic start_tile();
    registers.write(ADDR_CTRL, {30'd0, model.auto_start, 1'b1}, model.idle());
  endtask

  // Queue exact traffic to random vertices on both inputs, ending each input with tlast
  function automatic void random_exact_traffic(int beats, int base, bit last);
    for (int i = 0; i < beats; i++) begin
      for (int input_index = 0; input_index < 2; input_index++) begin
        send(input_index, edge_beat(base, stimulus.random_range(0, NV - 1), stimulus.integer_lanes(63), stimulus.random_mask(), 8'd0), last && i == beats - 1);
      end
    end
  endfunction

  task automatic run_short_tile(int beats, string what);
    int tiles_before;
    tiles_before = tiles_seen;
    random_exact_traffic(beats, int'(model.pending_base), 1);
    start_tile();
    wait_tiles(tiles_before + 1, TILE_TIMEOUT);
    note($sformatf("%s: tile checked", what));
  endtask

  // TAP helpers
  task automatic check_idcode(string what);
    logic [511:0] data_out;
    tap.shift_dr(512'd0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE shifted out %08h, expected %08h", what, data_out[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic load_instruction(logic [3:0] instruction, string what);
    logic [3:0] captured;
    tap.shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("%s: instruction register captured %b, expected %b", what, captured, IR_CAPTURE));
    end
  endtask

  // Check a one-bit register, which captures zero and delays by one bit
  task automatic check_one_bit_register(string what);
    logic [511:0] data_in;
    logic [511:0] data_out;
    data_in = {480'd0, 32'hA5C3_3C5A};
    tap.shift_dr(data_in, 33, data_out);
    if (data_out[0] !== 1'b0 || data_out[32:1] !== data_in[31:0]) begin
      fail($sformatf("%s: one-bit register shifted %09h for %08h", what, data_out[32:0], data_in[31:0]));
    end
  endtask

  // Sustained two-edge workload with uniform destinations and 64 hubs
  // The rate is taken over a window that starts STEADY_START cycles after the
  // first accepted beat: a steady shortfall of 0.01 beats per cycle needs that
  // long to fill both staging FIFOs, and only then shows at the inputs.
  task automatic run_workload();
    localparam int BEATS = 65536;
    int hubs[$];
    int base;
    longint span;
    longint steady_span;
    watchdog_limit = 400000;
    bring_up();
    base = 21;
    stimulus.random_vertices(64, NV, hubs);
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, base, 1);
    note($sformatf("workload: 64 hubs loaded, queueing %0d beats per input", BEATS));
    random_exact_traffic(BEATS, base, 1);
    first_accept_cycle = -1;
    accepted_beats = 0;
    steady_beats = 0;
    start_tile();
    wait_tiles(1, TILE_TIMEOUT);
    span = last_accept_cycle - first_accept_cycle + 1;
    steady_span = last_accept_cycle - (first_accept_cycle + STEADY_START) + 1;
    note($sformatf("workload: %0d beats accepted in %0d cycles, %0d in the last %0d", accepted_beats, span, steady_beats, steady_span));
    if (steady_span < 4096) begin
      fail($sformatf("workload: steady window of %0d cycles is too short", steady_span));
    end
    $display("FIGURE edge_beats_per_cycle %0.3f", real'(steady_beats) / real'(steady_span));
    $display("FIGURE workload_first_ns %0.1f", first_accept_time);
    $display("FIGURE workload_last_ns %0.1f", last_accept_time);
    registers.check_counters();
  endtask

  // One tile ending with empty staging FIFOs, hubs at the end of the map
  task automatic run_tile();
    int hubs[$];
    int base;
    int vertex;
    longint second_last;
    watchdog_limit = 60000;
    bring_up();
    base = 63;
    for (int h = 0; h < 64; h++) begin
      hubs.push_back(NV - 64 + (h * 37) % 64);
    end
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, base, 1);
    note("tile: hubs at the last 64 vertices in shuffled index order");

    // light traffic, the highest vertex and every hub included
    set_valid_percent(0, 40);
    set_valid_percent(1, 40);
    for (int i = 0; i < 400; i++) begin
      for (int input_index = 0; input_index < 2; input_index++) begin
        if (i % 8 == 0) begin
          vertex = NV - 1;
        end else if (i % 8 == 1) begin
          vertex = hubs[(i / 8 + 32 * input_index) % 64];
        end else if (i % 8 == 2) begin
          vertex = 0;
        end else begin
          vertex = stimulus.random_range(0, NV - 1);
        end
        send(input_index, edge_beat(base, vertex, stimulus.integer_lanes(100), stimulus.random_mask(), 8'd0), 0);
      end
    end
    start_tile();
    wait_sent(20000);
    wait_cycles(200);

    // end both inputs together
    set_valid_percent(0, 100);
    set_valid_percent(1, 100);
    send(0, edge_beat(base, NV - 1, stimulus.integer_lanes(100), 8'hFF, 8'd0), 1);
    send(1, edge_beat(base, hubs[63], stimulus.integer_lanes(100), 8'hFF, 8'd0), 1);
    wait_output_beats(1, 5000);
    registers.check_status(STATE_MERGE);
    wait_output_beats(64 + 200, 5000);
    registers.check_status(STATE_DRAIN);
    wait_tiles(1, 10000);
    second_last = tlast_cycle[0] > tlast_cycle[1] ? tlast_cycle[0] : tlast_cycle[1];
    $display("FIGURE merge_drain_cycles %0d", output_last_cycle - second_last);
    registers.wait_idle();
    registers.check_counters();
  endtask

  // Give the BIST_STATUS fields that the injected faults call for
  // Every fault injected here lies in one word, and March C- finds it there.
  function automatic logic [8:0] expected_bist_result(int macro);
    if (bwe_fault_pkg::faults[macro].kind == bwe_fault_pkg::FAULT_NONE) begin
      return 9'd0;
    end
    return {8'(bwe_fault_pkg::faults[macro].address), 1'b1};
  endfunction

  // Give the low width bits of data background k
  // Background 0 is all zeros, and background k sets bit i to bit k-1 of i.
  function automatic logic [255:0] background(int k, int width);
    logic [255:0] pattern;
    pattern = '0;
    for (int i = 0; i < width; i++) begin
      if (k > 0) begin
        pattern[i] = ((i >> (k - 1)) & 1) == 1;
      end
    end
    return pattern;
  endfunction

  // Make one bit of a word sensitive to data background k
  // The bit reads inverted only while the word holds background k exactly.
  // No other background or inverse equals it, so a session finds the fault
  // only if its engine writes that background bit for bit.
  function automatic bwe_fault_pkg::fault_t background_fault(int k, int width, int address, int victim);
    bwe_fault_pkg::fault_t fault;
    fault = bwe_fault_pkg::NO_FAULT;
    fault.kind = bwe_fault_pkg::FAULT_PATTERN;
    fault.address = address;
    fault.bit_index = victim;
    fault.pattern = background(k, width);
    return fault;
  endfunction

  function automatic bwe_fault_pkg::fault_t stuck_bit(int address, int bit_index, bit value);
    bwe_fault_pkg::fault_t fault;
    fault = bwe_fault_pkg::NO_FAULT;
    fault.kind = bwe_fault_pkg::FAULT_STUCK;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    return fault;
  endfunction

  // Give each bank macro a fault that one background of its slice's engine finds
  // Bank b takes background first + b, so two sessions cover the eight
  // backgrounds beyond all zeros in every slice. Each macro fails at its own
  // address.
  task automatic inject_bank_faults(int first, int address_start, int address_step);
    int k;
    int address;
    for (int m = 0; m < 4 * SLICE_MACROS; m++) begin
      k = 1 + (first - 1 + m % SLICE_MACROS) % $clog2(BANK_BITS);
      address = (address_start + address_step * m) % BANK_WORDS;
      bwe_fault_pkg::faults[m] = background_fault(k, BANK_BITS, address, (97 * m + address) % BANK_BITS);
    end
  endtask

  // Wait for a requested session to end and check every macro's result
  task automatic finish_bist_session(string what, realtime request_time, output longint cycles);
    logic [511:0] data_out;
    bit done;
    int polls;
    int fails;
    logic [8:0] expected;
    logic [8:0] seen;

    // The register reads zero from the request until the session ends
    load_instruction(IR_BIST_STATUS, "BIST_STATUS");
    tap.shift_dr(512'd0, BIST_STATUS_BITS, data_out);
    if (data_out[BIST_STATUS_BITS - 1:0] != 0) begin
      fail($sformatf("%s: BIST_STATUS is not all zero while the session runs", what));
    end
    done = 0;
    polls = 0;
    while (!done && polls < 1500) begin
      tap.shift_dr(512'd0, 1, data_out);
      done = data_out[0];
      polls++;
    end
    cycles = longint'((tap.capture_time - request_time) / core_period);
    if (!done) begin
      fail($sformatf("%s: BIST did not finish", what));
    end

    // Check each macro's fail flag and first failing address
    tap.shift_dr(512'd0, BIST_STATUS_BITS, data_out);
    fails = 0;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      expected = expected_bist_result(m);
      seen = data_out[1 + 9 * m +: 9];
      if (seen[0]) begin
        fails++;
      end
      if (seen !== expected) begin
        fail($sformatf("%s: macro %0d reports fail %b at address %0d, expected fail %b at address %0d", what, m, seen[0], seen[8:1], expected[0], expected[8:1]));
      end
    end
    if (data_out[0] !== 1'b1) begin
      fail($sformatf("%s: BIST_STATUS done fell", what));
    end
    note($sformatf("%s: done after about %0d core cycles, %0d of %0d macros fail", what, cycles, fails, MACRO_COUNT));
  endtask

  // Check that the last session's results are still held
  task automatic check_held_bist_results(string what);
    logic [511:0] data_out;
    logic [8:0] expected;
    tap.shift_dr(512'd0, BIST_STATUS_BITS, data_out);
    if (data_out[0] !== 1'b1) begin
      fail($sformatf("%s: BIST_STATUS done is 0", what));
    end
    for (int m = 0; m < MACRO_COUNT; m++) begin
      expected = expected_bist_result(m);
      if (data_out[1 + 9 * m +: 9] !== expected) begin
        fail($sformatf("%s: macro %0d field reads %03h, expected %03h", what, m, data_out[1 + 9 * m +: 9], expected));
      end
    end
    note($sformatf("%s: held BIST results checked", what));
  endtask

  // Run a session from idle and compare its length with the first session's
  task automatic run_bist_session(string what, longint clean_cycles);
    realtime request_time;
    longint cycles;
    load_instruction(IR_BIST_RUN, "BIST_RUN");
    request_time = tap.idle_entry_time;
    bist_requested();
    note($sformatf("%s: requested", what));
    finish_bist_session(what, request_time, cycles);
    if (cycles < clean_cycles - BIST_CYCLE_SLACK || cycles > clean_cycles + BIST_CYCLE_SLACK) begin
      fail($sformatf("%s: took about %0d core cycles, the first session %0d", what, cycles, clean_cycles));
    end
  endtask

  // BIST through the TAP, then TAP resets with TCK stopped
  task automatic run_bist();
    int hubs[$];
    logic [511:0] data_in;
    logic [511:0] data_out;
    logic [3:0] captured;
    bit unused;
    realtime request_time;
    longint clean_cycles;
    watchdog_limit = 140000;
    bring_up();

    // TAP after reset
    tap.to_idle();
    check_idcode("after trst_n");
    load_instruction(IR_BYPASS, "BYPASS");
    check_one_bit_register("BYPASS");
    load_instruction(IR_SCAN_MODE, "SCAN_MODE");
    check_one_bit_register("SCAN_MODE");
    load_instruction(IR_IDCODE, "IDCODE");
    check_idcode("IDCODE instruction");
    load_instruction(4'b0101, "an unused code");
    check_one_bit_register("an unused code");
    load_instruction(IR_BIST_STATUS, "BIST_STATUS");
    data_in = {480'd0, 32'hC0DE_1234};
    tap.shift_dr(data_in, BIST_STATUS_BITS + 32, data_out);
    if (data_out[BIST_STATUS_BITS - 1:0] != 0) begin
      fail("BIST_STATUS is not all zero before any session");
    end
    if (data_out[BIST_STATUS_BITS +: 32] !== data_in[31:0]) begin
      fail($sformatf("BIST_STATUS is not %0d bits long: %08h follows it instead of %08h", BIST_STATUS_BITS, data_out[BIST_STATUS_BITS +: 32], data_in[31:0]));
    end
    note("tap: IDCODE, BYPASS, SCAN_MODE and BIST_STATUS checked");

    // mission traffic before the session
    hubs = '{5, 300, 301, 1000};
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, 3, 1);
    run_short_tile(300, "bist: before the session");
    registers.wait_idle();

    // session with a waiting beat and an ignored START
    send(0, edge_beat(3, 300, stimulus.integer_lanes(20), 8'hFF, 8'd0), 0);
    load_instruction(IR_BIST_RUN, "BIST_RUN");
    request_time = tap.idle_entry_time;
    bist_requested();
    note("bist: session requested");
    registers.check_status(STATE_BIST);
    registers.write_map(75, 32'h0000_0085, 0, MAP_REFUSED_BUSY);
    registers.write(ADDR_CTRL, 32'h1, 0);
    finish_bist_session("bist: first session", request_time, clean_cycles);
    $display("FIGURE bist_cycles %0d", clean_cycles);

    // clear after the session, registers kept
    registers.wait_idle();
    for (int n = 0; n < 256; n += 25) begin
      registers.check(n, 1);
    end
    registers.check(75, 1);
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h7, 1);
    registers.check(ADDR_ERROR, 1);
    registers.check(ADDR_TILE_BASE, 1);
    registers.check_counters();
    run_short_tile(200, "bist: after the session");
    registers.check_counters();

    // pattern faults and stuck map bits
    // The banks take backgrounds 1 to 4 of their slice's engine, and the six
    // FIFO files the six backgrounds beyond all zeros of the top engine.
    registers.wait_idle();
    inject_bank_faults(1, 13, 23);
    for (int f = 0; f < 6; f++) begin
      bwe_fault_pkg::faults[bwe_fault_pkg::FIRST_FIFO + f] = background_fault(1 + f, 64, 7 + 21 * f, (41 * f + 9) % 64);
    end
    bwe_fault_pkg::faults[bwe_fault_pkg::FIRST_MAP] = stuck_bit(201, 30, 1'b1);
    bwe_fault_pkg::faults[bwe_fault_pkg::FIRST_MAP + 1] = stuck_bit(150, 3, 1'b0);
    run_bist_session("bist: session with pattern faults and stuck bits", clean_cycles);
    registers.wait_idle();

    // results kept through a core reset
    core_reset_pulse(core_reset_length());
    registers.wait_idle();
    check_held_bist_results("bist: after a core reset");

    // bank pattern faults for backgrounds 5 to 8, the top's macros clean
    bwe_fault_pkg::clear_faults();
    inject_bank_faults(1 + SLICE_MACROS, 50, 37);
    run_bist_session("bist: session with bank pattern faults", clean_cycles);
    registers.wait_idle();
    registers.check_counters();
    bwe_fault_pkg::clear_faults();

    // a session cut by a core reset, then a tile from cleared banks
    load_instruction(IR_BIST_RUN, "BIST_RUN");
    bist_requested();
    registers.check_status(STATE_BIST);
    wait_cycles(20);
    note("bist: core_rst_n in a session");
    core_reset_pulse(core_reset_length());
    load_instruction(IR_BIST_STATUS, "BIST_STATUS");
    tap.shift_dr(512'd0, 1, data_out);
    if (data_out[0] !== 1'b0) begin
      fail("bist: BIST_STATUS done is 1 after a session cut by a core reset");
    end
    registers.wait_idle();
    run_short_tile(100, "bist: after a session cut by a core reset");

    // TAP reset with TCK stopped from Shift-DR
    load_instruction(IR_BYPASS, "BYPASS");
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    u_tap.stop_clock();
    u_tap.trst_pulse(TRST_LENGTH);
    #(7.0);
    tap.step_at(1'b1, 1'b0, 1'b0, unused);
    check_idcode("trst_n with TCK stopped");

    // Shift-IR straight after a release with TCK stopped
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    u_tap.stop_clock();
    u_tap.trst_pulse(TRST_LENGTH);
    #(5.0);
    tap.step_at(1'b1, 1'b0, 1'b0, unused);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap.step(i == 3, IR_BYPASS[i], captured[i]);
    end
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("TMS 0,1,1,0,0 after trst_n did not reach Shift-IR: captured %b", captured));
    end
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    check_one_bit_register("BYPASS after trst_n");
    if (tap.stray_tdo != 0) begin
      fail($sformatf("TDO was high in %0d cycles outside Shift-DR and Shift-IR", tap.stray_tdo));
    end
    note("tap: trst_n with TCK stopped checked");
  endtask

  // Read-modify-write hazards, hot hubs and both inputs on one vertex
  task automatic run_hazards();
    int hubs[$];
    int base;
    int fillers[$];
    int target;
    int neighbour;
    int filler_index;
    watchdog_limit = 60000;
    bring_up();
    base = 5;
    for (int h = 0; h < 8; h++) begin
      hubs.push_back(bwe_stimulus::vertex_at(h % 4, h % TAIL_BANKS, 24 + h / 4));
    end
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, base, 1);
    start_tile();

    // one input, one bank word at distances 1 to 7 between its updates
    for (int input_index = 0; input_index < 2; input_index++) begin
      target = bwe_stimulus::vertex_at(1 + input_index, 2 % TAIL_BANKS, 5 + input_index);
      neighbour = target + 4 * TAIL_BANKS;
      fillers.delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int bank = 0; bank < TAIL_BANKS; bank++) begin
          if (slice != 1 + input_index || bank != 2 % TAIL_BANKS) begin
            fillers.push_back(bwe_stimulus::vertex_at(slice, bank, 10 + input_index));
          end
        end
      end
      filler_index = 0;
      for (int distance = 1; distance <= 7; distance++) begin
        for (int round = 0; round < 6; round++) begin
          send(input_index, edge_beat(base, target, stimulus.arbitrary_lanes(118, 136), stimulus.random_mask(), 8'd0), 0);
          for (int k = 1; k < distance; k++) begin
            send(input_index, edge_beat(base, fillers[filler_index % fillers.size()], stimulus.arbitrary_lanes(118, 136), 8'hFF, 8'd0), 0);
            filler_index++;
          end
        end
      end
      for (int round = 0; round < 40; round++) begin
        send(input_index, edge_beat(base, round % 2 == 1 ? neighbour : target, stimulus.arbitrary_lanes(110, 140), 8'hFF, 8'd0), 0);
      end
      wait_sent(20000);
      note($sformatf("hazards: distance patterns on input %0d sent", input_index));
    end

    // both inputs into one bank at once, different words
    for (int i = 0; i < 200; i++) begin
      send(0, edge_beat(base, bwe_stimulus::vertex_at(3, 1, 14), stimulus.arbitrary_lanes(120, 134), 8'hFF, 8'd0), 0);
      send(1, edge_beat(base, bwe_stimulus::vertex_at(3, 1, 15), stimulus.arbitrary_lanes(120, 134), 8'hFF, 8'd0), 0);
    end

    // hot hubs, exact values
    for (int i = 0; i < 400; i++) begin
      send(0, edge_beat(base, hubs[0], stimulus.integer_lanes(50), stimulus.random_mask(), 8'd0), 0);
      send(1, edge_beat(base, i % 3 == 0 ? hubs[1] : hubs[0], stimulus.integer_lanes(50), stimulus.random_mask(), 8'd0), 0);
    end

    // both inputs on one tail vertex, exact values
    for (int i = 0; i < 300; i++) begin
      send(0, edge_beat(base, bwe_stimulus::vertex_at(0, 3 % TAIL_BANKS, 20), stimulus.integer_lanes(50), stimulus.random_mask(), 8'd0), 0);
      send(1, edge_beat(base, i % 2 == 1 ? bwe_stimulus::vertex_at(0, 3 % TAIL_BANKS, 20) : bwe_stimulus::vertex_at(i % 4, i % TAIL_BANKS, 21), stimulus.integer_lanes(50), stimulus.random_mask(), 8'd0), 0);
    end
    for (int i = 0; i < 100; i++) begin
      send(0, edge_beat(base, bwe_stimulus::vertex_at(i % 4, i % TAIL_BANKS, 21), stimulus.integer_lanes(50), 8'hFF, 8'd0), i == 99);
      send(1, edge_beat(base, bwe_stimulus::vertex_at(0, 3 % TAIL_BANKS, 20), stimulus.integer_lanes(50), 8'hFF, 8'd0), i == 99);
    end
    wait_tiles(1, TILE_TIMEOUT);
    registers.wait_idle();
    registers.check_counters();

    // last-only tokens for hubs while both inputs keep every hub bank busy
    for (int round = 0; round < HUB_TOKEN_ROUNDS; round++) begin
      run_hub_token_tile(base, hubs, round);
    end
    registers.check_counters();
  endtask

  // End input 1 on a dropped or masked beat addressed to a hub, with every hub bank busy
  // Both inputs send two hub edges and then a tail edge, in turn. A bank takes nothing in
  // the cycle after an edge or in the fifth, so all four hub banks are then busy in every
  // third cycle. Three leads in a row for each kind of token cover every phase of that
  // pattern. The token adds nothing, and every edge around it must still reach its hub.
  task automatic run_hub_token_tile(int base, int hubs[$], int round);
    int lead;
    int target;
    logic [159:0] token;
    lead = 24 + round;
    target = hubs[round % 2];

    // hub and tail edges on both inputs, input 0 going on after the token
    for (int i = 0; i < lead + 40; i++) begin
      send(0, edge_beat(base, i % 3 == 2 ? bwe_stimulus::vertex_at(i % 4, i % TAIL_BANKS, 30) : hubs[i % 2], stimulus.integer_lanes(50), 8'hFF, 8'd0), i == lead + 39);
      if (i < lead) begin
        send(1, edge_beat(base, (lead - i) % 3 == 0 ? bwe_stimulus::vertex_at(i % 4, (i + 1) % TAIL_BANKS, 31) : hubs[i % 2], stimulus.integer_lanes(50), 8'hFF, 8'd0), 0);
      end
    end

    // a masked, a reserved-bit and an other-base token, three leads each
    case (round / 3)
      0: token = edge_beat(base, target, stimulus.integer_lanes(50), 8'h00, 8'd0);
      1: token = edge_beat(base, target, stimulus.integer_lanes(50), 8'hFF, 8'h01);
      default: token = edge_beat((base + 1) % 64, target, stimulus.integer_lanes(50), 8'hFF, 8'd0);
    endcase
    send(1, token, 1);
    start_tile();
    wait_tiles(tiles_seen + 1, TILE_TIMEOUT);
    registers.wait_idle();
    note($sformatf("hazards: token for hub vertex %0d after %0d edges on input 1 checked", target, lead));
  endtask

  // Check the reference adder on hand-worked sums
  function automatic void check_reference_adder();
    logic [95:0] cases [$];
    logic [31:0] sum;
    cases.push_back({32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000});
    cases.push_back({32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002});
    cases.push_back({32'h3FFF_FFFF, 32'h3380_0000, 32'h4000_0000});
    cases.push_back({32'h3FFF_FFFF, 32'h3400_0000, 32'h4000_0000});
    cases.push_back({32'h3F80_0001, 32'hBF80_0000, 32'h3400_0000});
    cases.push_back({32'h4040_0000, 32'hC040_0000, 32'h0000_0000});
    cases.push_back({32'h8000_0000, 32'h8000_0000, 32'h8000_0000});
    cases.push_back({32'h0000_0000, 32'h8000_0000, 32'h0000_0000});
    cases.push_back({32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000});
    cases.push_back({32'h7F80_0000, 32'h40A0_0000, 32'h7F80_0000});
    cases.push_back({32'h7FC1_0000, 32'h3F80_0000, 32'h7FC0_0000});
    cases.push_back({32'h7F7F_0000, 32'h7F7F_0000, 32'h7F80_0000});
    cases.push_back({32'hFF7F_0000, 32'hFF7F_0000, 32'hFF80_0000});
    cases.push_back({32'h00C0_0000, 32'h8080_0000, 32'h0000_0000});
    cases.push_back({32'h0080_0000, 32'h80C0_0000, 32'h8000_0000});
    cases.push_back({32'h0100_0000, 32'h8080_0000, 32'h0080_0000});
    cases.push_back({32'h3F80_0000, 32'h33C0_0000, 32'h3F80_0001});
    cases.push_back({32'h3F80_0000, 32'h3300_0000, 32'h3F80_0000});
    cases.push_back({32'h3F80_0000, 32'h0040_0000, 32'h3F80_0000});
    cases.push_back({32'h3F80_0000, 32'h4000_0000, 32'h4040_0000});
    cases.push_back({32'h3F80_0000, 32'hB380_0000, 32'h3F7F_FFFF});
    cases.push_back({32'h3F80_0000, 32'hB300_0000, 32'h3F80_0000});
    cases.push_back({32'h3F80_0000, 32'hB280_0000, 32'h3F80_0000});
    cases.push_back({32'h4B80_0000, 32'h3F80_0000, 32'h4B80_0000});
    cases.push_back({32'h4B80_0001, 32'h3F80_0000, 32'h4B80_0002});
    cases.push_back({32'hC2C8_0000, 32'h4248_0000, 32'hC248_0000});
    foreach (cases[i]) begin
      sum = fp32_add(cases[i][95:64], cases[i][63:32]);
      if (sum !== cases[i][31:0] || fp32_add(cases[i][63:32], cases[i][95:64]) !== cases[i][31:0]) begin
        fail($sformatf("reference adder: %08h + %08h gives %08h, expected %08h", cases[i][95:64], cases[i][63:32], sum, cases[i][31:0]));
      end
    end
    if (bf16_to_fp32(16'h0001) !== 32'h0000_0000 || bf16_to_fp32(16'h8001) !== 32'h8000_0000 || bf16_to_fp32(16'h3F80) !== 32'h3F80_0000) begin
      fail("reference adder: BF16 widening");
    end
  endfunction

  // Send per-lane value sequences to one vertex from input 0, one beat per step
  function automatic void send_lane_sequences(int base, int vertex, logic [15:0] values [8][$]);
    int steps;
    logic [127:0] lanes;
    logic [7:0] mask;
    steps = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (values[lane].size() > steps) begin
        steps = values[lane].size();
      end
    end
    for (int step = 0; step < steps; step++) begin
      lanes = 128'd0;
      mask = 8'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (step < values[lane].size()) begin
          lanes[16 * lane +: 16] = values[lane][step];
          mask[lane] = 1'b1;
        end
      end
      send(0, edge_beat(base, vertex, lanes, mask, 8'd0), 0);
    end
  endfunction

  // Put two cases side by side in a beat, lanes 0-3 and lanes 4-7
  function automatic logic [159:0] case_beat(int base, int vertex, int step, logic [15:0] low [$], logic [15:0] high [$]);
    logic [127:0] lanes;
    logic [7:0] mask;
    lanes = 128'd0;
    mask = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (step < low.size()) begin
        lanes[16 * lane +: 16] = low[step];
        mask[lane] = 1'b1;
      end
      if (step < high.size()) begin
        lanes[16 * (lane + 4) +: 16] = high[step];
        mask[lane + 4] = 1'b1;
      end
    end
    return edge_beat(base, vertex, lanes, mask, 8'd0);
  endfunction

  function automatic int longer(int first, int second);
    return first > second ? first : second;
  endfunction

  // Queue one tile of the dense sums, two cases a word
  // Input 1 gives every case to all tail banks of slice 0, 2 or 3, rotating from word to
  // word and from tile to tile, so every tail adder meets rounding ties. Input 0 gives every
  // case to a hub, in rounds of four edges in a row: the hub's own step, then three edges
  // that add -0 to the same hub. The hub banks take input 0's edges in rotation from
  // slice 0 after the clear, so each hub's steps meet in slice 0's replica. The rest of
  // the check does not rely on that, only the coverage of slice 0's hub bank does.
  function automatic void queue_dense_tile(bwe_number_cases numbers, int first, int base, int hubs[$]);
    logic [15:0] low [64][$];
    logic [15:0] high [64][$];
    logic [159:0] beats [2][$];
    int most;
    int length;
    int tail_slices[3];

    // Rotate the tail cases over the slices that hold no hub
    tail_slices = '{0, 2, 3};

    // lane values of every case
    most = 0;
    for (int word = 0; word < 64; word++) begin
      numbers.steps(first + 2 * word, low[word]);
      numbers.steps(first + 2 * word + 1, high[word]);
      most = longer(most, longer(low[word].size(), high[word].size()));
    end

    // step by step across all words, banks and hubs
    for (int step = 0; step < most; step++) begin
      for (int word = 0; word < 64; word++) begin
        length = longer(low[word].size(), high[word].size());
        if (step >= length) begin
          continue;
        end
        for (int bank = 0; bank < TAIL_BANKS; bank++) begin
          beats[1].push_back(case_beat(base, bwe_stimulus::vertex_at(tail_slices[(word + first / DENSE_CASES) % 3], bank, word), step, low[word], high[word]));
        end
        beats[0].push_back(case_beat(base, hubs[word], step, low[word], high[word]));
        for (int filler = 0; filler < 3; filler++) begin
          beats[0].push_back(edge_beat(base, hubs[word], 128'h8000, 8'h01, 8'd0));
        end
      end
    end
    for (int input_index = 0; input_index < 2; input_index++) begin
      foreach (beats[input_index][i]) begin
        send(input_index, beats[input_index][i], i == beats[input_index].size() - 1);
      end
    end
  endfunction

  // Rounding, carries, cancellation, infinities, NaN and subnormals on one input
  task automatic run_numbers();
    logic [15:0] values [8][$];
    int hubs[$];
    int base;
    int hub;
    logic [127:0] lanes;
    bwe_number_cases numbers;
    watchdog_limit = 80000;
    check_reference_adder();
    note("numbers: reference adder checked on hand-worked sums");
    bring_up();
    base = 9;
    registers.write(ADDR_TILE_BASE, base, 1);

    // dense sums in every adder of slice 0, from the clear after reset
    numbers = new(seed + 7);
    numbers.build(DENSE_CASES);
    for (int h = 0; h < 64; h++) begin
      hubs.push_back(bwe_stimulus::vertex_at(1, h % TAIL_BANKS, h / TAIL_BANKS));
    end
    registers.load_hubs(hubs);
    note($sformatf("numbers: %0d dense sums built, %0d unsplittable ones left out", numbers.cases.size(), numbers.skipped));
    for (int first = 0; first < numbers.cases.size(); first += DENSE_CASES) begin
      queue_dense_tile(numbers, first, base, hubs);
      start_tile();
      wait_tiles(tiles_seen + 1, TILE_TIMEOUT);
      registers.wait_idle();
      note($sformatf("numbers: dense sums %0d to %0d checked", first, first + DENSE_CASES - 1));
    end
    registers.check_counters();

    // directed sequences, keeping the dense hubs mapped
    hub = hubs[63];
    start_tile();

    // rounding and carries
    values[0] = '{16'h3F80, 16'h3380};
    values[1] = '{16'h3F80, 16'h3400, 16'h3380};
    values[2] = '{16'h3FFF, 16'h3BFF, 16'h37FF, 16'h3380};
    values[3] = '{16'h3FFF, 16'h3BFF, 16'h37FF, 16'h3400};
    values[4] = '{16'h3F80, 16'h3400, 16'hBF80};
    values[5] = '{16'h4040, 16'hC040, 16'h8000};
    values[6] = '{16'h3F80, 16'h33C0};
    values[7] = '{16'h3F80, 16'h3300, 16'hB280};
    send_lane_sequences(base, 300, values);

    // infinities, NaN and overflow
    values[0] = '{16'h7F80, 16'h40A0};
    values[1] = '{16'h7F80, 16'hFF80, 16'h3F80};
    values[2] = '{16'h7FC1, 16'h3F80};
    values[3] = '{16'hFF81};
    values[4] = '{16'h7F7F, 16'h7F7F};
    values[5] = '{16'hFF7F, 16'hFF7F, 16'h7F7F};
    values[6] = '{16'hFF80, 16'h7F7F};
    values[7] = '{16'h7F7F, 16'h3F80};
    send_lane_sequences(base, 301, values);

    // subnormal inputs and results
    values[0] = '{16'h0001};
    values[1] = '{16'h8001};
    values[2] = '{16'h3F80, 16'h0040};
    values[3] = '{16'h00C0, 16'h8080};
    values[4] = '{16'h0080, 16'h80C0, 16'h8000};
    values[5] = '{16'h0100, 16'h8080};
    values[6] = '{16'h0080, 16'h0080};
    values[7] = '{16'h0080, 16'h80C0, 16'h0001};
    send_lane_sequences(base, 302, values);

    // long sequences across binades
    for (int vertex = 303; vertex < 311; vertex++) begin
      for (int i = 0; i < 40; i++) begin
        send(0, edge_beat(base, vertex, stimulus.arbitrary_lanes(100 + vertex - 303, 150 - 2 * (vertex - 303)), stimulus.random_mask(), 8'd0), 0);
      end
    end

    // specials on a hub from both inputs, any order
    for (int i = 0; i < 12; i++) begin
      lanes = stimulus.integer_lanes(40);
      lanes[15:0] = i == 3 ? 16'h7F80 : 16'h3F80;
      lanes[47:32] = i == 5 ? 16'h7F80 : 16'h4000;
      send(0, edge_beat(base, hub, lanes, 8'hFF, 8'd0), 0);
      lanes = stimulus.integer_lanes(40);
      lanes[15:0] = i == 7 ? 16'hFF80 : 16'hBF80;
      lanes[31:16] = i == 2 ? 16'hFFC3 : 16'h4040;
      send(1, edge_beat(base, hub, lanes, 8'hFF, 8'd0), 0);
    end
    send(0, edge_beat(base, 0, 128'd0, 8'h00, 8'd0), 1);
    wait_sent(TILE_TIMEOUT);

    // end input 1 last, on a mask-0 token addressed to a hub
    send(1, edge_beat(base, hub, stimulus.integer_lanes(40), 8'h00, 8'd0), 1);
    wait_tiles(1, TILE_TIMEOUT);
    registers.wait_idle();
    registers.check_counters();
    note("numbers: directed sequences checked");
  endtask

  // Every register, map access rules and counters
  task automatic run_registers();
    logic [31:0] word;
    logic [31:0] value;
    int hubs[$];
    int base;
    int unmapped[$];
    watchdog_limit = 120000;
    bring_up();

    // reset values and plain writes
    for (int address = ADDR_CTRL; address <= ADDR_TILES; address++) begin
      if (address == ADDR_STATUS) begin
        registers.check_status(STATE_IDLE);
      end else begin
        registers.check(address, 1);
      end
    end
    unmapped = '{267, 300, 511, 777, 1023};
    foreach (unmapped[i]) begin
      registers.write(unmapped[i], 32'hFFFF_FFFF, 1);
      registers.check(unmapped[i], 1);
    end
    registers.write(ADDR_TILE_BASE, 32'hFFFF_FFFF, 1);
    registers.check(ADDR_TILE_BASE, 1);
    registers.write(ADDR_TILE_BASE, 32'h2A, 1);
    registers.check(ADDR_TILE_BASE, 1);
    registers.write(ADDR_CTRL, 32'h2, 1);
    registers.check(ADDR_CTRL, 1);
    registers.write(ADDR_CTRL, 32'h0, 1);
    registers.check(ADDR_CTRL, 1);
    for (int address = ADDR_STATUS; address <= ADDR_TILES; address++) begin
      registers.write(address, address == ADDR_ERROR ? 32'h0 : 32'h5A5A_5A5A, 1);
    end
    registers.check_status(STATE_IDLE);
    registers.check_counters();
    registers.check(ADDR_ERROR, 1);
    note("registers: reset values and writes checked");

    // fill the whole map without hubs, then reset the core
    for (int n = 0; n < 256; n++) begin
      word = stimulus.random32() & 32'h7F7F_7F7F;
      word[30] = 1'b1;
      registers.write_map(n, word, 1, MAP_WRITTEN);
    end
    for (int n = 0; n < 256; n += 3) begin
      registers.check(n, 1);
    end
    core_reset_pulse(core_reset_length());
    registers.check_status(STATE_CLEAR);
    registers.write_map(17, 32'h0000_0081, 0, MAP_REFUSED_BUSY);
    registers.check(18, 0);
    registers.wait_idle();
    for (int n = 0; n < 256; n++) begin
      registers.check(n, 1);
    end
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h1, 1);
    registers.check(ADDR_ERROR, 1);
    note("registers: map reads zero after a core reset");

    // duplicate hub indices within and across words
    registers.write_map(10, 32'h0000_8585, 1, MAP_REFUSED_DUPLICATE);
    registers.check(10, 1);
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h2, 1);
    registers.write_map(10, 32'h0000_0085, 1, MAP_WRITTEN);
    registers.write_map(20, 32'h0085_0000, 1, MAP_REFUSED_DUPLICATE);
    registers.check(20, 1);
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h2, 1);
    registers.write_map(10, 32'h0085_0005, 1, MAP_WRITTEN);
    registers.write_map(11, 32'h0000_8786, 1, MAP_WRITTEN);
    registers.write_map(11, 32'h0000_8687, 1, MAP_WRITTEN);
    registers.write_map(11, 32'h0000_8687, 1, MAP_WRITTEN);
    registers.write_map(20, 32'h0085_0000, 1, MAP_REFUSED_DUPLICATE);
    registers.write(ADDR_ERROR, 32'h0, 1);
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h2, 1);
    registers.write_map(10, 32'h0045_0005, 1, MAP_WRITTEN);
    registers.write_map(20, 32'h0085_0000, 1, MAP_WRITTEN);
    registers.write_map(30, 32'h0089_4909, 1, MAP_WRITTEN);
    registers.write_map(31, 32'h8000_0000, 1, MAP_WRITTEN);
    for (int n = 9; n <= 31; n++) begin
      registers.check(n, 1);
    end
    registers.check(ADDR_ERROR, 1);
    note("registers: duplicate and move rules checked");

    // map write refused by the macros under SCAN_MODE
    // The read returns the macro's held output, the word read just before.
    registers.write_map(40, 32'h1234_5678, 1, MAP_WRITTEN);
    registers.check(40, 1);
    tap.to_idle();
    load_instruction(IR_SCAN_MODE, "SCAN_MODE");
    registers.write_raw(40, 32'h4321_7654);
    registers.read(40, value);
    if (value !== 32'h1234_5678) begin
      fail($sformatf("registers: map word 40 reads %08h under SCAN_MODE, expected the held %08h", value, 32'h1234_5678));
    end
    load_instruction(IR_IDCODE, "IDCODE");
    registers.check(40, 1);
    registers.write_map(40, 32'h4321_7654, 1, MAP_WRITTEN);
    registers.check(40, 1);
    note("registers: SCAN_MODE keeps the map unchanged");

    // a tile with map accesses refused during it
    base = 13;
    registers.write(ADDR_TILE_BASE, base, 1);
    hubs = '{82, 45, 44, 122, 127};
    for (int i = 0; i < 600; i++) begin
      send(0, edge_beat(base, i < 300 ? 301 : hubs[i % 5], stimulus.integer_lanes(30), 8'hFF, 8'd0), 0);
      send(1, edge_beat(base, i % 2 == 1 ? hubs[i % 5] : stimulus.random_range(0, NV - 1), stimulus.integer_lanes(30), 8'hFF, i % 50 == 7 ? 8'h10 : 8'h00), i == 599);
    end
    send(0, edge_beat(base, 44, stimulus.integer_lanes(30), 8'hFF, 8'd0), 1);
    start_tile();
    wait_cycles(40);
    registers.check_status(STATE_ACCUM);
    registers.write_map(11, 32'h0000_0000, 0, MAP_REFUSED_BUSY);
    registers.check(11, 0);
    registers.write(ADDR_CTRL, 32'h1, 0);
    registers.write(ADDR_TILE_BASE, 7, 0);
    registers.check_status(STATE_ACCUM);
    wait_output_beats(5 + 40, TILE_TIMEOUT);
    ready_percent = 0;
    wait_cycles(100);
    registers.check_status(STATE_DRAIN);
    registers.write_map(20, 32'h0000_0000, 0, MAP_REFUSED_BUSY);
    registers.check(20, 0);
    ready_percent = 100;
    wait_tiles(1, TILE_TIMEOUT);
    registers.wait_idle();
    for (int n = 9; n <= 31; n++) begin
      registers.check(n, 1);
    end
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h1, 1);
    registers.check(ADDR_ERROR, 1);
    registers.check(ADDR_TILE_BASE, 1);
    registers.check(ADDR_CTRL, 1);
    registers.check_counters();
    registers.read(ADDR_STALL0, value);
    note($sformatf("registers: tile checked, STALL0 %0d", value));

    // map writes and reads with core_clk slower than reg_clk
    // The register port must work at any ratio of its clocks. At this period a
    // register access crosses into core_clk and back within a few core cycles.
    set_core_period(CORE_PERIOD_SLOW);
    for (int n = 100; n < 116; n++) begin
      word = stimulus.random32() & 32'h7F7F_7F7F;
      registers.write_map(n, word, 1, MAP_WRITTEN);
      registers.check(n, 1);
    end
    for (int n = 115; n >= 100; n -= 3) begin
      registers.check(n, 1);
      registers.check(ADDR_TILE_BASE, 1);
    end
    registers.check_status(STATE_IDLE);
    registers.check_counters();
    note("registers: map accesses checked with core_clk slower than reg_clk");
  endtask

  // Change the core clock period from the next rising edge
  task automatic set_core_period(real period);
    @(posedge core_clk);
    core_period = period;
    note($sformatf("core_clk period set to %0.3f ns", period));
  endtask

  // Queue endless exact traffic for a tile that a reset will cut
  function automatic void stream_traffic(int beats, int base);
    for (int i = 0; i < beats; i++) begin
      send(0, edge_beat(base, stimulus.random_range(0, NV - 1), stimulus.integer_lanes(40), 8'hFF, 8'd0), 0);
      send(1, edge_beat(base, stimulus.random_range(0, NV - 1), stimulus.integer_lanes(40), 8'hFF, 8'd0), 0);
    end
  endfunction

  // Each reset alone in traffic and accesses, then all together from random states
  task automatic run_resets();
    int hubs[$];
    logic [31:0] value;
    logic [3:0] captured;
    bit unused;
    int offset;
    watchdog_limit = 200000;
    bring_up();
    hubs = '{7, 70, 700};
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, 12, 1);
    tap.to_idle();
    load_instruction(IR_BYPASS, "BYPASS");

    // core reset alone in accumulation, then accesses from the first cycle after it
    stream_traffic(3000, 12);
    start_tile();
    wait_cycles(300 + stimulus.random_range(0, 30));
    #(core_period * 0.37);
    note("resets: core_rst_n in accumulation");
    core_reset_pulse(core_reset_length());
    registers.write(ADDR_TILE_BASE, 33, 0);
    registers.check(ADDR_TILE_BASE, 0);
    registers.write_map(3, 32'h0000_8100, 0, MAP_REFUSED_BUSY);
    check_one_bit_register("BYPASS kept through a core reset");
    registers.wait_idle();
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h1, 1);
    registers.check(ADDR_ERROR, 1);
    registers.check_counters();
    for (int n = 0; n < 256; n += 64) begin
      registers.check(n + 1, 1);
    end
    u_source0.clear();
    u_source1.clear();

    // core reset alone in drain, then a tile from cleared banks
    registers.load_hubs(hubs);
    random_exact_traffic(200, 33, 1);
    start_tile();
    wait_output_beats(output_beats + 300, TILE_TIMEOUT);
    #(core_period * 0.61);
    note("resets: core_rst_n in drain");
    core_reset_pulse(core_reset_length());
    registers.check_status(STATE_CLEAR);
    registers.wait_idle();
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, 33, 1);
    run_short_tile(200, "resets: after a core reset in drain");
    registers.check_counters();

    // register reset alone in accumulation and in a write
    stream_traffic(1500, 33);
    start_tile();
    wait_cycles(200);
    fork
      begin
        logic [31:0] unused_data;
        int outcome;
        registers.access(1'b1, ADDR_TILE_BASE, 32'd44, unused_data, outcome);
      end
      begin
        @(posedge csr_req);
        wait_cycles(stimulus.random_range(0, 25));
        #(core_period * 0.29);
        note("resets: reg_rst_n in a write");
        register_reset_pulse(register_reset_length());
      end
    join
    registers.read(ADDR_TILE_BASE, value);
    if (value !== 32'd33 && value !== 32'd44) begin
      fail($sformatf("TILE_BASE reads %0d after a write cut by reg_rst_n, expected 33 or 44", value));
    end
    registers.write(ADDR_TILE_BASE, 45, 0);
    registers.check(ADDR_TILE_BASE, 0);
    wait_cycles(60);
    registers.check(ADDR_TILE_BASE, 0);
    send(0, edge_beat(33, 1, stimulus.integer_lanes(10), 8'hFF, 8'd0), 1);
    send(1, edge_beat(33, 2, stimulus.integer_lanes(10), 8'hFF, 8'd0), 1);
    wait_tiles(tiles_seen + 1, TILE_TIMEOUT);
    registers.wait_idle();
    registers.check_counters();
    registers.check(ADDR_ERROR, 1);
    note("resets: reg_rst_n alone checked");

    // TAP reset alone in accumulation, a register loop and a DR shift
    registers.write(ADDR_TILE_BASE, 33, 1);
    stream_traffic(1200, 33);
    start_tile();
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          registers.write(ADDR_CTRL, 32'h0, 0);
          registers.check(ADDR_DROP0, 0);
          registers.check(ADDR_TILE_BASE, 0);
        end
      end
      begin
        load_instruction(IR_BIST_STATUS, "BIST_STATUS");
        tap.step(1'b1, 1'b0, unused);
        tap.step(1'b0, 1'b0, unused);
        for (int i = 0; i < 17; i++) begin
          tap.step(1'b0, 1'b0, unused);
        end
        note("resets: trst_n in Shift-DR");
        u_tap.trst_pulse(TRST_LENGTH);
        #(2.0);
        tap.step_at(1'b1, 1'b0, 1'b0, unused);
        tap.step(1'b1, 1'b0, unused);
        tap.step(1'b1, 1'b0, unused);
        tap.step(1'b0, 1'b0, unused);
        tap.step(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
          tap.step(i == 3, IR_IDCODE[i], captured[i]);
        end
        if (captured !== IR_CAPTURE) begin
          fail($sformatf("TMS 0,1,1,0,0 after trst_n with TCK running did not reach Shift-IR: captured %b", captured));
        end
        tap.step(1'b1, 1'b0, unused);
        tap.step(1'b0, 1'b0, unused);
        check_idcode("after trst_n with TCK running");
      end
    join
    send(0, edge_beat(33, 3, stimulus.integer_lanes(10), 8'hFF, 8'd0), 1);
    send(1, edge_beat(33, 4, stimulus.integer_lanes(10), 8'hFF, 8'd0), 1);
    wait_tiles(tiles_seen + 1, TILE_TIMEOUT);
    registers.wait_idle();
    registers.check_counters();
    registers.check(ADDR_ERROR, 1);
    note("resets: trst_n alone checked");

    // all three together at their minimum lengths from random states
    for (int round = 0; round < 3; round++) begin
      registers.write(ADDR_TILE_BASE, 40 + round, 1);
      stream_traffic(2000, 40 + round);
      start_tile();
      for (int i = 0; i < 30; i++) begin
        tap.step(stimulus.random32() % 3 == 0, 1'(stimulus.random32()), unused);
      end
      offset = stimulus.random_range(20, 900);
      fork
        begin
          for (int i = 0; i < 60; i++) begin
            logic [31:0] unused_data;
            int outcome;
            registers.access(1'b0, ADDR_ACCEPT0 + i % 7, 32'd0, unused_data, outcome);
            if (outcome != ACCESS_DONE) begin
              break;
            end
          end
        end
        begin
          wait_cycles(offset);
          #(core_period * (stimulus.random32() % 100) / 100.0);
          note($sformatf("resets: all three together, round %0d", round));
          fork
            core_reset_pulse(core_reset_length());
            register_reset_pulse(register_reset_length());
            u_tap.trst_pulse_now(TRST_LENGTH);
          join
        end
      join
      u_source0.clear();
      u_source1.clear();

      // registers, TAP and engine after the resets
      registers.check_status(STATE_CLEAR);
      tap.to_idle();
      check_idcode("after all resets");
      registers.wait_idle();
      registers.check(ADDR_CTRL, 1);
      registers.check(ADDR_TILE_BASE, 1);
      registers.check(ADDR_ERROR, 1);
      registers.check_counters();
      registers.check(1, 1);
      registers.check(255, 1);
      registers.write(ADDR_TILE_BASE, 50 + round, 1);
      run_short_tile(150, $sformatf("resets: after all three, round %0d", round));
    end
  endtask

  // Core and register resets in each cycle of a register transfer
  task automatic run_transfer_resets();
    localparam int MAP_CUT_WORD = 5;
    localparam logic [31:0] MAP_DUPLICATE_WORD = 32'h0000_8585;
    logic [31:0] value;
    logic [31:0] read_data;
    int outcome;
    int length;
    int kind;
    logic [31:0] written;
    logic [31:0] old_base;
    logic [31:0] error_value;
    int interrupted;
    realtime start;
    watchdog_limit = 200000;
    interrupted = 0;
    bring_up();

    // measure an undisturbed transfer
    start = $realtime;
    registers.write(ADDR_TILE_BASE, 1, 1);
    length = int'(($realtime - start) / core_period) + 2;
    note($sformatf("transfer resets: a write takes about %0d core cycles", length));
    old_base = 1;

    for (int offset = -3; offset <= length; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        written = 32'(2 + ((offset + 3) * 3 + kind) % 60);
        fork
          begin
            if (offset < 0) begin
              wait_cycles(-offset);
            end
            registers.access(kind != 1, ADDR_TILE_BASE, written, read_data, outcome);
          end
          begin
            if (offset >= 0) begin
              @(posedge csr_req);
              wait_cycles(offset);
            end
            #(core_period * 0.43);
            if (kind == 2) begin
              register_reset_pulse(register_reset_length());
            end else begin
              core_reset_pulse(core_reset_length());
            end
          end
        join

        // judge the cut transfer
        if (kind == 2) begin
          registers.read(ADDR_TILE_BASE, value);
          if (value !== old_base && value !== written) begin
            fail($sformatf("offset %0d: TILE_BASE reads %0d after reg_rst_n cut a write of %0d over %0d", offset, value, written, old_base));
          end
          registers.check(ADDR_ERROR, 1);
        end else begin
          if (outcome != ACCESS_DONE) begin
            fail($sformatf("offset %0d: access cut by core_rst_n ended with outcome %0d", offset, outcome));
          end
          registers.read(ADDR_ERROR, error_value);
          if (error_value[1:0] != 0 || error_value[31:3] != 0) begin
            fail($sformatf("offset %0d: ERROR reads %08h", offset, error_value));
          end
          if (kind == 1 && error_value[ERROR_INTERRUPTED] && read_data !== 0) begin
            fail($sformatf("offset %0d: interrupted read returned %08h, not zero", offset, read_data));
          end

          // A request raised before the reset either finished first or was interrupted
          if (kind == 1 && !error_value[ERROR_INTERRUPTED] && read_data !== old_base && (offset >= 0 || read_data !== 0)) begin
            fail($sformatf("offset %0d: read returned %0d without INTERRUPTED, expected %0d", offset, read_data, old_base));
          end
          registers.read(ADDR_TILE_BASE, value);
          if (kind == 0 && value !== 0 && (value !== written || error_value[ERROR_INTERRUPTED] || offset >= 0)) begin
            fail($sformatf("offset %0d: TILE_BASE reads %0d after core_rst_n cut a write of %0d (INTERRUPTED %b)", offset, value, written, error_value[ERROR_INTERRUPTED]));
          end
          if (kind == 1 && value !== 0) begin
            fail($sformatf("offset %0d: TILE_BASE reads %0d after core_rst_n, expected 0", offset, value));
          end
          if (error_value[ERROR_INTERRUPTED]) begin
            interrupted++;
            registers.write(ADDR_ERROR, 32'h4, 1);
          end
        end

        // a later write and reads show no repeated request
        written = 32'(61 - ((offset + 3) * 3 + kind) % 50);
        registers.write(ADDR_TILE_BASE, written, 1);
        registers.check(ADDR_TILE_BASE, 1);
        wait_cycles(30);
        registers.check(ADDR_TILE_BASE, 1);
        registers.check(ADDR_ERROR, 1);
        old_base = written;
      end
    end
    note($sformatf("transfer resets: every offset checked, %0d accesses ended as interrupted", interrupted));

    // measure a map write refused for a duplicate hub index
    registers.wait_idle();
    start = $realtime;
    registers.write_map(MAP_CUT_WORD, MAP_DUPLICATE_WORD, 1, MAP_REFUSED_DUPLICATE);
    length = int'(($realtime - start) / core_period) + 2;
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_ERROR, 32'h2, 1);
    note($sformatf("transfer resets: a refused map write takes about %0d core cycles", length));

    // cut refused map writes with core_rst_n in each cycle
    // The refusal must not survive the reset, so MAP_DUPLICATE reads 0 after it.
    interrupted = 0;
    for (int offset = 0; offset <= length; offset++) begin
      fork
        registers.access(1'b1, MAP_CUT_WORD, MAP_DUPLICATE_WORD, read_data, outcome);
        begin
          @(posedge csr_req);
          wait_cycles(offset);
          #(core_period * 0.43);
          core_reset_pulse(core_reset_length());
        end
      join
      if (outcome != ACCESS_DONE) begin
        fail($sformatf("offset %0d: refused map write cut by core_rst_n ended with outcome %0d", offset, outcome));
      end
      registers.read(ADDR_ERROR, error_value);
      if (error_value[1:0] != 0 || error_value[31:3] != 0) begin
        fail($sformatf("offset %0d: ERROR reads %08h after core_rst_n cut a refused map write", offset, error_value));
      end
      if (error_value[ERROR_INTERRUPTED]) begin
        interrupted++;
        registers.write(ADDR_ERROR, 32'h4, 1);
      end

      // the map and a later map write after the clear
      registers.wait_idle();
      registers.check(MAP_CUT_WORD, 1);
      written = stimulus.random32() & 32'h7F7F_7F7F;
      registers.write_map(MAP_CUT_WORD, written, 1, MAP_WRITTEN);
      registers.check(MAP_CUT_WORD, 1);
      registers.check(ADDR_ERROR, 1);
    end
    note($sformatf("transfer resets: refused map writes cut in every cycle, %0d ended as interrupted", interrupted));
    registers.wait_idle();
    run_short_tile(100, "transfer resets: engine after the resets");
  endtask

  // Random output backpressure, dropped and masked last beats
  task automatic run_backpressure();
    int hubs[$];
    int base;
    int vertex;
    logic [7:0] reserved;
    logic [5:0] beat_base;
    watchdog_limit = 150000;
    bring_up();
    stimulus.random_vertices(16, NV, hubs);
    registers.load_hubs(hubs);
    base = 2;
    registers.write(ADDR_TILE_BASE, base, 1);

    for (int tile = 0; tile < 4; tile++) begin
      set_valid_percent(0, 70);
      set_valid_percent(1, 70);
      ready_percent = tile == 1 ? 20 : 50;
      for (int i = 0; i < 500; i++) begin
        for (int input_index = 0; input_index < 2; input_index++) begin
          if ((tile == 2 && input_index == 1) || (tile == 3 && input_index == 0)) begin
            continue;
          end
          vertex = stimulus.random_range(0, NV - 1);
          reserved = stimulus.random32() % 40 == 0 ? 8'(1 << (stimulus.random32() % 8)) : 8'd0;
          beat_base = stimulus.random32() % 40 == 1 ? 6'(base + 1 + stimulus.random32() % 62) : 6'(base);
          send(input_index, edge_beat(int'(beat_base), vertex, stimulus.integer_lanes(60), stimulus.random32() % 30 == 0 ? 8'd0 : stimulus.random_mask(), reserved), 0);
        end
      end

      // last beats that carry no edge
      case (tile)
        0: begin
          send(0, edge_beat(base, 5, stimulus.integer_lanes(60), 8'hFF, 8'h80), 1);
          send(1, edge_beat(base, 6, stimulus.integer_lanes(60), 8'h00, 8'h00), 1);
        end
        1: begin
          send(0, edge_beat(base, 7, stimulus.integer_lanes(60), 8'h00, 8'h00), 1);
          send(1, edge_beat(base + 1, 8, stimulus.integer_lanes(60), 8'hFF, 8'h00), 1);
        end
        2: begin
          send(0, edge_beat(base, 9, stimulus.integer_lanes(60), 8'hFF, 8'h00), 1);
          send(1, edge_beat(base + 5, 10, stimulus.integer_lanes(60), 8'h00, 8'h00), 1);
        end
        default: begin
          send(0, edge_beat(base, 11, stimulus.integer_lanes(60), 8'hFF, 8'h01), 1);
          send(1, edge_beat(base, 12, stimulus.integer_lanes(60), 8'hFF, 8'h00), 1);
        end
      endcase
      start_tile();
      if (tile == 1) begin
        wait_output_beats(output_beats + 10, TILE_TIMEOUT);
        ready_percent = 0;
        wait_cycles(300);
        ready_percent = 90;
        wait_output_beats(output_beats + 400, TILE_TIMEOUT);
        ready_percent = 10;
      end
      wait_tiles(tile + 1, TILE_TIMEOUT);
      registers.wait_idle();
      registers.check_counters();
      note($sformatf("backpressure: tile %0d checked", tile));
    end
  endtask

  // Back-to-back tiles, a base change, idle mode and a map reload
  task automatic run_tiles();
    int hubs[$];
    int moved[$];
    watchdog_limit = 120000;

    // beats wait from reset on both inputs
    random_exact_traffic(600, 10, 1);
    bring_up();
    wait_cycles(200);
    stimulus.random_vertices(8, NV, hubs);
    registers.load_hubs(hubs);
    registers.write(ADDR_TILE_BASE, 10, 1);
    registers.write(ADDR_CTRL, 32'h2, 1);
    wait_cycles(100);
    if (model.accept_count[0] + model.accept_count[1] != 0) begin
      fail("beats were taken before START");
    end
    note("tiles: inputs held closed from reset until START");

    // tile 1 with the next base written during it, tile 2 queued behind
    start_tile();
    wait_cycles(50);
    registers.write(ADDR_TILE_BASE, 11, 0);
    for (int i = 0; i < 700; i++) begin
      send(0, edge_beat(i == 5 ? 10 : 11, stimulus.random_range(0, NV - 1), stimulus.integer_lanes(60), 8'hFF, 8'd0), i == 699);
      send(1, edge_beat(i == 9 ? 10 : 11, stimulus.random_range(0, NV - 1), stimulus.integer_lanes(60), 8'hFF, 8'd0), i == 699);
    end
    wait_tiles(1, TILE_TIMEOUT);
    note("tiles: tile 1 checked, tile 2 started at once");
    wait_cycles(40);
    registers.write(ADDR_CTRL, 32'h0, 0);
    random_exact_traffic(300, 12, 1);
    wait_tiles(2, TILE_TIMEOUT);
    note("tiles: tile 2 checked with the new base");

    // idle until START, map reload in between
    wait_cycles(300);
    registers.wait_idle();
    registers.check_counters();
    moved = hubs;
    moved[0] = hubs[3];
    moved[3] = hubs[0];
    moved.pop_back();
    while (moved.size() < hubs.size() + 1) begin
      int vertex;
      bit taken;
      vertex = stimulus.random_range(0, NV - 1);
      taken = 0;
      foreach (moved[i]) begin
        if (moved[i] == vertex) begin
          taken = 1;
        end
      end
      if (!taken) begin
        moved.push_back(vertex);
      end
    end
    registers.load_hubs(moved);
    registers.check(ADDR_ERROR, 1);
    registers.write(ADDR_TILE_BASE, 12, 1);
    wait_cycles(100);
    start_tile();
    wait_tiles(3, TILE_TIMEOUT);
    registers.wait_idle();
    registers.check_counters();
    note("tiles: tile 3 checked after the reload");
  endtask

  // Give vertex 5 hub index 3 and vertex 9 hub index 4
  task automatic load_held_last_hubs();
    registers.write_map(1, 32'h0000_8300, 1, MAP_WRITTEN);
    registers.write_map(2, 32'h0000_8400, 1, MAP_WRITTEN);
  endtask

  // Queue 100 exact edges per input, some on each hub, the last with tlast
  function automatic void queue_held_last_edges(int base);
    int vertex;
    for (int i = 0; i < 100; i++) begin
      for (int input_index = 0; input_index < 2; input_index++) begin
        if (i % 10 == 3) begin
          vertex = 5;
        end else if (i % 10 == 7) begin
          vertex = 9;
        end else begin
          vertex = stimulus.random_range(0, NV - 1);
        end
        send(input_index, edge_beat(base, vertex, stimulus.integer_lanes(63), stimulus.random_mask(), 8'd0), i == 99);
      end
    end
  endfunction

  // Check that the output still presents the held tlast beat unchanged
  function automatic void check_held_beat(string what, logic [255:0] data, logic [16:0] user);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== data || m_axis_tuser !== user || m_axis_tlast !== 1'b1) begin
      fail($sformatf("held_last: %s, the held tlast beat is not presented unchanged (tvalid %b, vertex %0d, tlast %b, expected vertex %0d)", what, m_axis_tvalid, m_axis_tuser[9:0], m_axis_tlast, user[9:0]));
    end
  endfunction

  task automatic check_held_last_status(string what, int state);
    logic [31:0] value;
    registers.read(ADDR_STATUS, value);
    if (value !== model.status_value(state)) begin
      fail($sformatf("held_last: %s, STATUS reads %08h, expected %08h", what, value, model.status_value(state)));
    end
  endtask

  task automatic check_held_last_tiles(string what);
    logic [31:0] value;
    registers.read(ADDR_TILES, value);
    if (value !== model.tile_count) begin
      fail($sformatf("held_last: %s, TILES reads %0d, expected %0d", what, value, model.tile_count));
    end
  endtask

  // A tile's tlast beat held across a BIST session, then a new tile behind it
  task automatic run_held_last();
    int base;
    int waited;
    int ready_cycles;
    int beats_before;
    int tile_beats;
    longint release_cycle;
    bit watching;
    logic [255:0] held_data;
    logic [16:0] held_user;
    realtime request_time;
    longint session_cycles;
    longint second_last;
    watchdog_limit = 60000;
    bring_up();
    tap.to_idle();
    base = 6;
    registers.write(ADDR_TILE_BASE, base, 1);

    // Run the first tile with the sink stopping before its last beat
    load_held_last_hubs();
    queue_held_last_edges(base);
    output_beat_limit = NV - 1;
    start_tile();
    wait_sent(5000);
    note("held_last: first tile sent, the sink takes 767 beats");

    // Wait for the tlast beat to be presented
    waited = 0;
    while (!(m_axis_tvalid && m_axis_tlast) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(m_axis_tvalid && m_axis_tlast)) begin
      fail($sformatf("held_last: no tlast beat presented after %0d beats of the first tile", output_beats));
      return;
    end
    if (output_beats != NV - 1) begin
      fail($sformatf("held_last: tlast beat presented after %0d beats, expected %0d", output_beats, NV - 1));
    end
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    note($sformatf("held_last: tlast beat of vertex %0d held", held_user[9:0]));

    // Request a session 30 cycles later
    wait_cycles(30);
    load_instruction(IR_BIST_RUN, "BIST_RUN");
    request_time = tap.idle_entry_time;
    bist_requested();
    if (!abandoned_held) begin
      fail("held_last: no beat presented at the BIST request");
    end
    check_held_beat("at the BIST request", held_data, held_user);
    note("held_last: session requested with the tlast beat held");

    // Watch both inputs stay closed through the session and the clear
    // The inputs drop tready within 6 core cycles of the request.
    watching = 1;
    ready_cycles = 0;
    fork
      begin
        wait_cycles(6);
        while (watching) begin
          @(posedge core_clk);
          if (s0_axis_tready || s1_axis_tready) begin
            ready_cycles++;
          end
        end
      end
    join_none

    // Finish the session and the clear with the beat still held
    check_held_last_status("in the session", STATE_BIST);
    check_held_beat("in the session", held_data, held_user);
    finish_bist_session("held_last: session", request_time, session_cycles);
    registers.wait_idle();
    watching = 0;
    if (ready_cycles != 0) begin
      fail($sformatf("held_last: an input raised tready in %0d cycles of the session and clear", ready_cycles));
    end
    check_held_beat("after the clear", held_data, held_user);
    check_held_last_status("after the clear", STATE_IDLE);
    check_held_last_tiles("after the abandoned tile");
    note("held_last: session and clear ended with the beat held");

    // Run the second tile until the output FIFO fills behind the held beat
    load_held_last_hubs();
    queue_held_last_edges(base);
    start_tile();
    wait_sent(5000);
    second_last = tlast_cycle[0] > tlast_cycle[1] ? tlast_cycle[0] : tlast_cycle[1];
    if (second_last + 1200 > cycle) begin
      wait_cycles(int'(second_last + 1200 - cycle));
    end
    check_held_last_status("with the output FIFO full", STATE_DRAIN);
    check_held_beat("with the output FIFO full", held_data, held_user);
    note("held_last: second tile in DRAIN behind the held beat");

    // Release the sink and expect the held beat first
    beats_before = output_beats;
    release_cycle = cycle;
    output_beat_limit = -1;
    waited = 0;
    while (abandoned_taken == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (abandoned_taken != 1 || output_beats != beats_before) begin
      fail($sformatf("held_last: %0d held beats discarded and %0d beats counted before it, expected the held beat alone first", abandoned_taken, output_beats - beats_before));
    end

    // Check the new tile is still draining after the held beat
    wait_cycles(200);
    check_held_last_status($sformatf("%0d beats into the new tile", output_beats - beats_before), STATE_DRAIN);

    // Wait for all 768 beats and the tlast of the new tile
    waited = 0;
    while (tiles_seen < 1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    tile_beats = output_beats - beats_before;
    if (tiles_seen < 1) begin
      fail($sformatf("held_last: the new tile sent %0d of %0d beats after the held beat and no tlast in %0d cycles (m_axis_tvalid %b)", tile_beats, NV, cycle - release_cycle, m_axis_tvalid));
    end else if (tile_beats != NV) begin
      fail($sformatf("held_last: the new tile ended after %0d beats, expected %0d", tile_beats, NV));
    end
    wait_cycles(50);
    if (output_beats - beats_before != tile_beats || m_axis_tvalid) begin
      fail($sformatf("held_last: output continued after the new tile's tlast (%0d beats, m_axis_tvalid %b)", output_beats - beats_before, m_axis_tvalid));
    end

    // Check TILES and STATUS after the new tile
    registers.wait_idle();
    check_held_last_status("after the new tile", STATE_IDLE);
    check_held_last_tiles("after the new tile");
    registers.check_counters();
    note($sformatf("held_last: %0d beats of the new tile seen", tile_beats));
  endtask

  // Print the cycle count and the verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (bwe_report::errors == 0) begin
      note($sformatf("run %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("run %s: %0d errors", test_name, bwe_report::errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bwe_fault_pkg::clear_faults();
    stimulus = new(seed);
    ready_random = new(seed + 1000);
    u_source0.set_seed(seed * 3 + 1);
    u_source1.set_seed(seed * 5 + 2);
    model = new();
    registers = new(model);
    u_register.channel = registers;
    tap = new();
    u_tap.channel = tap;
    #(0.001);
    $display("bench: run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "tile": run_tile();
      "bist": run_bist();
      "hazards": run_hazards();
      "numbers": run_numbers();
      "registers": run_registers();
      "resets": run_resets();
      "transfer_resets": run_transfer_resets();
      "backpressure": run_backpressure();
      "tiles": run_tiles();
      "held_last": run_held_last();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
