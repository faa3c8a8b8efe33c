// Fixed register delay
module bwe_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage_q [DEPTH];

    always_ff @(posedge clk) begin
      stage_q[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) begin
        stage_q[i] <= stage_q[i - 1];
      end
    end

    assign data_out = stage_q[DEPTH - 1];
  end

endmodule
