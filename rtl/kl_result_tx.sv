// North result port: result word assembly, sequence number and credit input

module kl_result_tx
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                core_rst_n,

  input  logic                rsp_valid,
  input  logic [TAG_W-1:0]    rsp_tag,
  input  logic                rsp_hit,
  input  logic [WAY_W-1:0]    rsp_way,
  input  logic [APP_W-1:0]    rsp_app_id,
  input  logic                rsp_ecc_corr,
  input  logic                rsp_ecc_uncorr,
  input  logic [KEY_W-1:0]    rsp_key,
  input  logic [SET_W-1:0]    rsp_set,

  input  logic [CLASS_W-1:0]  mark_class,
  input  logic [5:0]          mark_dscp,
  input  logic [2:0]          mark_up,

  output logic [2:0]          ctx_read_index,
  input  logic [47:0]         ctx_da,
  input  logic [47:0]         ctx_sa,
  input  logic [15:0]         ctx_tci,
  input  logic [15:0]         ctx_type,
  input  logic [15:0]         ctx_frame_len,
  input  logic [7:0]          ctx_l3_offset,
  input  logic [7:0]          ctx_l4_offset,
  input  logic                ctx_vlan,
  input  logic                ctx_ipv4,
  input  logic                ctx_ipv6,
  input  logic                ctx_tcp,
  input  logic                ctx_udp,
  input  logic                ctx_options,
  input  logic                ctx_fragment,
  input  logic                ctx_unsupported,
  input  logic                ctx_malformed,

  output logic                res_valid,
  output logic [RES_W-1:0]    res_data,
  input  logic                res_credit,
  output logic                credit_return
);

  logic                stage1_valid;
  logic [2:0]          stage1_tag;
  logic                stage1_hit;
  logic [WAY_W-1:0]    stage1_way;
  logic [APP_W-1:0]    stage1_app_id;
  logic                stage1_ecc_corr;
  logic                stage1_ecc_uncorr;
  logic [KEY_W-1:0]    stage1_key;
  logic [SET_W-1:0]    stage1_set;

  logic                stage2_valid;
  logic [2:0]          stage2_tag;
  logic                stage2_hit;
  logic [WAY_W-1:0]    stage2_way;
  logic [APP_W-1:0]    stage2_app_id;
  logic                stage2_ecc_corr;
  logic                stage2_ecc_uncorr;
  logic [KEY_W-1:0]    stage2_key;
  logic [SET_W-1:0]    stage2_set;

  logic [RES_SEQ_W-1:0] sequence_count;
  logic [143:0]        header;
  logic [187:0]        head_next;
  logic [187:0]        out_head;
  logic [5:0]          out_dscp;
  logic [2:0]          out_up;
  logic [CLASS_W-1:0]  out_class;
  logic [APP_W-1:0]    out_app_id;
  logic [WLAN_W-1:0]   out_wlan_id;
  logic [STA_W-1:0]    out_sta_idx;
  logic [WAY_W-1:0]    out_way;
  logic [SET_W-1:0]    out_set;
  logic [RES_SEQ_W-1:0] out_sequence;
  logic [127:0]        out_address;
  logic [15:0]         out_source_port;
  logic [15:0]         out_destination_port;
  logic [7:0]          out_protocol;

  // Response carried beside the marker
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= rsp_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      stage1_tag <= rsp_tag[2:0];
      stage1_hit <= rsp_hit;
      stage1_way <= rsp_hit ? rsp_way : '0;
      stage1_app_id <= rsp_hit ? rsp_app_id : '0;
      stage1_ecc_corr <= rsp_ecc_corr;
      stage1_ecc_uncorr <= rsp_ecc_uncorr;
      stage1_key <= rsp_key;
      stage1_set <= rsp_set;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_tag <= stage1_tag;
      stage2_hit <= stage1_hit;
      stage2_way <= stage1_way;
      stage2_app_id <= stage1_app_id;
      stage2_ecc_corr <= stage1_ecc_corr;
      stage2_ecc_uncorr <= stage1_ecc_uncorr;
      stage2_key <= stage1_key;
      stage2_set <= stage1_set;
    end
  end

  assign ctx_read_index = stage2_tag;

  // Result sequence number
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sequence_count <= '0;
    end else if (stage2_valid) begin
      sequence_count <= sequence_count + 1'b1;
    end
  end

  // Rebuilt 802.3 header
  assign header[95:0] = {ctx_sa, ctx_da};
  assign header[143:96] = ctx_vlan
                         ? {ctx_type[7:0], ctx_type[15:8], ctx_tci[7:0], ctx_tci[15:8], 8'h00, 8'h81}
                         : {32'd0, ctx_type[7:0], ctx_type[15:8]};

  // Result word, bits 187:0
  always_comb begin
    head_next = '0;
    head_next[RES_HDR_LSB +: RES_HDR_W] = header;
    head_next[RES_LEN_LSB +: RES_LEN_W] = ctx_frame_len;
    head_next[RES_L3_OFFSET_LSB +: RES_OFFSET_W] = ctx_l3_offset;
    head_next[RES_L4_OFFSET_LSB +: RES_OFFSET_W] = ctx_l4_offset;
    head_next[RES_HIT_BIT] = stage2_hit;
    head_next[RES_VLAN_BIT] = ctx_vlan;
    head_next[RES_IPV4_BIT] = ctx_ipv4;
    head_next[RES_IPV6_BIT] = ctx_ipv6;
    head_next[RES_TCP_BIT] = ctx_tcp;
    head_next[RES_UDP_BIT] = ctx_udp;
    head_next[RES_IPV4_OPTIONS_BIT] = ctx_options;
    head_next[RES_IPV4_FRAGMENT_BIT] = ctx_fragment;
    head_next[RES_NOT_LOOKED_UP_BIT] = ctx_unsupported;
    head_next[RES_MALFORMED_BIT] = ctx_malformed;
    head_next[RES_ECC_CORR_BIT] = stage2_ecc_corr;
    head_next[RES_ECC_UNCORR_BIT] = stage2_ecc_uncorr;
  end

  // North port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_head <= head_next;
      out_dscp <= mark_dscp;
      out_up <= mark_up;
      out_class <= mark_class;
      out_app_id <= stage2_app_id;
      out_wlan_id <= stage2_key[KEY_WLAN_LSB +: KEY_WLAN_W];
      out_sta_idx <= stage2_key[KEY_STA_LSB +: KEY_STA_W];
      out_way <= stage2_way;
      out_set <= stage2_set;
      out_sequence <= sequence_count;
      out_address <= stage2_key[KEY_ADDR_LSB +: KEY_ADDR_W];
      out_source_port <= stage2_key[KEY_SPORT_LSB +: KEY_PORT_W];
      out_destination_port <= stage2_key[KEY_DPORT_LSB +: KEY_PORT_W];
      out_protocol <= stage2_key[KEY_PROTO_LSB +: KEY_PROTO_W];
    end
  end

  // Bits that are always 0 are tied off rather than registered.
  assign res_data = {56'd0,
                     out_protocol,
                     out_destination_port,
                     out_source_port,
                     out_address,
                     out_sequence,
                     7'd0,
                     out_set,
                     5'd0,
                     out_way,
                     4'd0,
                     out_sta_idx,
                     4'd0,
                     out_wlan_id,
                     out_app_id,
                     4'd0,
                     out_class,
                     5'd0,
                     out_up,
                     2'd0,
                     out_dscp,
                     4'd0,
                     out_head};

  // Credit input register
  always_ff @(posedge clk) begin
    credit_return <= res_credit;
  end

endmodule
