// One way of the flow table: two macros deep, read register, SEC-DED and key compare.
// The depth mux picks the macro that was enabled in the access cycle and the read
// register captures it (G+1). The next cycle decodes and corrects the word (G+2),
// and the cycle after compares the corrected key with the key of the read (G+3).

module kl_flow_way
  import kl_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [DEPTH_ADDR_W-1:0] mem_addr,
  input  logic [ENTRY_W-1:0]      mem_wdata,
  input  logic                    ce_d0,
  input  logic                    ce_d1,
  input  logic                    we,

  input  logic                    correct,
  input  logic [KEY_W-1:0]        compare_key,

  output logic [ENTRY_W-1:0]      entry,
  output logic                    match,
  output logic                    single_error,
  output logic                    double_error
);

  logic [ENTRY_W-1:0] rdata_d0;
  logic [ENTRY_W-1:0] rdata_d1;
  logic               access_q;
  logic               depth_q;
  logic               read_q;
  logic [ENTRY_W-1:0] read_word_q;
  logic [ENTRY_W-1:0] corrected;
  logic               single_d;
  logic               double_d;
  logic               key_equal;

  // macros
  kl_sram_256x256 u_sram_d0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_d0),
    .we      (we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (rdata_d0)
  );

  kl_sram_256x256 u_sram_d1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_d1),
    .we      (we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (rdata_d1)
  );

  // read stage enables
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      access_q <= (ce_d0 | ce_d1) & ~we;
      read_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_d0 | ce_d1) begin
      depth_q <= ce_d1;
    end
  end

  // depth mux and read register
  always_ff @(posedge clk) begin
    if (access_q) begin
      read_word_q <= depth_q ? rdata_d1 : rdata_d0;
    end
  end

  // decode and correct
  kl_secded_dec u_dec (
    .word         (read_word_q),
    .correct      (correct),
    .corrected    (corrected),
    .single_error (single_d),
    .double_error (double_d)
  );

  always_ff @(posedge clk) begin
    if (read_q) begin
      entry <= corrected;
      single_error <= single_d;
      double_error <= double_d;
    end
  end

  // key compare
  assign key_equal = entry[ENT_KEY_LSB +: KEY_W] == compare_key;
  assign match = entry[ENT_VALID_BIT] & ~double_error & key_equal;

endmodule
