// Edge stream source for one input
module bwe_edge_source (
  input  logic         core_clk,
  output logic [159:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [160:0] beats [$];
  int valid_percent;
  bit clear_request;
  longint unsigned random_state;

  initial begin
    tdata = 160'd0;
    tvalid = 1'b0;
    tlast = 1'b0;
    valid_percent = 100;
    clear_request = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
  end

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void set_seed(longint unsigned seed);
    random_state = seed | 64'd1;
  endfunction

  // Queue one beat behind the others
  function automatic void push(logic [159:0] data, bit last);
    beats.push_back({last, data});
  endfunction

  // Drop every queued beat, as a reset of the sender would
  task automatic clear();
    clear_request = 1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  function automatic bit empty();
    return beats.size() == 0 && !tvalid;
  endfunction

  // Present the queue head, holding it until it is taken
  always @(posedge core_clk) begin
    if (tvalid && tready) begin
      void'(beats.pop_front());
    end
    if (clear_request) begin
      beats.delete();
      clear_request = 0;
      tvalid <= 1'b0;
    end else if (!(tvalid && !tready)) begin
      if (beats.size() > 0 && (valid_percent >= 100 || random32() % 100 < valid_percent)) begin
        tvalid <= 1'b1;
        tdata <= beats[0][159:0];
        tlast <= beats[0][160];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
