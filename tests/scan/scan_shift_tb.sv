// Scan shift through every chain of the gate netlist

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHECKED = 128;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  kluang_ifc dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (1'b1),
    .reg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hdr_valid   (1'b0),
    .hdr_ready   (),
    .hdr_data    ('0),
    .hdr_last    (1'b0),
    .hdr_wlan_id ('0),
    .hdr_sta_idx ('0),
    .hdr_len     ('0),
    .res_valid   (),
    .res_data    (),
    .res_credit  (1'b0),
    .miss_valid  (),
    .miss_data   (),
    .miss_ready  (1'b0),
    .ins_valid   (1'b0),
    .ins_ready   (),
    .ins_data    ('0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   ()
  );

  // Both clocks in phase, as in shift mode
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  int longest;
  bit pattern [CHAINS][];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  int failed;

  // Pattern bit n enters on rising edge n + 1 and reaches scan_out after edge n + length,
  // so scan_out is sampled on the falling edge, before the next bit is driven.
  initial begin
    void'($urandom(7));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[CHAIN_LENGTH[k] + CHECKED];
      for (int n = 0; n < CHAIN_LENGTH[k] + CHECKED; n++) pattern[k][n] = 1'($urandom());
      if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    for (int n = 0; n < longest + CHECKED; n++) begin
      if (n > 0) @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int index = n - CHAIN_LENGTH[k];
        if (CHAIN_LENGTH[k] > 0 && index >= 0 && index < CHECKED) begin
          if (scan_out[k] !== (pattern[k][index] ^ CHAIN_INVERTS[k])) begin
            if (first_wrong[k] < 0) begin
              first_wrong[k] = n;
              first_seen[k] = scan_out[k];
            end
            wrong[k]++;
          end
        end
        scan_in[k] = (n < CHAIN_LENGTH[k] + CHECKED) ? pattern[k][n] : 1'b0;
      end
    end

    // Verdict
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_LENGTH[k] == 0) begin
        $display("FAIL chain %0d  no traced length", k);
        failed++;
      end else if (wrong[k] > 0) begin
        $display("FAIL chain %0d  %0d of %0d bits wrong after %0d registers, first at shift %0d (%b)",
                 k, wrong[k], CHECKED, CHAIN_LENGTH[k], first_wrong[k], first_seen[k]);
        failed++;
      end else begin
        $display("PASS chain %0d  %0d bits out after %0d shifts, %s", k, CHECKED, CHAIN_LENGTH[k],
                 CHAIN_INVERTS[k] ? "inverted" : "true");
      end
    end
    if (failed > 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
