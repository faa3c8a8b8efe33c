// Register port requests and checks for the engine testbench
package bwe_register_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import bwe_model_pkg::*;
  import bwe_report_pkg::*;

  // access outcomes
  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  class bwe_register_channel;
    logic [42:0] requests [$];
    logic [31:0] result_data [int];
    int result_outcome [int];
    int posted;
    int finished;
    bwe_model model;

    function new(bwe_model engine_model);
      posted = 0;
      finished = 0;
      model = engine_model;
    endfunction

    // Post an access and wait until the master has run it
    task access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data, output int outcome);
      int ticket;
      ticket = posted;
      posted++;
      requests.push_back({write, address[9:0], data});
      while (finished <= ticket) begin
        #(0.5);
      end
      read_data = result_data[ticket];
      outcome = result_outcome[ticket];
      result_data.delete(ticket);
      result_outcome.delete(ticket);
    endtask

    function void complete(logic [31:0] data, int outcome);
      result_data[finished] = data;
      result_outcome[finished] = outcome;
      finished++;
    endfunction

    task read(input int address, output logic [31:0] value);
      int outcome;
      access(1'b0, address, 32'd0, value, outcome);
      if (outcome != ACCESS_DONE) begin
        bwe_report::fail($sformatf("read of register %0d ended with outcome %0d", address, outcome));
      end
    endtask

    // Write a register, updating the model first because beats may flow before the acknowledge
    task write(input int address, input logic [31:0] data, input bit engine_idle);
      logic [31:0] unused;
      int outcome;
      if (address < ADDR_MAP_WORDS) begin
        void'(model.map_write(address, data, engine_idle));
      end else begin
        model.register_write(address, data, engine_idle);
      end
      access(1'b1, address, data, unused, outcome);
      if (outcome != ACCESS_DONE) begin
        bwe_report::fail($sformatf("write of register %0d ended with outcome %0d", address, outcome));
      end
    endtask

    // Write a map word whose outcome the test knows
    task write_map(input int index, input logic [31:0] word, input bit engine_idle, input map_outcome_t expected);
      map_outcome_t outcome;
      outcome = model.map_write(index, word, engine_idle);
      if (outcome != expected) begin
        bwe_report::fail($sformatf("bench fault: map word %0d write gives %s, expected %s", index, outcome.name(), expected.name()));
      end
      write_raw(index, word);
    endtask

    task write_raw(input int address, input logic [31:0] data);
      logic [31:0] unused;
      int outcome;
      access(1'b1, address, data, unused, outcome);
      if (outcome != ACCESS_DONE) begin
        bwe_report::fail($sformatf("write of register %0d ended with outcome %0d", address, outcome));
      end
    endtask

    task check(input int address, input bit engine_idle);
      logic [31:0] expected;
      logic [31:0] value;
      if (address < ADDR_MAP_WORDS) begin
        expected = model.map_read(address, engine_idle);
      end else begin
        expected = model.register_value(address);
      end
      read(address, value);
      if (value !== expected) begin
        bwe_report::fail($sformatf("register %0d reads %08h, expected %08h", address, value, expected));
      end
    endtask

    task check_status(input int state);
      logic [31:0] value;
      read(ADDR_STATUS, value);
      if (value !== model.status_value(state)) begin
        bwe_report::fail($sformatf("STATUS reads %08h, expected %08h", value, model.status_value(state)));
      end
    endtask

    task check_stall(input int input_index);
      logic [31:0] value;
      read(ADDR_STALL0 + input_index, value);
      if (!model.stall_matches(input_index, value)) begin
        bwe_report::fail($sformatf("STALL%0d reads %0d, expected %0d to %0d", input_index, value, model.stall_certain[input_index], model.stall_certain[input_index] + model.stall_uncertain[input_index]));
      end
    endtask

    task check_counters();
      for (int address = ADDR_ACCEPT0; address <= ADDR_DROP1; address++) begin
        check(address, 1);
      end
      check_stall(0);
      check_stall(1);
      check(ADDR_TILES, 1);
    endtask

    // Poll STATUS until the engine is idle
    task wait_idle();
      logic [31:0] value;
      for (int poll = 0; poll < 800; poll++) begin
        read(ADDR_STATUS, value);
        if (value[STATE_IDLE]) begin
          if (value !== model.status_value(STATE_IDLE)) begin
            bwe_report::fail($sformatf("STATUS reads %08h when idle, expected %08h", value, model.status_value(STATE_IDLE)));
          end
          return;
        end
        if (!$onehot(value[5:0]) || value[31:14] != 0 || value[7:6] != 0) begin
          bwe_report::fail($sformatf("STATUS reads %08h, not one state", value));
          return;
        end
      end
      bwe_report::fail("engine did not become idle");
    endtask

    // Make hub h of vertices[h] and every other entry zero, freeing moved indices first
    task load_hubs(input int vertices[$]);
      logic [31:0] target [256];
      logic [31:0] word;
      for (int n = 0; n < 256; n++) begin
        target[n] = 32'd0;
      end
      for (int h = 0; h < vertices.size(); h++) begin
        word = target[vertices[h] / 4];
        word[8 * (vertices[h] % 4) +: 8] = 8'h80 | 8'(h);
        target[vertices[h] / 4] = word;
      end
      for (int n = 0; n < 256; n++) begin
        if ((model.map_word[n] & 32'h8080_8080) != 0 && model.map_word[n] != target[n]) begin
          write_map(n, target[n] & 32'h7F7F_7F7F, 1, MAP_WRITTEN);
        end
      end
      for (int n = 0; n < 256; n++) begin
        if (model.map_word[n] != target[n]) begin
          write_map(n, target[n], 1, MAP_WRITTEN);
        end
      end
    endtask
  endclass

endpackage
