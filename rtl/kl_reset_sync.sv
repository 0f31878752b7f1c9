// Reset synchronizer: port registers clear one cycle ahead of the logic behind them

module kl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic port_rst_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The logic is held until both stages are low, so it enters reset one cycle after the port
  // registers and leaves it at the same edge.
  assign port_rst_n = stage2;
  assign rst_out_n = stage2 | stage3;

endmodule
