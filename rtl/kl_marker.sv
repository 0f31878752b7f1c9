// Application class and marking tables
//
// A hit's application ID reads the application-class table in the cycle of the flow-table
// response, the WLAN ID picks a 4-bit class from the word in the next cycle, and {WLAN ID,
// class} reads the marking table, whose word gives DSCP and user priority one cycle later.
// Register accesses wait for a cycle in which no lookup reads the table they need, at most
// one cycle since lookups come two cycles apart. After reset both tables are cleared
// in 256 cycles.

module kl_marker
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                rsp_valid,
  input  logic                rsp_hit,
  input  logic [APP_W-1:0]    rsp_app_id,
  input  logic [WLAN_W-1:0]   rsp_wlan_id,

  output logic [CLASS_W-1:0]  mark_class,
  output logic [5:0]          mark_dscp,
  output logic [2:0]          mark_up,

  input  logic                tbl_valid,
  input  logic                tbl_write,
  input  logic [11:0]         tbl_addr,
  input  logic [31:0]         tbl_wdata,
  output logic                tbl_done,
  output logic [31:0]         tbl_rdata,

  output logic                clearing
);

  logic [7:0]          clear_index;

  logic                class_ce;
  logic                class_we;
  logic [7:0]          class_addr;
  logic [63:0]         class_wdata;
  logic [63:0]         class_rdata;
  logic                mark_ce;
  logic                mark_we;
  logic [7:0]          mark_addr;
  logic [31:0]         mark_wdata;
  logic [31:0]         mark_rdata;

  logic                lookup_class;
  logic                look_valid;
  logic                look_hit;
  logic [WLAN_W-1:0]   look_wlan_id;
  logic [CLASS_W-1:0]  class_next;

  logic                pending;
  logic                to_marking;
  logic                low_write;
  logic                issue_class;
  logic                issue_mark;
  logic                issue;
  logic                access_wait;
  logic                access_marking;
  logic                access_high;
  logic [31:0]         low_staging;

  // Clearing sweep
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Lookup, response cycle
  assign lookup_class = rsp_valid & rsp_hit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      look_hit <= rsp_hit;
      look_wlan_id <= rsp_wlan_id;
    end
  end

  // Lookup, class by WLAN, class 0 on a miss
  assign class_next = look_hit ? class_rdata[CLASS_W*look_wlan_id +: CLASS_W] : '0;

  always_ff @(posedge clk) begin
    if (look_valid) begin
      mark_class <= class_next;
    end
  end

  // Lookup, DSCP and user priority
  assign mark_dscp = mark_rdata[5:0];
  assign mark_up = mark_rdata[8:6];

  // Register access in free cycles
  // A write to the low half of an APP_CLASS word only fills the staging register, and the
  // next write to the high half writes both halves.
  assign to_marking = tbl_addr[9];
  assign low_write = ~to_marking & tbl_write & ~tbl_addr[0];
  assign issue_class = pending & ~clearing & ~to_marking & ~low_write & ~lookup_class;
  assign issue_mark = pending & ~clearing & to_marking & ~look_valid;
  assign issue = issue_class | issue_mark | (pending & low_write);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      access_wait <= 1'b0;
      tbl_done <= 1'b0;
      low_staging <= 32'd0;
    end else begin
      if (tbl_valid) begin
        pending <= 1'b1;
      end else if (issue) begin
        pending <= 1'b0;
      end
      access_wait <= issue;
      tbl_done <= access_wait;
      if (pending & low_write) begin
        low_staging <= tbl_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_marking <= to_marking;
      access_high <= tbl_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_wait) begin
      if (access_marking) begin
        tbl_rdata <= mark_rdata;
      end else if (access_high) begin
        tbl_rdata <= class_rdata[63:32];
      end else begin
        tbl_rdata <= class_rdata[31:0];
      end
    end
  end

  // Application-class macro pins
  assign class_ce = clearing | lookup_class | issue_class;
  assign class_we = clearing | (issue_class & tbl_write);
  assign class_wdata = clearing ? 64'd0 : {tbl_wdata, low_staging};

  always_comb begin
    if (clearing) begin
      class_addr = clear_index;
    end else if (lookup_class) begin
      class_addr = rsp_app_id;
    end else begin
      class_addr = tbl_addr[8:1];
    end
  end

  // Marking macro pins
  assign mark_ce = clearing | look_valid | issue_mark;
  assign mark_we = clearing | (issue_mark & tbl_write);
  assign mark_wdata = clearing ? 32'd0 : tbl_wdata;

  always_comb begin
    if (clearing) begin
      mark_addr = clear_index;
    end else if (look_valid) begin
      mark_addr = {look_wlan_id, class_next};
    end else begin
      mark_addr = tbl_addr[7:0];
    end
  end

  kl_sram_256x64 u_sram_class (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (class_ce),
    .we      (class_we),
    .addr    (class_addr),
    .wdata   (class_wdata),
    .rdata   (class_rdata)
  );

  kl_sram_256x32 u_sram_mark (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mark_ce),
    .we      (mark_we),
    .addr    (mark_addr),
    .wdata   (mark_wdata),
    .rdata   (mark_rdata)
  );

endmodule
