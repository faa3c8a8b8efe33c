// TAP steps between the testbench and the TAP master
package bwe_tap_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // controller states
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  class bwe_tap_channel;
    bit [2:0] steps [$];
    bit results [int];
    int posted;
    int finished;
    int state;
    realtime capture_time;
    realtime idle_entry_time;
    int stray_tdo;

    function new();
      posted = 0;
      finished = 0;
      state = TEST_LOGIC_RESET;
      capture_time = 0;
      idle_entry_time = 0;
      stray_tdo = 0;
    endfunction

    // Post one TCK cycle, driving TMS and TDI at once or on the next falling edge
    task step_at(input bit at_once, input bit mode, input bit data_in, output bit data_out);
      int ticket;
      ticket = posted;
      posted++;
      steps.push_back({at_once, mode, data_in});
      while (finished <= ticket) begin
        #(1.0);
      end
      data_out = results[ticket];
      results.delete(ticket);
    endtask

    task step(input bit mode, input bit data_in, output bit data_out);
      step_at(1'b0, mode, data_in, data_out);
    endtask

    function void complete(bit data_out);
      results[finished] = data_out;
      finished++;
    endfunction

    task reset_by_tms();
      bit unused;
      repeat (5) begin
        step(1'b1, 1'b0, unused);
      end
    endtask

    // Walk from Test-Logic-Reset or an update state to Run-Test/Idle
    task to_idle();
      bit unused;
      if (state != RUN_TEST_IDLE) begin
        step(1'b0, 1'b0, unused);
      end
    endtask

    // Load an instruction from Run-Test/Idle and return there
    task shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
      bit unused;
      bit data_out;
      step(1'b1, 1'b0, unused);
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++) begin
        step(i == 3, instruction[i], data_out);
        captured[i] = data_out;
      end
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
    endtask

    // Shift a data register from Run-Test/Idle, bit 0 first, and return there
    task shift_dr(input logic [511:0] data_in, input int length, output logic [511:0] data_out);
      bit unused;
      bit data_bit;
      data_out = 512'd0;
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      for (int i = 0; i < length; i++) begin
        step(i == length - 1, data_in[i], data_bit);
        data_out[i] = data_bit;
      end
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
    endtask
  endclass

endpackage
