// Reset synchronizer: asserts at once, releases on the second rising edge

module kl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_qn;

  // The first cell is cleared and the second is set by the raw reset. Both
  // flops drive QN only, so the set on the second cell gives a low output
  // without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
