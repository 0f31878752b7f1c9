// 802.11 to 802.3 conversion and alignment of the window at the L3 header
//
// In the first cycle the frame control field gives the 802.11 header length, and the twelve
// bytes behind the header give the LLC/SNAP check, the ethertype, a VLAN tag and so the L3
// offset. The 802.3 addresses are picked from the address fields at the same time. In the
// second cycle the window is shifted to start at the L3 header, which keeps the parser's byte
// selects down to the IHL.

module kl_dot11_convert
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,

  input  logic                win_valid,
  input  logic [511:0]        win_first,
  input  logic [383:0]        win_second,
  input  logic [WLAN_W-1:0]   win_wlan_id,
  input  logic [STA_W-1:0]    win_sta_idx,
  input  logic [LEN_W-1:0]    win_len,
  input  logic                win_bad_last,

  output logic                strip_valid,
  output logic [7:0]          ip_byte0,
  output logic [7:0]          ip_byte6,
  output logic [7:0]          ip_byte7,
  output logic [7:0]          ip_byte9,
  output logic [383:0]        ip_tail,
  output logic [5:0]          l3_offset,
  output logic [4:0]          room_words,
  output logic                ipv4,
  output logic                ipv6,
  output logic                vlan,
  output logic [47:0]         eth_da,
  output logic [47:0]         eth_sa,
  output logic [15:0]         eth_tci,
  output logic [15:0]         eth_type,
  output logic [15:0]         frame_len,
  output logic [WLAN_W-1:0]   strip_wlan_id,
  output logic [STA_W-1:0]    strip_sta_idx,
  output logic [LEN_W-1:0]    strip_len,
  output logic                strip_bad_last
);

  // L3 offsets, 802.11 header of 24, 26, 30, 32 or 36 bytes plus 8, plus 4 with a VLAN tag
  function automatic int l3_offset_of(input int index);
    l3_offset_of = (index == 7) ? 48 : 32 + 2 * index;
  endfunction

  function automatic int mac_length_of(input int index);
    case (index)
      0: mac_length_of = 24;
      1: mac_length_of = 26;
      2: mac_length_of = 30;
      3: mac_length_of = 32;
      default: mac_length_of = 36;
    endcase
  endfunction

  function automatic logic [7:0] select_byte(input logic [1023:0] bytes, input logic [7:0] select,
                                             input int relative);
    select_byte = '0;
    for (int s = 0; s < 8; s++) begin
      select_byte = select_byte | (bytes[8*(l3_offset_of(s) + relative) +: 8] & {8{select[s]}});
    end
  endfunction

  logic [7:0]          fc0;
  logic [7:0]          fc1;
  logic                data_frame;
  logic                qos;
  logic                order;
  logic                to_ds;
  logic                from_ds;
  logic                four_address;
  logic [4:0]          mac_select;
  logic                snap_ok;
  logic [4:0]          snap_each;
  logic [4:0]          vlan_each;
  logic [4:0]          ipv4_each;
  logic [4:0]          ipv6_each;
  logic                frame_ipv4;
  logic                frame_ipv6;
  logic                has_vlan;
  logic [15:0]         type_each [5];
  logic [15:0]         tci_each [5];
  logic [15:0]         type_next;
  logic [15:0]         tci_next;
  logic [7:0]          l3_select_next;
  logic [5:0]          l3_offset_next;
  logic [47:0]         address1;
  logic [47:0]         address2;
  logic [47:0]         address3;
  logic [47:0]         address4;
  logic [47:0]         da_next;
  logic [47:0]         sa_next;
  logic [5:0]          header_length;
  logic [15:0]         frame_len_next;

  logic                mac_valid;
  logic [7:0]          l3_select;
  logic [5:0]          mac_l3_offset;
  logic                mac_ipv4;
  logic                mac_ipv6;
  logic                mac_vlan;
  logic [47:0]         mac_da;
  logic [47:0]         mac_sa;
  logic [15:0]         mac_tci;
  logic [15:0]         mac_type;
  logic [5:0]          mac_header_length;
  logic                mac_data_frame;
  logic [WLAN_W-1:0]   mac_wlan_id;
  logic [STA_W-1:0]    mac_sta_idx;
  logic [LEN_W-1:0]    mac_len;
  logic                mac_bad_last;

  logic [1023:0]       window;
  logic [LEN_W:0]      room;
  logic [4:0]          room_words_next;

  // Frame control
  assign fc0 = win_first[7:0];
  assign fc1 = win_first[15:8];
  assign data_frame = (fc0[3:2] == 2'b10) & ~fc0[6];
  assign qos = fc0[7];
  assign to_ds = fc1[0];
  assign from_ds = fc1[1];
  assign order = fc1[7];
  assign four_address = to_ds & from_ds;

  // 802.11 header length, one-hot over 24, 26, 30, 32, 36
  assign mac_select[0] = ~four_address & ~qos;
  assign mac_select[1] = ~four_address & qos & ~order;
  assign mac_select[2] = (four_address & ~qos) | (~four_address & qos & order);
  assign mac_select[3] = four_address & qos & ~order;
  assign mac_select[4] = four_address & qos & order;

  // LLC/SNAP, ethertype, TCI and inner ethertype behind the 802.11 header
  // Each header length is checked on its own bytes and the flags are picked by the one-hot
  // length afterwards, so the compares run beside the frame-control decode.
  for (genvar m = 0; m < 5; m++) begin : g_snap
    logic [95:0] bytes;
    logic [15:0] outer;
    logic [15:0] inner;
    assign bytes = win_first[8*mac_length_of(m) +: 96];
    assign outer = {bytes[55:48], bytes[63:56]};
    assign inner = {bytes[87:80], bytes[95:88]};
    assign snap_each[m] = ((bytes[47:40] == 8'h00) | (bytes[47:40] == 8'hF8))
                        & (bytes[39:0] == 40'h00_00_03_AA_AA);
    assign vlan_each[m] = snap_each[m] & (outer == 16'h8100);
    assign ipv4_each[m] = snap_each[m] & (vlan_each[m] ? (inner == 16'h0800) : (outer == 16'h0800));
    assign ipv6_each[m] = snap_each[m] & (vlan_each[m] ? (inner == 16'h86DD) : (outer == 16'h86DD));
    assign type_each[m] = snap_each[m] ? (vlan_each[m] ? inner : outer) : 16'd0;
    assign tci_each[m] = vlan_each[m] ? {bytes[71:64], bytes[79:72]} : 16'd0;
  end

  always_comb begin
    type_next = '0;
    tci_next = '0;
    for (int m = 0; m < 5; m++) begin
      type_next = type_next | (type_each[m] & {16{mac_select[m]}});
      tci_next = tci_next | (tci_each[m] & {16{mac_select[m]}});
    end
  end

  assign snap_ok = data_frame & |(snap_each & mac_select);
  assign has_vlan = data_frame & |(vlan_each & mac_select);
  assign frame_ipv4 = data_frame & |(ipv4_each & mac_select);
  assign frame_ipv6 = data_frame & |(ipv6_each & mac_select);

  // L3 offset, one-hot over 32, 34, 36, 38, 40, 42, 44, 48
  assign l3_select_next[0] = mac_select[0] & ~has_vlan;
  assign l3_select_next[1] = mac_select[1] & ~has_vlan;
  assign l3_select_next[2] = mac_select[0] & has_vlan;
  assign l3_select_next[3] = (mac_select[2] & ~has_vlan) | (mac_select[1] & has_vlan);
  assign l3_select_next[4] = mac_select[3] & ~has_vlan;
  assign l3_select_next[5] = mac_select[2] & has_vlan;
  assign l3_select_next[6] = (mac_select[4] & ~has_vlan) | (mac_select[3] & has_vlan);
  assign l3_select_next[7] = mac_select[4] & has_vlan;

  always_comb begin
    l3_offset_next = '0;
    for (int s = 0; s < 8; s++) begin
      l3_offset_next = l3_offset_next | (6'(l3_offset_of(s)) & {6{l3_select_next[s]}});
    end
  end

  // 802.3 addresses
  assign address1 = win_first[8*4 +: 48];
  assign address2 = win_first[8*10 +: 48];
  assign address3 = win_first[8*16 +: 48];
  assign address4 = win_first[8*24 +: 48];
  assign da_next = to_ds ? address3 : address1;
  assign sa_next = from_ds ? (to_ds ? address4 : address3) : address2;

  // 802.11 header length, for the 802.3 length in the next cycle
  always_comb begin
    header_length = '0;
    for (int m = 0; m < 5; m++) begin
      header_length = header_length | (6'(mac_length_of(m)) & {6{mac_select[m]}});
    end
  end

  // Decode stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      l3_select <= l3_select_next;
      mac_l3_offset <= l3_offset_next;
      mac_ipv4 <= frame_ipv4;
      mac_ipv6 <= frame_ipv6;
      mac_vlan <= has_vlan;
      mac_da <= snap_ok ? da_next : 48'd0;
      mac_sa <= snap_ok ? sa_next : 48'd0;
      mac_tci <= data_frame ? tci_next : 16'd0;
      mac_type <= data_frame ? type_next : 16'd0;
      mac_header_length <= header_length;
      mac_data_frame <= data_frame;
      mac_wlan_id <= win_wlan_id;
      mac_sta_idx <= win_sta_idx;
      mac_len <= win_len;
      mac_bad_last <= win_bad_last;
    end
  end

  // Strip to the L3 header
  // The first beat is held until the next first beat is counted, which is one cycle after this
  // stage at the earliest, so both beats are still in place here.
  assign window = {128'd0, win_second, win_first};

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      ip_byte0 <= select_byte(window, l3_select, 0);
      ip_byte6 <= select_byte(window, l3_select, 6);
      ip_byte7 <= select_byte(window, l3_select, 7);
      ip_byte9 <= select_byte(window, l3_select, 9);
    end
  end

  for (genvar r = 16; r < 64; r++) begin : g_tail
    always_ff @(posedge clk) begin
      if (mac_valid) begin
        ip_tail[8*(r-16) +: 8] <= select_byte(window, l3_select, r);
      end
    end
  end

  // 802.3 length, modulo 2^16 when hdr_len is shorter than the 802.11 header
  assign frame_len_next = mac_data_frame ? 16'(mac_len) - 16'(mac_header_length) + 16'd6 : 16'd0;

  // Room behind the L3 header in 4-byte words, saturated at 31
  assign room = {1'b0, mac_len} - (LEN_W+1)'(mac_l3_offset);
  assign room_words_next = room[LEN_W] ? 5'd0 : ((room[LEN_W-1:2] > 31) ? 5'd31 : room[6:2]);

  // Strip stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      l3_offset <= mac_l3_offset;
      room_words <= room_words_next;
      ipv4 <= mac_ipv4;
      ipv6 <= mac_ipv6;
      vlan <= mac_vlan;
      eth_da <= mac_da;
      eth_sa <= mac_sa;
      eth_tci <= mac_tci;
      eth_type <= mac_type;
      frame_len <= frame_len_next;
      strip_wlan_id <= mac_wlan_id;
      strip_sta_idx <= mac_sta_idx;
      strip_len <= mac_len;
      strip_bad_last <= mac_bad_last;
    end
  end

endmodule
