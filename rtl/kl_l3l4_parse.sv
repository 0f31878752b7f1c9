// L3 and L4 parse of the aligned window, and key assembly
//
// The window arrives shifted to the IP header, so every IP field sits at a fixed byte and only
// the ports move, by the header length in 4-byte words (IHL for IPv4, 10 for IPv6). The same
// word count, plus one when ports are read, is checked against the room behind the L3 header
// to find frames that end too early.

module kl_l3l4_parse
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,

  input  logic                strip_valid,
  input  logic [7:0]          ip_byte0,
  input  logic [7:0]          ip_byte6,
  input  logic [7:0]          ip_byte7,
  input  logic [7:0]          ip_byte9,
  input  logic [383:0]        ip_tail,
  input  logic [5:0]          l3_offset,
  input  logic [4:0]          room_words,
  input  logic                ipv4,
  input  logic                ipv6,
  input  logic                vlan,
  input  logic [47:0]         eth_da,
  input  logic [47:0]         eth_sa,
  input  logic [15:0]         eth_tci,
  input  logic [15:0]         eth_type,
  input  logic [15:0]         frame_len,
  input  logic [WLAN_W-1:0]   strip_wlan_id,
  input  logic [STA_W-1:0]    strip_sta_idx,
  input  logic [LEN_W-1:0]    strip_len,
  input  logic                strip_bad_last,

  output logic                parse_valid,
  output logic                parse_lookup,
  output logic [KEY_W-1:0]    parse_key,
  output logic [LEN_W-1:0]    parse_len,
  output logic [47:0]         parse_da,
  output logic [47:0]         parse_sa,
  output logic [15:0]         parse_tci,
  output logic [15:0]         parse_type,
  output logic [15:0]         parse_frame_len,
  output logic [7:0]          parse_l3_offset,
  output logic [7:0]          parse_l4_offset,
  output logic                parse_vlan,
  output logic                parse_ipv4,
  output logic                parse_ipv6,
  output logic                parse_tcp,
  output logic                parse_udp,
  output logic                parse_options,
  output logic                parse_fragment,
  output logic                parse_unsupported,
  output logic                parse_malformed
);

  logic [3:0]          version;
  logic [3:0]          ihl;
  logic [12:0]         fragment_offset;
  logic                more_fragments;
  logic                ihl_ok;
  logic                version_ok;
  logic                has_l4;
  logic [7:0]          protocol;
  logic [3:0]          header_words;
  logic [10:0]         port_select;
  logic [31:0]         port_bytes;
  logic                tcp;
  logic                udp;
  logic                ports_present;
  logic [15:0]         source_port;
  logic [15:0]         destination_port;
  logic                too_short;
  logic                ip;
  logic                unsupported;
  logic                malformed;
  logic [127:0]        remote_address;
  logic [7:0]          l4_offset;

  // IP header fields
  assign version = ip_byte0[7:4];
  assign ihl = ip_byte0[3:0];
  assign more_fragments = ip_byte6[5];
  assign fragment_offset = {ip_byte6[4:0], ip_byte7};
  assign ihl_ok = ihl >= 4'd5;
  assign version_ok = ipv4 ? (version == 4'd4) : (version == 4'd6);
  assign has_l4 = ipv6 | (ipv4 & ihl_ok & (fragment_offset == 13'd0));
  assign protocol = ipv6 ? ip_byte6 : (ipv4 ? ip_byte9 : 8'd0);
  assign header_words = ipv6 ? 4'd10 : ihl;

  // Ports, one-hot over header lengths of 5 to 15 words
  for (genvar k = 5; k < 16; k++) begin : g_port_select
    assign port_select[k-5] = (header_words == 4'(k));
  end

  always_comb begin
    port_bytes = '0;
    for (int k = 5; k < 16; k++) begin
      port_bytes = port_bytes | (ip_tail[8*(4*k-16) +: 32] & {32{port_select[k-5]}});
    end
  end

  assign tcp = has_l4 & (ipv6 ? (ip_byte6 == 8'd6) : (ip_byte9 == 8'd6));
  assign udp = has_l4 & (ipv6 ? (ip_byte6 == 8'd17) : (ip_byte9 == 8'd17));
  assign ports_present = tcp | udp;
  assign source_port = ports_present ? {port_bytes[7:0], port_bytes[15:8]} : 16'd0;
  assign destination_port = ports_present ? {port_bytes[23:16], port_bytes[31:24]} : 16'd0;

  // Remote address, first byte on top
  always_comb begin
    remote_address = '0;
    if (ipv6) begin
      for (int b = 0; b < 16; b++) begin
        remote_address[8*(15-b) +: 8] = ip_tail[8*(8+b) +: 8];
      end
    end else if (ipv4) begin
      for (int b = 0; b < 4; b++) begin
        remote_address[8*(3-b) +: 8] = ip_tail[8*b +: 8];
      end
    end
  end

  // Length and header checks
  // Both ends are compared at once and the ports pick one, to keep the compare off the
  // protocol decode.
  assign too_short = ports_present ? ({1'b0, header_words} >= room_words)
                                   : ({1'b0, header_words} > room_words);
  assign ip = ipv4 | ipv6;
  assign unsupported = ~ip;
  assign malformed = strip_bad_last | (ip & (~version_ok | (ipv4 & ~ihl_ok) | too_short));
  assign l4_offset = ports_present ? {2'b0, l3_offset} + {2'b0, header_words, 2'b0} : 8'd0;

  // Parse stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= strip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      parse_lookup <= ~unsupported & ~malformed;
      parse_key[KEY_STA_LSB +: KEY_STA_W] <= strip_sta_idx;
      parse_key[KEY_WLAN_LSB +: KEY_WLAN_W] <= strip_wlan_id;
      parse_key[KEY_IPV6_BIT] <= ipv6;
      parse_key[KEY_PROTO_LSB +: KEY_PROTO_W] <= protocol;
      parse_key[KEY_SPORT_LSB +: KEY_PORT_W] <= source_port;
      parse_key[KEY_DPORT_LSB +: KEY_PORT_W] <= destination_port;
      parse_key[KEY_ADDR_LSB +: KEY_ADDR_W] <= remote_address;
      parse_len <= strip_len;
      parse_da <= eth_da;
      parse_sa <= eth_sa;
      parse_tci <= eth_tci;
      parse_type <= eth_type;
      parse_frame_len <= frame_len;
      parse_l3_offset <= ip ? {2'b0, l3_offset} : 8'd0;
      parse_l4_offset <= l4_offset;
      parse_vlan <= vlan;
      parse_ipv4 <= ipv4;
      parse_ipv6 <= ipv6;
      parse_tcp <= tcp;
      parse_udp <= udp;
      parse_options <= ipv4 & (ihl > 4'd5);
      parse_fragment <= ipv4 & (more_fragments | (fragment_offset != 13'd0));
      parse_unsupported <= unsupported;
      parse_malformed <= malformed;
    end
  end

endmodule
