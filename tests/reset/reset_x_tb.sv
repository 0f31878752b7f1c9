// Control outputs known from reset on, in four states from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.941;
  localparam real REG_CLK_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 2500;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic hdr_ready;
  logic res_valid;
  logic miss_valid;
  logic ins_ready;
  logic reg_ack;
  logic [511:0] res_data;
  logic [255:0] miss_data;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  // Requests stay idle and every data input is unknown, so no control output can take its
  // value from data that nothing qualifies.
  kluang_ifc dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out),
    .hdr_valid   (1'b0),
    .hdr_ready   (hdr_ready),
    .hdr_data    ('x),
    .hdr_last    (1'bx),
    .hdr_wlan_id ('x),
    .hdr_sta_idx ('x),
    .hdr_len     ('x),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .miss_valid  (miss_valid),
    .miss_data   (miss_data),
    .miss_ready  (1'b0),
    .ins_valid   (1'b0),
    .ins_ready   (ins_ready),
    .ins_data    ('x),
    .reg_req     (1'b0),
    .reg_write   (1'bx),
    .reg_addr    ('x),
    .reg_wdata   ('x),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(REG_CLK_NS / 2) reg_clk = ~reg_clk;

  // Resets
  // Each is held for the shortest pulse that the interface allows and released away from its
  // clock edge.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // Checks
  // A port register clears on the third rising edge of its clock after the reset input falls,
  // so an output must be low on every falling edge from the third one while the reset input
  // is low, and known on every falling edge after the release.
  localparam int OUTPUTS = 5;
  localparam int CLEAR_EDGES = 3;
  localparam string NAMES [OUTPUTS] = '{"hdr_ready", "res_valid", "miss_valid", "ins_ready", "reg_ack"};

  int high_in_reset [OUTPUTS];
  int unknown_after [OUTPUTS];
  int first_unknown [OUTPUTS];
  int checked [OUTPUTS];
  logic last_value [OUTPUTS];

  function automatic logic output_value(int index);
    case (index)
      0: return hdr_ready;
      1: return res_valid;
      2: return miss_valid;
      3: return ins_ready;
      default: return reg_ack;
    endcase
  endfunction

  int checked_in_reset [OUTPUTS];

  task automatic sample(int index, logic in_reset, int edges_in_reset, int cycle);
    logic value = output_value(index);
    if (in_reset) begin
      if (edges_in_reset >= CLEAR_EDGES) begin
        checked_in_reset[index]++;
        if (value !== 1'b0) high_in_reset[index]++;
      end
    end else begin
      checked[index]++;
      if ($isunknown(value)) begin
        if (unknown_after[index] == 0) first_unknown[index] = cycle;
        unknown_after[index]++;
      end
    end
    last_value[index] = value;
  endtask

  int core_cycle = 0;
  int regp_cycle = 0;
  int core_released = -1;
  int regp_released = -1;

  always @(negedge clk) begin
    core_cycle++;
    if (rst_n && core_released < 0) core_released = core_cycle;
    for (int index = 0; index < 4; index++) sample(index, !rst_n, core_cycle, core_cycle - core_released);
  end

  always @(negedge reg_clk) begin
    regp_cycle++;
    if (reg_rst_n && regp_released < 0) regp_released = regp_cycle;
    sample(4, !reg_rst_n, regp_cycle, regp_cycle - regp_released);
  end

  function automatic int unknown_bits(logic [511:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // Verdict
  initial begin
    automatic int failed = 0;
    #(CLK_NS * (RESET_CYCLES + 2 + CHECKED_CYCLES));
    for (int index = 0; index < OUTPUTS; index++) begin
      if (high_in_reset[index] > 0 || unknown_after[index] > 0 || checked[index] == 0 || checked_in_reset[index] == 0) begin
        $display("FAIL %s  %0d of %0d samples not low in reset, %0d of %0d unknown after release%s",
                 NAMES[index], high_in_reset[index], checked_in_reset[index], unknown_after[index], checked[index],
                 unknown_after[index] > 0 ? $sformatf(", first at cycle %0d after it", first_unknown[index]) : "");
        failed++;
      end else begin
        $display("PASS %s  low on %0d cycles in reset, known on %0d cycles after release, %b at the end",
                 NAMES[index], checked_in_reset[index], checked[index], last_value[index]);
      end
    end
    $display("NOTE res_data  data, unknown allowed: %0d of 512 bits unknown", unknown_bits(res_data, 512));
    $display("NOTE miss_data  data, unknown allowed: %0d of 256 bits unknown", unknown_bits(512'(miss_data), 256));
    $display("NOTE reg_rdata  data, unknown allowed: %0d of 32 bits unknown", unknown_bits(512'(reg_rdata), 32));
    $display("NOTE scan_out  data, unknown allowed: %0d of 16 bits unknown", unknown_bits(512'(scan_out), 16));
    if (failed > 0) begin
      $display("reset check: FAIL, %0d of %0d control outputs", failed, OUTPUTS);
      $error("reset check failed");
    end else begin
      $display("reset check: PASS, %0d control outputs", OUTPUTS);
    end
    $finish;
  end

endmodule
