// Two-flop synchronizer

module kl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] D,
  output logic [WIDTH-1:0] Q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= D;
    Q <= stage1;
  end

endmodule
