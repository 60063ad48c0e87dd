// Two-stage synchronizer
module crt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= level_in;
    level_out <= first_stage;
  end

endmodule
