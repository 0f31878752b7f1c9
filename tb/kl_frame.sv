// Header windows for the Kluang-IFC testbench

package kl_frame;
  import kl_ref::*;

  typedef struct {
    logic [1:0] frame_type;
    logic [3:0] subtype;
    logic to_ds;
    logic from_ds;
    logic order;
    logic [47:0] address[4];
    logic snap_ok;
    logic snap_f8;
    logic vlan;
    logic [15:0] tci;
    logic [15:0] ethertype;
    int ip_version;
    int ihl;
    logic more_fragments;
    logic [12:0] fragment_offset;
    logic [7:0] proto;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] sport;
    logic [15:0] dport;
    int payload;
    int length_cut;
    logic [3:0] wlan;
    logic [11:0] sta;
  } frame_t;

  typedef struct {
    window_t window;
    int unsigned len;
    logic [3:0] wlan;
    logic [11:0] sta;
    logic last_first;
    logic last_second;
    int beat_gap;
  } header_t;

  // a plain QoS data frame to the distribution system carrying UDP over IPv4
  function automatic frame_t default_frame();
    frame_t f;
    f.frame_type = 2'd2;
    f.subtype = 4'd8;
    f.to_ds = 1'b1;
    f.from_ds = 1'b0;
    f.order = 1'b0;
    foreach (f.address[a]) f.address[a] = {24'h02_11_22, 8'(a), $urandom_range(0, 65535)};
    f.snap_ok = 1'b1;
    f.snap_f8 = 1'b0;
    f.vlan = 1'b0;
    f.tci = 16'h0000;
    f.ethertype = 16'h0800;
    f.ip_version = 4;
    f.ihl = 5;
    f.more_fragments = 1'b0;
    f.fragment_offset = '0;
    f.proto = 8'd17;
    f.source = {96'h0, 32'h0A00_0001};
    f.destination = {96'h0, 32'hC0A8_0101};
    f.sport = 16'd5004;
    f.dport = 16'd5004;
    f.payload = 12;
    f.length_cut = 0;
    f.wlan = 4'd0;
    f.sta = 12'd1;
    return f;
  endfunction

  function automatic int dot11_header_length(frame_t f);
    int n = 24;
    if (f.to_ds && f.from_ds) n += 6;
    if (f.subtype[3]) n += 2;
    if (f.subtype[3] && f.order) n += 4;
    return n;
  endfunction

  // frame bytes, window and hdr_len; bytes past the frame are random
  function automatic header_t build(frame_t f);
    header_t h;
    logic [7:0] b[128];
    int n;
    int l3;
    int l4;
    int ip_header;
    int l4_header;
    int ip_total;
    int frame_end;

    foreach (b[i]) b[i] = 8'($urandom);
    b[0] = {f.subtype, f.frame_type, 2'b00};
    b[1] = {f.order, 5'b00000, f.from_ds, f.to_ds};
    b[2] = 8'h2C;
    b[3] = 8'h00;
    for (int a = 0; a < 3; a++) for (int k = 0; k < 6; k++) b[4 + 6 * a + k] = f.address[a][47 - 8 * k -: 8];
    b[22] = 8'h10;
    b[23] = 8'h00;
    n = 24;
    if (f.to_ds && f.from_ds) begin
      for (int k = 0; k < 6; k++) b[24 + k] = f.address[3][47 - 8 * k -: 8];
      n = 30;
    end
    if (f.subtype[3]) begin
      b[n] = 8'h05;
      b[n + 1] = 8'h00;
      n += 2;
      if (f.order) begin
        {b[n], b[n + 1], b[n + 2], b[n + 3]} = 32'h0000_0000;
        n += 4;
      end
    end

    // LLC/SNAP
    b[n] = 8'hAA;
    b[n + 1] = 8'hAA;
    b[n + 2] = 8'h03;
    b[n + 3] = 8'h00;
    b[n + 4] = 8'h00;
    b[n + 5] = f.snap_f8 ? 8'hF8 : 8'h00;
    if (!f.snap_ok) b[n + 2] = 8'h13;
    n += 6;
    if (f.vlan) begin
      b[n] = 8'h81;
      b[n + 1] = 8'h00;
      b[n + 2] = f.tci[15:8];
      b[n + 3] = f.tci[7:0];
      n += 4;
    end
    b[n] = f.ethertype[15:8];
    b[n + 1] = f.ethertype[7:0];
    n += 2;
    l3 = n;

    // IP header
    l4_header = f.proto == 8'd6 ? 20 : 8;
    if (f.ip_version == 6) begin
      ip_header = 40;
      b[l3] = 8'h60;
      b[l3 + 1] = 8'h00;
      b[l3 + 2] = 8'h00;
      b[l3 + 3] = 8'h00;
      {b[l3 + 4], b[l3 + 5]} = 16'(l4_header + f.payload);
      b[l3 + 6] = f.proto;
      b[l3 + 7] = 8'd64;
      for (int k = 0; k < 16; k++) begin
        if (l3 + 8 + k < 128) b[l3 + 8 + k] = f.source[127 - 8 * k -: 8];
        if (l3 + 24 + k < 128) b[l3 + 24 + k] = f.destination[127 - 8 * k -: 8];
      end
    end else begin
      ip_header = 4 * f.ihl;
      b[l3] = {4'(f.ip_version), 4'(f.ihl)};
      b[l3 + 1] = 8'hB8;
      ip_total = (ip_header < 20 ? 20 : ip_header) + l4_header + f.payload;
      {b[l3 + 2], b[l3 + 3]} = 16'(ip_total);
      b[l3 + 4] = 8'h12;
      b[l3 + 5] = 8'h34;
      b[l3 + 6] = {2'b00, f.more_fragments, f.fragment_offset[12:8]};
      b[l3 + 7] = f.fragment_offset[7:0];
      b[l3 + 8] = 8'd64;
      b[l3 + 9] = f.proto;
      b[l3 + 10] = 8'h00;
      b[l3 + 11] = 8'h00;
      for (int k = 0; k < 4; k++) begin
        b[l3 + 12 + k] = f.source[31 - 8 * k -: 8];
        b[l3 + 16 + k] = f.destination[31 - 8 * k -: 8];
      end
      for (int k = 20; k < ip_header && l3 + k < 128; k++) b[l3 + k] = 8'h01;
      if (ip_header < 20) ip_header = 20;
    end
    l4 = l3 + ip_header;

    // TCP or UDP header
    if (l4 + 3 < 128) begin
      b[l4] = f.sport[15:8];
      b[l4 + 1] = f.sport[7:0];
      b[l4 + 2] = f.dport[15:8];
      b[l4 + 3] = f.dport[7:0];
    end
    frame_end = l4 + l4_header + f.payload;
    for (int k = l4 + 4; k < l4 + l4_header && k < 128; k++) b[k] = 8'h00;

    foreach (b[i]) h.window[8 * i +: 8] = b[i];
    h.len = f.length_cut > 0 ? f.length_cut : frame_end;
    h.wlan = f.wlan;
    h.sta = f.sta;
    h.last_first = 1'b0;
    h.last_second = 1'b1;
    h.beat_gap = 0;
    return h;
  endfunction

  // errors of the run, counted in one place
  class kl_log;
    static int errors = 0;
    static longint cycle = 0;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %0t: %s", $time, message);
      if (errors >= 25) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction
  endclass

  // where the TCP or UDP ports end, for frames cut on purpose
  function automatic int ports_end(frame_t f);
    int l3 = dot11_header_length(f) + 8 + (f.vlan ? 4 : 0);
    return l3 + (f.ip_version == 6 ? 40 : 4 * f.ihl) + 4;
  endfunction

  function automatic key_t frame_key(frame_t f);
    logic [127:0] remote = f.ip_version == 6 ? f.destination : {96'h0, f.destination[31:0]};
    return make_key(f.sta, f.wlan, f.ip_version == 6, f.proto, f.sport, f.dport, remote);
  endfunction

  typedef struct {
    frame_t f;
    key_t key;
    logic [7:0] app;
  } flow_t;

  // flows, their packets and flow commands
  class kl_flows;
    static function logic [255:0] command_word(logic [1:0] cmd, key_t key, logic [7:0] app);
      logic [255:0] w;
      w = {8{32'($urandom)}};
      w[1:0] = cmd;
      w[9:2] = app;
      w[194:10] = key;
      return w;
    endfunction



    static function logic [127:0] random_address(logic ipv6);
      if (ipv6) return {16'h2001, 16'h0db8, 32'($urandom), 32'($urandom), 32'($urandom)};
      return {96'h0, 8'($urandom_range(1, 223)), 24'($urandom)};
    endfunction

    static function flow_t make_flow(logic [11:0] sta, logic [3:0] wlan, logic ipv6, logic [7:0] proto,
                                        logic [15:0] sport, logic [15:0] dport, logic [127:0] remote, logic [7:0] app);
      flow_t fl;
      fl.f = default_frame();
      fl.f.sta = sta;
      fl.f.wlan = wlan;
      fl.f.ip_version = ipv6 ? 6 : 4;
      fl.f.ethertype = ipv6 ? 16'h86DD : 16'h0800;
      fl.f.proto = proto;
      fl.f.sport = sport;
      fl.f.dport = dport;
      fl.f.destination = remote;
      fl.f.source = random_address(ipv6);
      if (proto != 6 && proto != 17) begin
        fl.f.sport = '0;
        fl.f.dport = '0;
      end
      fl.key = frame_key(fl.f);
      fl.app = app;
      return fl;
    endfunction

    static function flow_t random_flow(int wlans = 4);
      logic ipv6 = $urandom_range(0, 3) == 0;
      int pick = $urandom_range(0, 9);
      logic [7:0] proto = pick < 5 ? 8'd17 : pick < 9 ? 8'd6 : (ipv6 ? 8'd58 : 8'd1);
      return make_flow(12'($urandom_range(0, 4095)), 4'($urandom_range(0, wlans - 1)), ipv6, proto,
                       16'($urandom), 16'($urandom), random_address(ipv6), 8'($urandom_range(1, 255)));
    endfunction

    // a flow whose key falls in the given set
    static function flow_t flow_in_set(int s, int wlans = 4);
      flow_t fl;
      do begin
        fl = random_flow(wlans);
      end while (set_index(fl.key) != s);
      return fl;
    endfunction

    // one packet of a flow, with the 802.11 and IP shape drawn at random
    static function header_t packet(flow_t fl, int variety = 1);
      frame_t f = fl.f;
      header_t h;
      parse_t p;
      if (variety > 0) begin
        f.subtype = $urandom_range(0, 1) ? 4'd8 : 4'd0;
        f.order = $urandom_range(0, 3) == 0;
        {f.to_ds, f.from_ds} = 2'($urandom);
        f.vlan = $urandom_range(0, 4) == 0;
        f.tci = 16'($urandom);
        f.snap_f8 = $urandom_range(0, 7) == 0;
        if (f.ip_version == 4) f.ihl = $urandom_range(0, 3) == 0 ? $urandom_range(6, 10) : 5;
        f.more_fragments = f.ip_version == 4 && $urandom_range(0, 15) == 0;
        f.payload = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : $urandom_range(40, 1400);
      end
      h = build(f);
      p = parse(h.window, h.len, h.wlan, h.sta, 1'b0);
      if (!looked_up(p)) kl_log::fail("packet builder: a flow packet does not parse as a supported frame");
      else if (p.key !== fl.key) kl_log::fail($sformatf("packet builder: model key %h, flow key %h", p.key, fl.key));
      return h;
    endfunction

    // frames that are not looked up, or that stretch the parser
    static function header_t odd_packet(flow_t fl, int kind);
      frame_t f = fl.f;
      header_t h;
      case (kind)
        0: f.frame_type = 2'd0;
        1: f.frame_type = 2'd1;
        2: f.subtype = 4'd4;
        3: f.subtype = 4'd12;
        4: f.snap_ok = 1'b0;
        5: f.ethertype = 16'h0806;
        6: begin
          f.vlan = 1'b1;
          f.ethertype = 16'h8100;
        end
        7: f.ihl = $urandom_range(0, 4);
        8: begin
          f.ip_version = f.ip_version == 4 ? 6 : 4;
          f.ihl = 5;
        end
        9: f.length_cut = ports_end(f) - $urandom_range(1, 3);
        10: f.length_cut = ports_end(f);
        11: f.fragment_offset = 13'($urandom_range(1, 8000));
        12: begin
          f.fragment_offset = 13'($urandom_range(1, 8000));
          f.more_fragments = 1'b1;
        end
        13: f.more_fragments = 1'b1;
        default: f.proto = 8'd47;
      endcase
      h = build(f);
      // a first beat with hdr_last high is dropped, so only the second beat carries the fault
      if (kind == 14) h.last_second = 1'b0;
      return h;
    endfunction


  endclass

endpackage
