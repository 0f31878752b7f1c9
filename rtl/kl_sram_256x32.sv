// Wrapper of the fakeram7_256x32 macro with its clock gate and scan disable

module kl_sram_256x32 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata
);

  logic mem_clk;
  logic mem_ce;

  // The macro is clocked only when enabled, because its Liberty charges
  // clock power on every edge.
  kl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  assign mem_ce = ce & ~scan_en;

  fakeram7_256x32 u_mem (
    .clk     (mem_clk),
    .ce_in   (mem_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
