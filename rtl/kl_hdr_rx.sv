// West header port: capture, beat pairing and credit reservation
//
// The header pins are captured every cycle with no enable, and a beat counts one cycle later,
// when the captured hdr_valid meets the hdr_ready that was on the pin with it. Beats pair into
// windows, and the first beat of a window is taken only when a result credit can be reserved
// for it. A beat marked last where a first beat is expected is taken and dropped, so a second
// beat orphaned by a reset cannot shift the pairing of later windows. Bytes beyond hdr_len are
// cleared as the beats move into the hold registers, so the parser reads them as 0.

module kl_hdr_rx
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                core_rst_n,
  input  logic                clearing,
  input  logic                credit_return,

  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [511:0]        hdr_data,
  input  logic                hdr_last,
  input  logic [WLAN_W-1:0]   hdr_wlan_id,
  input  logic [STA_W-1:0]    hdr_sta_idx,
  input  logic [LEN_W-1:0]    hdr_len,

  output logic                win_valid,
  output logic [511:0]        win_first,
  output logic [383:0]        win_second,
  output logic [WLAN_W-1:0]   win_wlan_id,
  output logic [STA_W-1:0]    win_sta_idx,
  output logic [LEN_W-1:0]    win_len,
  output logic                win_bad_last
);

  logic                cap_valid;
  logic [511:0]        cap_data;
  logic                cap_last;
  logic [WLAN_W-1:0]   cap_wlan_id;
  logic [STA_W-1:0]    cap_sta_idx;
  logic [LEN_W-1:0]    cap_len;

  logic                ready_copy;
  logic                ready_seen;
  logic                expect_second;
  logic                expect_second_next;
  logic                take;
  logic                take_first;
  logic                take_second;

  logic [4:0]          credits;
  logic [4:0]          credits_next;
  logic                credit_add;
  logic                ready_next;

  logic [511:0]        first_mask;
  logic [383:0]        second_mask;

  // West capture, no enable
  always_ff @(posedge clk) begin
    cap_valid <= hdr_valid;
    cap_data <= hdr_data;
    cap_last <= hdr_last;
    cap_wlan_id <= hdr_wlan_id;
    cap_sta_idx <= hdr_sta_idx;
    cap_len <= hdr_len;
  end

  // Beat qualification and pairing
  assign take = cap_valid & ready_seen;
  assign take_first = take & ~expect_second & ~cap_last;
  assign take_second = take & expect_second;
  assign expect_second_next = (expect_second & ~take) | take_first;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      ready_seen <= ready_copy;
      expect_second <= expect_second_next;
    end
  end

  // Credit reservation
  // The beat on the pins in this cycle is not known until the next one, so hdr_ready for the
  // next cycle asks for one credit beyond the takes already counted. Of two neighbouring beats
  // at most one is a first beat, so one credit covers both. A second beat needs no credit and
  // is let in when no beat can have been taken in this cycle. A dropped beat takes no credit,
  // and it is not a first beat, so the bound of one first beat in two still holds.
  assign credit_add = credit_return & (credits != 5'(CREDIT_POOL));
  assign credits_next = credits + {4'd0, credit_add} - {4'd0, take_first};
  assign ready_next = ~clearing & ((credits_next != 5'd0) | (expect_second_next & ~ready_copy));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= 5'(CREDIT_POOL);
    end else begin
      credits <= credits_next;
    end
  end

  // Port handshake register
  // ready_copy follows hdr_ready, reset included, so that the port register drives only its pin.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hdr_ready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      hdr_ready <= ready_next;
      ready_copy <= ready_next;
    end
  end

  // Byte masks from hdr_len
  for (genvar i = 0; i < 64; i++) begin : g_first_mask
    assign first_mask[8*i +: 8] = {8{cap_len > LEN_W'(i)}};
  end

  for (genvar i = 0; i < 48; i++) begin : g_second_mask
    assign second_mask[8*i +: 8] = {8{win_len > LEN_W'(64 + i)}};
  end

  // First beat hold
  always_ff @(posedge clk) begin
    if (take_first) begin
      win_first <= cap_data & first_mask;
      win_wlan_id <= cap_wlan_id;
      win_sta_idx <= cap_sta_idx;
      win_len <= cap_len;
    end
  end

  // Second beat hold, bytes 64 to 111
  // Bytes 112 to 127 are never read, since an L3 header starts at byte 48 at the latest and
  // its ports end 64 bytes later.
  always_ff @(posedge clk) begin
    if (take_second) begin
      win_second <= cap_data[383:0] & second_mask;
    end
  end

  assign win_valid = take_second;
  assign win_bad_last = ~cap_last;

endmodule
