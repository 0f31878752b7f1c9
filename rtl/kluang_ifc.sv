// Kluang-IFC inner-flow classifier slice

module kluang_ifc
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [511:0]          hdr_data,
  input  logic                  hdr_last,
  input  logic [3:0]            hdr_wlan_id,
  input  logic [11:0]           hdr_sta_idx,
  input  logic [13:0]           hdr_len,

  output logic                  res_valid,
  output logic [511:0]          res_data,
  input  logic                  res_credit,

  output logic                  miss_valid,
  output logic [255:0]          miss_data,
  input  logic                  miss_ready,

  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic [255:0]          ins_data,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  // Resets
  logic                  core_port_rst_n;
  logic                  core_rst_n;
  logic                  regp_port_rst_n;
  logic                  regp_rst_n;

  // Front end
  logic                  credit_return;
  logic                  clearing;
  logic                  win_valid;
  logic [511:0]          win_first;
  logic [383:0]          win_second;
  logic [WLAN_W-1:0]     win_wlan_id;
  logic [STA_W-1:0]      win_sta_idx;
  logic [LEN_W-1:0]      win_len;
  logic                  win_bad_last;

  logic                  strip_valid;
  logic [7:0]            ip_byte0;
  logic [7:0]            ip_byte6;
  logic [7:0]            ip_byte7;
  logic [7:0]            ip_byte9;
  logic [383:0]          ip_tail;
  logic [5:0]            l3_offset;
  logic [4:0]            room_words;
  logic                  ipv4;
  logic                  ipv6;
  logic                  vlan;
  logic [47:0]           eth_da;
  logic [47:0]           eth_sa;
  logic [15:0]           eth_tci;
  logic [15:0]           eth_type;
  logic [15:0]           frame_len;
  logic [WLAN_W-1:0]     strip_wlan_id;
  logic [STA_W-1:0]      strip_sta_idx;
  logic [LEN_W-1:0]      strip_len;
  logic                  strip_bad_last;

  logic                  parse_valid;
  logic                  parse_lookup;
  logic [KEY_W-1:0]      parse_key;
  logic [LEN_W-1:0]      parse_len;
  logic [47:0]           parse_da;
  logic [47:0]           parse_sa;
  logic [15:0]           parse_tci;
  logic [15:0]           parse_type;
  logic [15:0]           parse_frame_len;
  logic [7:0]            parse_l3_offset;
  logic [7:0]            parse_l4_offset;
  logic                  parse_vlan;
  logic                  parse_ipv4;
  logic                  parse_ipv6;
  logic                  parse_tcp;
  logic                  parse_udp;
  logic                  parse_options;
  logic                  parse_fragment;
  logic                  parse_unsupported;
  logic                  parse_malformed;

  // Lookup request and response
  logic [2:0]            ctx_tag;
  logic                  lk_valid;
  logic                  lk_lookup;
  logic [SET_W-1:0]      lk_set;
  logic [KEY_W-1:0]      lk_key;
  logic [TAG_W-1:0]      lk_tag;
  logic [LEN_W-1:0]      lk_len;
  logic                  rsp_valid;
  logic                  rsp_lookup;
  logic [TAG_W-1:0]      rsp_tag;
  logic                  rsp_hit;
  logic [WAY_W-1:0]      rsp_way;
  logic [APP_W-1:0]      rsp_app_id;
  logic                  rsp_ecc_corr;
  logic                  rsp_ecc_uncorr;
  logic [KEY_W-1:0]      rsp_key;
  logic [SET_W-1:0]      rsp_set;
  logic [LEN_W-1:0]      rsp_len;

  // Context
  localparam int CTX_W = 48 + 48 + 16 + 16 + 16 + 8 + 8 + 9;

  logic [2:0]            ctx_read_index;
  logic [CTX_W-1:0]      ctx_write_data;
  logic [CTX_W-1:0]      ctx_read_data;
  logic [47:0]           ctx_da;
  logic [47:0]           ctx_sa;
  logic [15:0]           ctx_tci;
  logic [15:0]           ctx_type;
  logic [15:0]           ctx_frame_len;
  logic [7:0]            ctx_l3_offset;
  logic [7:0]            ctx_l4_offset;
  logic                  ctx_vlan;
  logic                  ctx_ipv4;
  logic                  ctx_ipv6;
  logic                  ctx_tcp;
  logic                  ctx_udp;
  logic                  ctx_options;
  logic                  ctx_fragment;
  logic                  ctx_unsupported;
  logic                  ctx_malformed;

  // Marking
  logic [CLASS_W-1:0]    mark_class;
  logic [5:0]            mark_dscp;
  logic [2:0]            mark_up;
  logic                  marker_clearing;

  // Register port to core units
  logic                  table_clearing;
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [KEY_W-1:0]      cmd_key;
  logic [APP_W-1:0]      cmd_app;
  logic [INJECT_W-1:0]   cmd_inject;
  logic                  cmd_done;
  logic [STATUS_W-1:0]   cmd_status;
  logic [WAY_W-1:0]      cmd_way;
  logic                  raw_valid;
  logic [SET_W-1:0]      raw_set;
  logic [3:0]            raw_way;
  logic                  raw_done;
  logic [ENTRY_W-1:0]    raw_data;
  logic                  age_enable;
  logic [AGE_INTERVAL_W-1:0] age_interval;
  logic [INS_LEVEL_W-1:0] ins_level;
  logic                  tbl_valid;
  logic                  tbl_write;
  logic [REG_ADDR_W-1:0] tbl_addr;
  logic [31:0]           tbl_wdata;
  logic                  tbl_done;
  logic [31:0]           tbl_rdata;

  // Counter events
  logic                  ev_miss_drop;
  logic                  ev_hit;
  logic                  ev_miss;
  logic                  ev_wb_written;
  logic                  ev_wb_dropped;
  logic                  ev_insert;
  logic                  ev_update;
  logic                  ev_insert_fail;
  logic                  ev_delete;
  logic                  ev_delete_miss;
  logic [2:0]            ev_ecc_corr;
  logic [2:0]            ev_ecc_uncorr;
  logic                  ev_aged_out;
  logic                  ev_bad_cmd;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 16'd0;

  kl_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .port_rst_n (core_port_rst_n),
    .rst_out_n  (core_rst_n)
  );

  kl_reset_sync u_regp_reset (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .port_rst_n (regp_port_rst_n),
    .rst_out_n  (regp_rst_n)
  );

  assign clearing = table_clearing | marker_clearing;

  kl_hdr_rx u_hdr_rx (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .core_rst_n    (core_rst_n),
    .clearing      (clearing),
    .credit_return (credit_return),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .hdr_wlan_id   (hdr_wlan_id),
    .hdr_sta_idx   (hdr_sta_idx),
    .hdr_len       (hdr_len),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_second    (win_second),
    .win_wlan_id   (win_wlan_id),
    .win_sta_idx   (win_sta_idx),
    .win_len       (win_len),
    .win_bad_last  (win_bad_last)
  );

  kl_dot11_convert u_convert (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_second     (win_second),
    .win_wlan_id    (win_wlan_id),
    .win_sta_idx    (win_sta_idx),
    .win_len        (win_len),
    .win_bad_last   (win_bad_last),
    .strip_valid    (strip_valid),
    .ip_byte0       (ip_byte0),
    .ip_byte6       (ip_byte6),
    .ip_byte7       (ip_byte7),
    .ip_byte9       (ip_byte9),
    .ip_tail        (ip_tail),
    .l3_offset      (l3_offset),
    .room_words     (room_words),
    .ipv4           (ipv4),
    .ipv6           (ipv6),
    .vlan           (vlan),
    .eth_da         (eth_da),
    .eth_sa         (eth_sa),
    .eth_tci        (eth_tci),
    .eth_type       (eth_type),
    .frame_len      (frame_len),
    .strip_wlan_id  (strip_wlan_id),
    .strip_sta_idx  (strip_sta_idx),
    .strip_len      (strip_len),
    .strip_bad_last (strip_bad_last)
  );

  kl_l3l4_parse u_parse (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .strip_valid       (strip_valid),
    .ip_byte0          (ip_byte0),
    .ip_byte6          (ip_byte6),
    .ip_byte7          (ip_byte7),
    .ip_byte9          (ip_byte9),
    .ip_tail           (ip_tail),
    .l3_offset         (l3_offset),
    .room_words        (room_words),
    .ipv4              (ipv4),
    .ipv6              (ipv6),
    .vlan              (vlan),
    .eth_da            (eth_da),
    .eth_sa            (eth_sa),
    .eth_tci           (eth_tci),
    .eth_type          (eth_type),
    .frame_len         (frame_len),
    .strip_wlan_id     (strip_wlan_id),
    .strip_sta_idx     (strip_sta_idx),
    .strip_len         (strip_len),
    .strip_bad_last    (strip_bad_last),
    .parse_valid       (parse_valid),
    .parse_lookup      (parse_lookup),
    .parse_key         (parse_key),
    .parse_len         (parse_len),
    .parse_da          (parse_da),
    .parse_sa          (parse_sa),
    .parse_tci         (parse_tci),
    .parse_type        (parse_type),
    .parse_frame_len   (parse_frame_len),
    .parse_l3_offset   (parse_l3_offset),
    .parse_l4_offset   (parse_l4_offset),
    .parse_vlan        (parse_vlan),
    .parse_ipv4        (parse_ipv4),
    .parse_ipv6        (parse_ipv6),
    .parse_tcp         (parse_tcp),
    .parse_udp         (parse_udp),
    .parse_options     (parse_options),
    .parse_fragment    (parse_fragment),
    .parse_unsupported (parse_unsupported),
    .parse_malformed   (parse_malformed)
  );

  kl_flow_hash u_hash (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .parse_valid  (parse_valid),
    .parse_lookup (parse_lookup),
    .parse_key    (parse_key),
    .parse_len    (parse_len),
    .ctx_tag      (ctx_tag),
    .lk_valid     (lk_valid),
    .lk_lookup    (lk_lookup),
    .lk_set       (lk_set),
    .lk_key       (lk_key),
    .lk_tag       (lk_tag),
    .lk_len       (lk_len)
  );

  kl_flow_table #(
    .WAYS (WAYS)
  ) u_flow_table (
    .clk            (clk),
    .port_rst_n     (core_port_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_lookup      (lk_lookup),
    .lk_set         (lk_set),
    .lk_key         (lk_key),
    .lk_tag         (lk_tag),
    .lk_len         (lk_len),
    .rsp_valid      (rsp_valid),
    .rsp_lookup     (rsp_lookup),
    .rsp_tag        (rsp_tag),
    .rsp_hit        (rsp_hit),
    .rsp_way        (rsp_way),
    .rsp_app_id     (rsp_app_id),
    .rsp_ecc_corr   (rsp_ecc_corr),
    .rsp_ecc_uncorr (rsp_ecc_uncorr),
    .rsp_key        (rsp_key),
    .rsp_set        (rsp_set),
    .rsp_len        (rsp_len),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_data       (ins_data),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_app        (cmd_app),
    .cmd_inject     (cmd_inject),
    .cmd_done       (cmd_done),
    .cmd_status     (cmd_status),
    .cmd_way        (cmd_way),
    .raw_valid      (raw_valid),
    .raw_set        (raw_set),
    .raw_way        (raw_way),
    .raw_done       (raw_done),
    .raw_data       (raw_data),
    .age_enable     (age_enable),
    .age_interval   (age_interval),
    .clearing       (table_clearing),
    .ins_level      (ins_level),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_wb_written  (ev_wb_written),
    .ev_wb_dropped  (ev_wb_dropped),
    .ev_insert      (ev_insert),
    .ev_update      (ev_update),
    .ev_insert_fail (ev_insert_fail),
    .ev_delete      (ev_delete),
    .ev_delete_miss (ev_delete_miss),
    .ev_ecc_corr    (ev_ecc_corr),
    .ev_ecc_uncorr  (ev_ecc_uncorr),
    .ev_aged_out    (ev_aged_out),
    .ev_bad_cmd     (ev_bad_cmd)
  );

  kl_marker u_marker (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_hit     (rsp_hit),
    .rsp_app_id  (rsp_app_id),
    .rsp_wlan_id (rsp_key[KEY_WLAN_LSB +: KEY_WLAN_W]),
    .mark_class  (mark_class),
    .mark_dscp   (mark_dscp),
    .mark_up     (mark_up),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .clearing    (marker_clearing)
  );

  // Context fields, packed and unpacked in one order
  assign ctx_write_data = {parse_da,
                           parse_sa,
                           parse_tci,
                           parse_type,
                           parse_frame_len,
                           parse_l3_offset,
                           parse_l4_offset,
                           parse_vlan,
                           parse_ipv4,
                           parse_ipv6,
                           parse_tcp,
                           parse_udp,
                           parse_options,
                           parse_fragment,
                           parse_unsupported,
                           parse_malformed};

  assign {ctx_da,
          ctx_sa,
          ctx_tci,
          ctx_type,
          ctx_frame_len,
          ctx_l3_offset,
          ctx_l4_offset,
          ctx_vlan,
          ctx_ipv4,
          ctx_ipv6,
          ctx_tcp,
          ctx_udp,
          ctx_options,
          ctx_fragment,
          ctx_unsupported,
          ctx_malformed} = ctx_read_data;

  // A tag comes round again after eight headers, at least 16 cycles, and an entry is read at
  // most 8 cycles after it is written.
  kl_ctx_buffer #(
    .WIDTH (CTX_W),
    .DEPTH (8)
  ) u_ctx (
    .clk          (clk),
    .write_enable (parse_valid),
    .write_index  (ctx_tag),
    .write_data   (ctx_write_data),
    .read_index   (ctx_read_index),
    .read_data    (ctx_read_data)
  );

  kl_result_tx u_result (
    .clk             (clk),
    .port_rst_n      (core_port_rst_n),
    .core_rst_n      (core_rst_n),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_way         (rsp_way),
    .rsp_app_id      (rsp_app_id),
    .rsp_ecc_corr    (rsp_ecc_corr),
    .rsp_ecc_uncorr  (rsp_ecc_uncorr),
    .rsp_key         (rsp_key),
    .rsp_set         (rsp_set),
    .mark_class      (mark_class),
    .mark_dscp       (mark_dscp),
    .mark_up         (mark_up),
    .ctx_read_index  (ctx_read_index),
    .ctx_da          (ctx_da),
    .ctx_sa          (ctx_sa),
    .ctx_tci         (ctx_tci),
    .ctx_type        (ctx_type),
    .ctx_frame_len   (ctx_frame_len),
    .ctx_l3_offset   (ctx_l3_offset),
    .ctx_l4_offset   (ctx_l4_offset),
    .ctx_vlan        (ctx_vlan),
    .ctx_ipv4        (ctx_ipv4),
    .ctx_ipv6        (ctx_ipv6),
    .ctx_tcp         (ctx_tcp),
    .ctx_udp         (ctx_udp),
    .ctx_options     (ctx_options),
    .ctx_fragment    (ctx_fragment),
    .ctx_unsupported (ctx_unsupported),
    .ctx_malformed   (ctx_malformed),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .credit_return   (credit_return)
  );

  kl_miss_tx u_miss (
    .clk          (clk),
    .port_rst_n   (core_port_rst_n),
    .core_rst_n   (core_rst_n),
    .rsp_valid    (rsp_valid),
    .rsp_lookup   (rsp_lookup),
    .rsp_hit      (rsp_hit),
    .rsp_key      (rsp_key),
    .rsp_set      (rsp_set),
    .rsp_len      (rsp_len),
    .miss_valid   (miss_valid),
    .miss_data    (miss_data),
    .miss_ready   (miss_ready),
    .ev_miss_drop (ev_miss_drop)
  );

  kl_regport #(
    .WAYS (WAYS)
  ) u_regport (
    .reg_clk         (reg_clk),
    .regp_port_rst_n (regp_port_rst_n),
    .regp_rst_n      (regp_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .clearing        (clearing),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_app         (cmd_app),
    .cmd_inject      (cmd_inject),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status),
    .cmd_way         (cmd_way),
    .raw_valid       (raw_valid),
    .raw_set         (raw_set),
    .raw_way         (raw_way),
    .raw_done        (raw_done),
    .raw_data        (raw_data),
    .age_enable      (age_enable),
    .age_interval    (age_interval),
    .ins_level       (ins_level),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .ev_header       (win_valid),
    .ev_unsupported  (parse_valid & parse_unsupported),
    .ev_malformed    (parse_valid & parse_malformed),
    .ev_miss_drop    (ev_miss_drop),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_wb_written   (ev_wb_written),
    .ev_wb_dropped   (ev_wb_dropped),
    .ev_insert       (ev_insert),
    .ev_update       (ev_update),
    .ev_insert_fail  (ev_insert_fail),
    .ev_delete       (ev_delete),
    .ev_delete_miss  (ev_delete_miss),
    .ev_ecc_corr     (ev_ecc_corr),
    .ev_ecc_uncorr   (ev_ecc_uncorr),
    .ev_aged_out     (ev_aged_out),
    .ev_bad_cmd      (ev_bad_cmd)
  );

endmodule
