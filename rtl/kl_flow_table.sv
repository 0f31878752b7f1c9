// Flow table: slot arbiter, ways, hit select, insert engine and aging

module kl_flow_table
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                      clk,
  input  logic                      port_rst_n,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // lookups from the front end
  input  logic                      lk_valid,
  input  logic                      lk_lookup,
  input  logic [SET_W-1:0]          lk_set,
  input  logic [KEY_W-1:0]          lk_key,
  input  logic [TAG_W-1:0]          lk_tag,
  input  logic [LEN_W-1:0]          lk_len,

  output logic                      rsp_valid,
  output logic                      rsp_lookup,
  output logic [TAG_W-1:0]          rsp_tag,
  output logic                      rsp_hit,
  output logic [WAY_W-1:0]          rsp_way,
  output logic [APP_W-1:0]          rsp_app_id,
  output logic                      rsp_ecc_corr,
  output logic                      rsp_ecc_uncorr,
  output logic [KEY_W-1:0]          rsp_key,
  output logic [SET_W-1:0]          rsp_set,
  output logic [LEN_W-1:0]          rsp_len,

  // east insert port
  input  logic                      ins_valid,
  output logic                      ins_ready,
  input  logic [INS_W-1:0]          ins_data,

  // register commands and raw reads
  input  logic                      cmd_valid,
  input  logic [INS_CMD_W-1:0]      cmd_op,
  input  logic [KEY_W-1:0]          cmd_key,
  input  logic [APP_W-1:0]          cmd_app,
  input  logic [INJECT_W-1:0]       cmd_inject,
  output logic                      cmd_done,
  output logic [STATUS_W-1:0]       cmd_status,
  output logic [WAY_W-1:0]          cmd_way,

  input  logic                      raw_valid,
  input  logic [SET_W-1:0]          raw_set,
  input  logic [3:0]                raw_way,
  output logic                      raw_done,
  output logic [ENTRY_W-1:0]        raw_data,

  // configuration and status
  input  logic                      age_enable,
  input  logic [AGE_INTERVAL_W-1:0] age_interval,
  output logic                      clearing,
  output logic [INS_LEVEL_W-1:0]    ins_level,

  // counter events
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_wb_written,
  output logic                      ev_wb_dropped,
  output logic                      ev_insert,
  output logic                      ev_update,
  output logic                      ev_insert_fail,
  output logic                      ev_delete,
  output logic                      ev_delete_miss,
  output logic [WAY_W-1:0]          ev_ecc_corr,
  output logic [WAY_W-1:0]          ev_ecc_uncorr,
  output logic                      ev_aged_out,
  output logic                      ev_bad_cmd
);

  // macro pins
  logic [DEPTH_ADDR_W-1:0]   mem_addr;
  logic [ENTRY_W-1:0]        mem_wdata;
  logic [WAYS-1:0]           mem_ce_d0;
  logic [WAYS-1:0]           mem_ce_d1;
  logic [WAYS-1:0]           mem_we;

  // read pipeline
  logic                      correct;
  logic [KEY_W-1:0]          compare_key;
  logic [WAYS*ENTRY_W-1:0]   way_entry;
  logic [WAYS-1:0]           way_match;
  logic [WAYS-1:0]           way_single_error;
  logic [WAYS-1:0]           way_double_error;
  logic                      hs_lookup;
  logic                      hs_use_match;
  logic [WAYS-1:0]           hs_select_way;
  logic                      hs_hit;
  logic [WAY_W-1:0]          hs_way;
  logic [ENTRY_W-1:0]        hs_entry;
  logic [WAYS-1:0]           hs_match;
  logic [WAYS-1:0]           hs_valid;
  logic [WAYS-1:0]           hs_active;
  logic [WAYS-1:0]           hs_uncorrectable;
  logic [WAY_W-1:0]          hs_corrected_count;
  logic [WAY_W-1:0]          hs_uncorrectable_count;
  logic [ENTRY_W-1:0]        renc_word;

  // insert engine
  logic                      ins_rd_req;
  logic                      ins_wr_req;
  logic                      ins_lock;
  logic [SET_W-1:0]          ins_set;
  logic [WAYS-1:0]           ins_way;
  logic [KEY_W-1:0]          ins_key;
  logic [ENTRY_W-1:0]        ins_wdata;
  logic                      ins_rd_grant;
  logic                      ins_wr_grant;
  logic                      ins_wr_keep;
  logic                      ins_handover_open;
  logic [WAYS-1:0]           ins_handover_form;
  logic [WAYS-1:0]           ins_handover_buffer;
  logic [ENTRY_W-1:0]        wb_word;
  logic                      ins_result;

  // aging
  logic                      age_rd_req;
  logic                      age_wr_req;
  logic                      age_lock;
  logic [SET_W-1:0]          age_set;
  logic [WAYS-1:0]           age_way;
  logic [ENTRY_W-1:0]        age_wdata;
  logic                      age_rd_grant;
  logic                      age_wr_grant;
  logic [WAYS-1:0]           age_handover;
  logic                      age_result;

  kl_slot_arbiter #(
    .WAYS (WAYS)
  ) u_arbiter (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clearing      (clearing),
    .lk_valid      (lk_valid),
    .lk_lookup     (lk_lookup),
    .lk_set        (lk_set),
    .lk_key        (lk_key),
    .lk_tag        (lk_tag),
    .lk_len        (lk_len),
    .rsp_valid     (rsp_valid),
    .rsp_lookup    (rsp_lookup),
    .rsp_tag       (rsp_tag),
    .rsp_key       (rsp_key),
    .rsp_set       (rsp_set),
    .rsp_len       (rsp_len),
    .ins_rd_req    (ins_rd_req),
    .ins_wr_req    (ins_wr_req),
    .ins_lock      (ins_lock),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_key       (ins_key),
    .ins_wdata     (ins_wdata),
    .ins_rd_grant  (ins_rd_grant),
    .ins_wr_grant  (ins_wr_grant),
    .ins_wr_keep   (ins_wr_keep),
    .ins_handover_open (ins_handover_open),
    .ins_handover_form (ins_handover_form),
    .ins_handover_buffer (ins_handover_buffer),
    .wb_word       (wb_word),
    .ins_result    (ins_result),
    .age_rd_req    (age_rd_req),
    .age_wr_req    (age_wr_req),
    .age_lock      (age_lock),
    .age_set       (age_set),
    .age_way       (age_way),
    .age_wdata     (age_wdata),
    .age_rd_grant  (age_rd_grant),
    .age_wr_grant  (age_wr_grant),
    .age_handover  (age_handover),
    .age_result    (age_result),
    .renc_word     (renc_word),
    .raw_valid     (raw_valid),
    .raw_set       (raw_set),
    .raw_way       (raw_way),
    .raw_done      (raw_done),
    .correct       (correct),
    .compare_key   (compare_key),
    .hs_lookup     (hs_lookup),
    .hs_use_match  (hs_use_match),
    .hs_select_way (hs_select_way),
    .hs_hit        (hs_hit),
    .hs_way        (hs_way),
    .hs_entry      (hs_entry),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ce_d0     (mem_ce_d0),
    .mem_ce_d1     (mem_ce_d1),
    .mem_we        (mem_we),
    .ev_wb_written (ev_wb_written),
    .ev_wb_dropped (ev_wb_dropped)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    kl_flow_way u_way (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .mem_addr     (mem_addr),
      .mem_wdata    (mem_wdata),
      .ce_d0        (mem_ce_d0[w]),
      .ce_d1        (mem_ce_d1[w]),
      .we           (mem_we[w]),
      .correct      (correct),
      .compare_key  (compare_key),
      .entry        (way_entry[w*ENTRY_W +: ENTRY_W]),
      .match        (way_match[w]),
      .single_error (way_single_error[w]),
      .double_error (way_double_error[w])
    );
  end

  kl_hit_select #(
    .WAYS (WAYS)
  ) u_hit_select (
    .clk                   (clk),
    .match                 (way_match),
    .single_error          (way_single_error),
    .double_error          (way_double_error),
    .entries               (way_entry),
    .lookup                (hs_lookup),
    .use_match             (hs_use_match),
    .select_way            (hs_select_way),
    .hit_q                 (hs_hit),
    .way_q                 (hs_way),
    .entry_q               (hs_entry),
    .match_q               (hs_match),
    .valid_q               (hs_valid),
    .active_q              (hs_active),
    .uncorrectable_q       (hs_uncorrectable),
    .corrected_count_q     (hs_corrected_count),
    .uncorrectable_count_q (hs_uncorrectable_count)
  );

  kl_insert_rx #(
    .WAYS (WAYS)
  ) u_insert (
    .clk                  (clk),
    .port_rst_n           (port_rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .ins_valid            (ins_valid),
    .ins_ready            (ins_ready),
    .ins_data             (ins_data),
    .ins_level            (ins_level),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_key              (cmd_key),
    .cmd_app              (cmd_app),
    .cmd_inject           (cmd_inject),
    .cmd_done             (cmd_done),
    .cmd_status           (cmd_status),
    .cmd_way              (cmd_way),
    .rd_req               (ins_rd_req),
    .wr_req               (ins_wr_req),
    .lock                 (ins_lock),
    .set                  (ins_set),
    .way                  (ins_way),
    .key                  (ins_key),
    .wdata                (ins_wdata),
    .rd_grant             (ins_rd_grant),
    .wr_grant             (ins_wr_grant),
    .wr_keep              (ins_wr_keep),
    .handover_open        (ins_handover_open),
    .handover_form        (ins_handover_form),
    .handover_buffer      (ins_handover_buffer),
    .form_word            (renc_word),
    .buffer_word          (wb_word),
    .result               (ins_result),
    .result_match         (hs_match),
    .result_valid         (hs_valid),
    .result_active        (hs_active),
    .result_uncorrectable (hs_uncorrectable),
    .ev_insert            (ev_insert),
    .ev_update            (ev_update),
    .ev_insert_fail       (ev_insert_fail),
    .ev_delete            (ev_delete),
    .ev_delete_miss       (ev_delete_miss),
    .ev_bad_cmd           (ev_bad_cmd)
  );

  kl_aging #(
    .WAYS (WAYS)
  ) u_aging (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .clearing             (clearing),
    .age_enable           (age_enable),
    .age_interval         (age_interval),
    .rd_req               (age_rd_req),
    .wr_req               (age_wr_req),
    .lock                 (age_lock),
    .set                  (age_set),
    .way                  (age_way),
    .wdata                (age_wdata),
    .rd_grant             (age_rd_grant),
    .wr_grant             (age_wr_grant),
    .handover             (age_handover),
    .result               (age_result),
    .result_valid         (hs_valid),
    .result_active        (hs_active),
    .result_uncorrectable (hs_uncorrectable),
    .result_word          (renc_word),
    .ev_aged_out          (ev_aged_out)
  );

  // response and lookup events
  assign rsp_hit = hs_hit;
  assign rsp_way = hs_way;
  assign rsp_app_id = hs_entry[ENT_APP_LSB +: APP_W];
  assign rsp_ecc_corr = hs_corrected_count != '0;
  assign rsp_ecc_uncorr = hs_uncorrectable_count != '0;
  assign raw_data = hs_entry;

  assign ev_hit = rsp_valid & rsp_lookup & hs_hit;
  assign ev_miss = rsp_valid & rsp_lookup & ~hs_hit;
  assign ev_ecc_corr = hs_corrected_count;
  assign ev_ecc_uncorr = hs_uncorrectable_count;

endmodule
