// IEEE 1149.1 test access port master
module bwe_tap_master
  import bwe_tap_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_START = 3.141;

  bit running;
  int next_table [16][2];
  bwe_tap_channel channel;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    running = 1;
    for (int current = 0; current < 16; current++) begin
      next_table[current][0] = next_state(current, 1'b0);
      next_table[current][1] = next_state(current, 1'b1);
    end
  end

  // Toggle TCK, finishing the high phase after a stop
  initial begin
    #(TCK_START);
    forever begin
      #(TCK_PERIOD / 2.0);
      if (running || tck) begin
        tck = ~tck;
      end
    end
  end

  function automatic int next_state(int current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Run posted steps, changing TMS and TDI on the falling edge and taking TDO on the rising edge
  always begin : server
    bit [2:0] request;
    bit data_out;
    if (channel == null || channel.steps.size() == 0) begin
      #(1.0);
    end else begin
      request = channel.steps.pop_front();
      if (request[2]) begin
        tms = request[1];
        tdi = request[0];
        running = 1;
      end else begin
        @(negedge tck);
        tms = request[1];
        tdi = request[0];
      end
      @(posedge tck);
      data_out = tdo;

      // Count TDO left high outside the shift states
      if (tdo !== 1'b0 && channel.state != SHIFT_DR && channel.state != SHIFT_IR) begin
        channel.stray_tdo++;
      end
      if (channel.state == CAPTURE_DR) begin
        channel.capture_time = $realtime;
      end
      channel.state = next_table[channel.state][request[1]];
      if (channel.state == RUN_TEST_IDLE) begin
        channel.idle_entry_time = $realtime;
      end
      channel.complete(data_out);
    end
  end

  task automatic stop_clock();
    running = 0;
    wait (tck == 1'b0);
  endtask

  // Pulse TRST with TMS high across the release, just after a falling edge when TCK runs
  task automatic trst_pulse(input realtime length);
    if (running) begin
      @(negedge tck);
    end
    trst_pulse_now(length);
  endtask

  // Pulse TRST at once, whatever TCK is doing
  task automatic trst_pulse_now(input realtime length);
    tms = 1'b1;
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    channel.state = TEST_LOGIC_RESET;
  endtask

  task automatic release_reset();
    tms = 1'b1;
    trst_n = 1'b1;
    channel.state = TEST_LOGIC_RESET;
  endtask

endmodule
