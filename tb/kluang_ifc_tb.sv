// Kluang-IFC self-checking testbench

`timescale 1ns / 1ps

module kluang_ifc_tb;
  import kl_ref::*;
  import kl_frame::*;

  localparam int WAYS = 6;
  localparam int LATENCY_BOUND = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_AFTER_RESET = 270;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wire hdr_valid;
  logic hdr_ready;
  wire [511:0] hdr_data;
  wire hdr_last;
  wire [3:0] hdr_wlan_id;
  wire [11:0] hdr_sta_idx;
  wire [13:0] hdr_len;

  logic res_valid;
  logic [511:0] res_data;
  wire res_credit;

  logic miss_valid;
  logic [255:0] miss_data;
  wire miss_ready;

  wire ins_valid;
  wire [255:0] ins_data;
  logic ins_ready;

  wire reg_req;
  wire reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // input drivers
  logic hdr_valid_drive = 1'b0;
  logic [511:0] hdr_data_drive = '0;
  logic hdr_last_drive = 1'b0;
  logic [3:0] hdr_wlan_id_drive = '0;
  logic [11:0] hdr_sta_idx_drive = '0;
  logic [13:0] hdr_len_drive = '0;
  logic res_credit_drive = 1'b0;
  logic miss_ready_drive = 1'b1;
  logic ins_valid_drive = 1'b0;
  logic [255:0] ins_data_drive = '0;
  logic reg_req_drive = 1'b0;
  logic reg_write_drive = 1'b0;
  logic [11:0] reg_addr_drive = '0;
  logic [31:0] reg_wdata_drive = '0;

  // The bench drives every input at a rising edge of its clock, and the pins change this long
  // after it. Driven at the edge itself, an input can reach the RTL before that edge and a
  // netlist with a clock tree after it, so the two would take it in different cycles.
  localparam real CORE_INPUT_DELAY_NS = 0.2;
  localparam real REG_INPUT_DELAY_NS = 1.0;

  assign #(CORE_INPUT_DELAY_NS) hdr_valid = hdr_valid_drive;
  assign #(CORE_INPUT_DELAY_NS) hdr_data = hdr_data_drive;
  assign #(CORE_INPUT_DELAY_NS) hdr_last = hdr_last_drive;
  assign #(CORE_INPUT_DELAY_NS) hdr_wlan_id = hdr_wlan_id_drive;
  assign #(CORE_INPUT_DELAY_NS) hdr_sta_idx = hdr_sta_idx_drive;
  assign #(CORE_INPUT_DELAY_NS) hdr_len = hdr_len_drive;
  assign #(CORE_INPUT_DELAY_NS) res_credit = res_credit_drive;
  assign #(CORE_INPUT_DELAY_NS) miss_ready = miss_ready_drive;
  assign #(CORE_INPUT_DELAY_NS) ins_valid = ins_valid_drive;
  assign #(CORE_INPUT_DELAY_NS) ins_data = ins_data_drive;
  assign #(REG_INPUT_DELAY_NS) reg_req = reg_req_drive;
  assign #(REG_INPUT_DELAY_NS) reg_write = reg_write_drive;
  assign #(REG_INPUT_DELAY_NS) reg_addr = reg_addr_drive;
  assign #(REG_INPUT_DELAY_NS) reg_wdata = reg_wdata_drive;

  kluang_ifc dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_last(hdr_last),
    .hdr_wlan_id(hdr_wlan_id),
    .hdr_sta_idx(hdr_sta_idx),
    .hdr_len(hdr_len),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_ready(miss_ready),
    .ins_valid(ins_valid),
    .ins_data(ins_data),
    .ins_ready(ins_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings
  string test_name = "parse";
  logic verbose = 1'b0;
  int seed = 1;
  real period_ns = 0.941;
  kl_ref_model model;
  int checks = 0;
  longint cycle = 0;
  int latency_max = 0;

  function automatic void fail(string message);
    kl_log::fail($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  always @(posedge clk) kl_log::cycle = cycle;

  // clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  initial begin
    #1.337;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // core reset bookkeeping
  int edges_since_release = 0;
  longint release_cycle = -1;
  longint ready_cycle = -1;
  logic core_up = 1'b0;
  logic sweep_checked = 1'b1;
  logic ins_ready_rose_checked = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release <= 0;
      core_up <= 1'b0;
    end else begin
      edges_since_release <= edges_since_release + 1;
      if (edges_since_release == 0) release_cycle = cycle;
      if (!core_up && hdr_ready) begin
        core_up <= 1'b1;
        ready_cycle <= cycle;
        if (!sweep_checked) note($sformatf("hdr_ready rose %0d cycles after rst_n rose", cycle - release_cycle));
        if (!sweep_checked) begin
          if (cycle - release_cycle > READY_AFTER_RESET || cycle - release_cycle < SWEEP_CYCLES)
            fail($sformatf("hdr_ready rose %0d cycles after rst_n rose, expected %0d to %0d",
                           cycle - release_cycle, SWEEP_CYCLES, READY_AFTER_RESET));
          if (!ins_ready) fail("ins_ready did not rise with hdr_ready after the sweep");
        end
        sweep_checked <= 1'b1;
      end
      if (!core_up && !sweep_checked && cycle - release_cycle > READY_AFTER_RESET + 2) begin
        fail("hdr_ready still low 270 cycles after rst_n rose");
        sweep_checked <= 1'b1;
      end
      if (!core_up && ins_ready && !hdr_ready) fail("ins_ready rose before hdr_ready after reset");
    end
  end

  // handshake outputs change only at a rising edge of their own clock
  logic started = 1'b0;
  realtime clk_edge_time = 0.0;
  realtime reg_clk_edge_time = 0.0;
  int edge_faults = 0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge reg_clk) reg_clk_edge_time = $realtime;

  function automatic void edge_fault(string name, realtime edge_time);
    edge_faults++;
    if (edge_faults <= 20)
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of its clock", name, $realtime, $realtime - edge_time));
  endfunction

  always @(hdr_ready) if (started && $realtime != clk_edge_time) edge_fault("hdr_ready", clk_edge_time);
  always @(ins_ready) if (started && $realtime != clk_edge_time) edge_fault("ins_ready", clk_edge_time);
  always @(res_valid) if (started && $realtime != clk_edge_time) edge_fault("res_valid", clk_edge_time);
  always @(miss_valid) if (started && $realtime != clk_edge_time) edge_fault("miss_valid", clk_edge_time);
  always @(reg_ack) if (started && $realtime != reg_clk_edge_time) edge_fault("reg_ack", reg_clk_edge_time);

  // The port registers clear at the PORT_CLEAR_EDGE-th rising edge after a reset input falls, so a
  // transfer can still complete at the edges before it. From that edge on they stay low until the
  // reset and the sweep are over.
  localparam int PORT_CLEAR_EDGE = 3;
  int core_fall_edges = 0;
  int reg_fall_edges = 0;
  logic core_down = 1'b0;
  logic core_quiet = 1'b0;
  realtime core_fall_time = -1.0;
  realtime core_ready_time = -1.0;
  longint core_fall_cycle = -1;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_down = 1'b1;
    core_fall_time = $realtime;
    core_fall_cycle = cycle;
  end

  always @(negedge reg_rst_n) reg_fall_edges = 0;

  always @(posedge clk) begin
    if (started && core_down) begin
      if (core_fall_edges < PORT_CLEAR_EDGE + 1) core_fall_edges++;
      if (core_fall_edges > PORT_CLEAR_EDGE) core_quiet = 1'b1;
    end
    if (started && core_quiet) begin
      if (res_valid !== 1'b0) fail($sformatf("res_valid high %s", rst_n ? "during the sweep" : "while rst_n is low"));
      if (miss_valid !== 1'b0) fail($sformatf("miss_valid high %s", rst_n ? "during the sweep" : "while rst_n is low"));
      if (!rst_n && hdr_ready !== 1'b0) fail("hdr_ready high while rst_n is low");
      if (!rst_n && ins_ready !== 1'b0) fail("ins_ready high while rst_n is low");
      if (rst_n && hdr_ready === 1'b1) begin
        core_quiet = 1'b0;
        core_down = 1'b0;
        core_ready_time = $realtime;
      end
    end
    if (started && rst_n && edges_since_release > 4) begin
      if ($isunknown({hdr_ready, ins_ready, res_valid, miss_valid})) fail("core handshake output unknown after reset");
    end
  end

  always @(posedge reg_clk) begin
    if (started && !reg_rst_n) begin
      if (reg_fall_edges < PORT_CLEAR_EDGE + 1) reg_fall_edges++;
      if (reg_fall_edges > PORT_CLEAR_EDGE && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
    end
  end

  // header driver
  header_t hdr_queue[$];
  int hdr_beat = 0;
  int hdr_wait = 0;
  longint hdr_first_cycle;
  int first_beats = 0;
  int windows_since_reset = 0;
  logic hdr_hold = 1'b0;
  logic hdr_valid_in_reset = 1'b1;
  logic hdr_restart_on_reset = 1'b1;
  logic hdr_window_lost = 1'b0;
  int orphans_taken = 0;

  typedef struct {
    header_t h;
    longint t_first;
    longint t_second;
    logic second_taken;
    parse_t p;
  } inflight_t;
  inflight_t inflight[$];

  // credits as the slice must count them
  int credits = CREDIT_POOL;
  longint credit_due[$];
  int credit_delay_max = 0;
  logic credit_hold = 1'b0;
  int extra_credits = 0;
  int results_seen = 0;
  longint credit_pulses = 0;

  task automatic present_beat();
    header_t h = hdr_queue[0];
    hdr_valid_drive <= 1'b1;
    if (hdr_beat == 0) begin
      hdr_data_drive <= h.window[511:0];
      hdr_last_drive <= h.last_first;
      hdr_wlan_id_drive <= h.wlan;
      hdr_sta_idx_drive <= h.sta;
      hdr_len_drive <= 14'(h.len);
    end else begin
      hdr_data_drive <= h.window[1023:512];
      hdr_last_drive <= h.last_second;
      hdr_wlan_id_drive <= 4'($urandom);
      hdr_sta_idx_drive <= 12'($urandom);
      hdr_len_drive <= 14'($urandom);
    end
  endtask

  always @(posedge clk) begin : header_driver
    logic taken;
    header_t h;
    logic bad_last;
    int i;
    taken = hdr_valid && hdr_ready;
    if (!rst_n && hdr_restart_on_reset) begin
      if (hdr_beat == 1 && hdr_queue.size() > 0) void'(hdr_queue.pop_front());
      hdr_beat = 0;
      hdr_window_lost = 1'b0;
      windows_since_reset = 0;
      if (hdr_queue.size() > 0 && hdr_valid_in_reset) present_beat();
      else hdr_valid_drive <= 1'b0;
    end else begin
      // Without a restart the sender goes on through the reset. A window whose first beat the
      // reset caught is lost, and its second beat, if taken after the sweep, is an orphan.
      if (!rst_n) begin
        windows_since_reset = 0;
        if (hdr_beat == 1) hdr_window_lost = 1'b1;
      end
      if (taken) begin
        if (hdr_beat == 0) begin
          if (!rst_n) begin
            hdr_window_lost = 1'b1;
          end else begin
            inflight_t e;
            if (credits < 1) fail("first beat taken with no credit left");
            credits--;
            e.h = hdr_queue[0];
            e.t_first = cycle;
            e.t_second = -1;
            e.second_taken = 1'b0;
            inflight.push_back(e);
            first_beats++;
            windows_since_reset++;
            model.count(A_HEADERS);
            hdr_window_lost = 1'b0;
          end
          hdr_beat = 1;
          hdr_wait = hdr_queue[0].beat_gap;
        end else begin
          h = hdr_queue.pop_front();
          if (!hdr_window_lost) begin
            bad_last = h.last_first !== 1'b0 || h.last_second !== 1'b1;
            i = inflight.size() - 1;
            inflight[i].t_second = cycle;
            inflight[i].second_taken = 1'b1;
            inflight[i].p = parse(h.window, h.len, h.wlan, h.sta, bad_last);
          end else if (rst_n) begin
            orphans_taken++;
            note("second beat of a window cut by a core reset taken after the sweep");
          end
          hdr_window_lost = 1'b0;
          hdr_beat = 0;
          hdr_wait = 0;
        end
      end
      if (hdr_wait > 0) begin
        hdr_wait--;
        hdr_valid_drive <= 1'b0;
        hdr_data_drive <= {16{32'($urandom)}};
      end else if (hdr_queue.size() > 0 && !(hdr_hold && hdr_beat == 0)) begin
        present_beat();
      end else begin
        hdr_valid_drive <= 1'b0;
      end
    end
  end

  // ingress side of the credit link
  always @(posedge clk) begin
    res_credit_drive <= 1'b0;
    if (!rst_n) begin
      credits = CREDIT_POOL;
      credit_due.delete();
    end else begin
      if (res_credit && edges_since_release >= 2) begin
        credit_pulses++;
        if (credits < CREDIT_POOL) credits++;
      end
      if (edges_since_release >= 2 && !credit_hold) begin
        if (extra_credits > 0) begin
          res_credit_drive <= 1'b1;
          extra_credits--;
        end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          res_credit_drive <= 1'b1;
          void'(credit_due.pop_front());
        end
      end
    end
  end

  // miss descriptors
  typedef struct {
    miss_t value;
    longint t;
  } miss_seen_t;
  typedef struct {
    miss_t value;
    longint first_beat;
  } miss_expected_t;
  miss_expected_t miss_expected[$];
  miss_seen_t miss_seen[$];
  int miss_drops_seen = 0;
  int misses_delivered = 0;
  localparam int MISS_QUEUE_DEPTH = 4;
  longint miss_taken_at[$];
  int miss_ready_percent = 100;
  logic miss_ready_hold = 1'b0;
  logic miss_waiting = 1'b0;
  miss_t miss_waiting_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_waiting = 1'b0;
      miss_expected.delete();
      miss_seen.delete();
      miss_taken_at.delete();
    end else begin
      if (miss_waiting && !(miss_valid && miss_data == miss_waiting_data))
        fail("miss_valid dropped or miss_data changed before the descriptor was taken");
      if (miss_valid && miss_ready) begin
        miss_seen.push_back('{value: miss_data, t: cycle});
        misses_delivered++;
      end
      miss_waiting = miss_valid && !miss_ready;
      miss_waiting_data = miss_data;
    end
    if (miss_ready_hold) miss_ready_drive <= 1'b0;
    else miss_ready_drive <= ($urandom_range(1, 100) <= miss_ready_percent);
  end

  // A descriptor is dropped only when it finds the queue full. The queue keeps its order, so the
  // fourth descriptor taken before the dropped one must still have been waiting when the dropped
  // one's window was taken, which is the earliest the descriptor can have reached the queue.
  function automatic void miss_dropped(miss_expected_t lost);
    logic [15:0] seq = lost.value[223:208];
    miss_drops_seen++;
    if (miss_taken_at.size() < MISS_QUEUE_DEPTH)
      fail($sformatf("miss descriptor %0d dropped with only %0d descriptors taken before it since reset",
                     seq, miss_taken_at.size()));
    else if (miss_taken_at[0] < lost.first_beat)
      fail($sformatf("miss descriptor %0d dropped, but the queue was not full: the fourth descriptor ahead of it left in cycle %0d, before its first beat in cycle %0d",
                     seq, miss_taken_at[0], lost.first_beat));
  endfunction

  // descriptors still missing once the misses have drained were dropped
  function automatic void settle_misses();
    while (miss_expected.size() > 0) miss_dropped(miss_expected.pop_front());
  endfunction

  // descriptors are matched by sequence number once their result has been seen
  function automatic void match_misses();
    while (miss_seen.size() > 0 && miss_expected.size() > 0) begin
      miss_t got = miss_seen[0].value;
      logic [15:0] seq = got[223:208];
      logic [15:0] head = miss_expected[0].value[223:208];
      logic [15:0] distance = seq - head;
      if (distance >= 16'h8000) begin
        fail($sformatf("miss descriptor with sequence %0d out of order, next expected %0d", seq, head));
        void'(miss_seen.pop_front());
        continue;
      end
      if (distance >= miss_expected.size()) break;
      for (int k = 0; k < distance; k++) miss_dropped(miss_expected.pop_front());
      checks++;
      if (got !== miss_expected[0].value) begin
        miss_t want = miss_expected[0].value;
        fail($sformatf("miss descriptor %0d: key %h/%h set %0d/%0d len %0d/%0d (seen/expected), raw %h expected %h",
                       seq, got[184:0], want[184:0], got[193:185], want[193:185], got[237:224], want[237:224], got, want));
      end
      miss_taken_at.push_back(miss_seen[0].t);
      if (miss_taken_at.size() > MISS_QUEUE_DEPTH) void'(miss_taken_at.pop_front());
      void'(miss_expected.pop_front());
      void'(miss_seen.pop_front());
    end
  endfunction

  // result checking
  function automatic result_t reserved_bits();
    result_t r = '0;
    r[191:188] = '1;
    r[199:198] = '1;
    r[207:203] = '1;
    r[215:212] = '1;
    r[231:228] = '1;
    r[247:244] = '1;
    r[255:251] = '1;
    r[271:265] = '1;
    r[511:456] = '1;
    return r;
  endfunction

  function automatic string field_diff(result_t got, result_t want, result_t care);
    string s = "";
    result_t d = (got ^ want) & care;
    if (d[143:0] != 0) s = {s, $sformatf(" header %h/%h", got[143:0], want[143:0])};
    if (d[159:144] != 0) s = {s, $sformatf(" length %0d/%0d", got[159:144], want[159:144])};
    if (d[167:160] != 0) s = {s, $sformatf(" l3 %0d/%0d", got[167:160], want[167:160])};
    if (d[175:168] != 0) s = {s, $sformatf(" l4 %0d/%0d", got[175:168], want[175:168])};
    if (d[187:176] != 0) s = {s, $sformatf(" flags[187:176] %b/%b", got[187:176], want[187:176])};
    if (d[197:192] != 0) s = {s, $sformatf(" dscp %0d/%0d", got[197:192], want[197:192])};
    if (d[202:200] != 0) s = {s, $sformatf(" up %0d/%0d", got[202:200], want[202:200])};
    if (d[211:208] != 0) s = {s, $sformatf(" class %0d/%0d", got[211:208], want[211:208])};
    if (d[223:216] != 0) s = {s, $sformatf(" app %0d/%0d", got[223:216], want[223:216])};
    if (d[227:224] != 0) s = {s, $sformatf(" wlan %0d/%0d", got[227:224], want[227:224])};
    if (d[243:232] != 0) s = {s, $sformatf(" sta %0d/%0d", got[243:232], want[243:232])};
    if (d[250:248] != 0) s = {s, $sformatf(" way %0d/%0d", got[250:248], want[250:248])};
    if (d[264:256] != 0) s = {s, $sformatf(" set %0d/%0d", got[264:256], want[264:256])};
    if (d[287:272] != 0) s = {s, $sformatf(" seq %0d/%0d", got[287:272], want[287:272])};
    if (d[415:288] != 0) s = {s, $sformatf(" addr %h/%h", got[415:288], want[415:288])};
    if (d[431:416] != 0) s = {s, $sformatf(" sport %0d/%0d", got[431:416], want[431:416])};
    if (d[447:432] != 0) s = {s, $sformatf(" dport %0d/%0d", got[447:432], want[447:432])};
    if (d[455:448] != 0) s = {s, $sformatf(" proto %0d/%0d", got[455:448], want[455:448])};
    if ((d & reserved_bits()) != 0) s = {s, " reserved bits not 0"};
    return s;
  endfunction

  // the latest result per key, for tests that look at one flow
  logic last_hit[key_t];
  int last_way[key_t];
  longint last_result_cycle[key_t];

  // every lookup result while a test keeps a log
  typedef struct {
    key_t key;
    logic hit;
    longint first_beat;
    longint second_beat;
    longint at;
  } lookup_seen_t;
  lookup_seen_t lookup_log[$];
  logic lookup_logging = 1'b0;

  function automatic void check_result(result_t got);
    inflight_t e;
    lookup_t candidates[$];
    mark_t marks[$];
    result_t want;
    result_t care;
    result_t best_want;
    result_t best_care;
    int best_bits = 1000;
    logic matched = 1'b0;
    lookup_t chosen;
    longint r0;
    longint r1;
    int latency;

    results_seen++;
    if (inflight.size() == 0 || !inflight[0].second_taken) begin
      fail("result with no complete window waiting for it");
      return;
    end
    e = inflight.pop_front();
    latency = int'(cycle - e.t_first);
    if (e.t_second == e.t_first + 1) begin
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles above the bound of 16", latency));
      else if (latency < 13 || latency > 14) fail($sformatf("latency %0d cycles, the specification gives 13 or 14", latency));
    end
    credit_due.push_back(cycle + $urandom_range(0, credit_delay_max));

    r0 = e.t_first + 2;
    r1 = e.t_second + 8;
    if (looked_up(e.p)) begin
      model.lookup_candidates(e.p.key, r0, r1, candidates);
    end else begin
      lookup_t none;
      none = '{default: 0};
      none.aged_way = -1;
      candidates.push_back(none);
    end

    foreach (candidates[i]) begin
      model.mark_candidates(candidates[i].hit, candidates[i].app, e.p.wlan, e.t_first + 4, cycle, marks);
      foreach (marks[j]) begin
        int bits;
        model.expected_result(e.p, candidates[i], marks[j], model.result_seq, want, care);
        bits = $countones((got ^ want) & care);
        if (bits == 0) begin
          matched = 1'b1;
          chosen = candidates[i];
          break;
        end
        if (bits < best_bits) begin
          best_bits = bits;
          best_want = want;
          best_care = care;
        end
      end
      if (matched) break;
    end

    checks++;
    if (!matched) begin
      string history = "";
      logic [7:0] entry = {e.p.wlan, got[211:208]};
      foreach (model.marking_versions[entry][v])
        history = {history, $sformatf(" %h@%0d..%0d", model.marking_versions[entry][v].value[8:0],
                                      model.marking_versions[entry][v].from_time, model.marking_versions[entry][v].sure_time)};
      fail($sformatf("result %0d (first beat at cycle %0d, key %h): seen/expected%s; marking entry %h versions%s",
                     model.result_seq, e.t_first, e.p.key, field_diff(got, best_want, best_care), entry, history));
      // carry on from what the slice reported
      chosen = candidates[0];
      chosen.hit = got[176];
      chosen.way = got[250:248];
      chosen.app = got[223:216];
      chosen.aged_way = -1;
    end

    if (looked_up(e.p)) begin
      model.observe(e.p.key, chosen, r1);
      last_hit[e.p.key] = chosen.hit;
      last_way[e.p.key] = chosen.way;
      last_result_cycle[e.p.key] = cycle;
      if (lookup_logging) lookup_log.push_back('{key: e.p.key, hit: chosen.hit, first_beat: e.t_first, second_beat: e.t_second, at: cycle});
      if (!chosen.hit) begin
        miss_expected.push_back('{value: model.expected_miss(e.p, model.miss_seq), first_beat: e.t_first});
        model.miss_seq++;
      end
    end else begin
      if (e.p.unsupported) model.count(A_UNSUPPORTED);
      if (e.p.malformed) model.count(A_MALFORMED);
    end
    model.result_seq++;
  endfunction

  always @(posedge clk) begin : result_monitor
    longint cutoff;
    if (!rst_n) begin
      if (inflight.size() > 0) note($sformatf("core reset dropped %0d windows in flight", inflight.size()));
      inflight.delete();
    end else begin
      if (res_valid) check_result(res_data);
      match_misses();
      cutoff = inflight.size() > 0 ? inflight[0].t_first + 2 : cycle;
      model.retire(cutoff, cycle);
      if (cycle % 64 == 0) model.trim_versions(cutoff - 64);
    end
  end

  // insert port driver
  typedef struct {
    logic [255:0] data;
    int gap;
  } command_item_t;
  command_item_t ins_queue[$];
  int ins_wait = 0;
  int commands_taken = 0;
  int command_id = -1;
  longint command_cycle = -1;
  int ins_ready_low_cycles = 0;
  longint command_settle = 400;

  function automatic void send_command(logic [1:0] cmd, key_t key, logic [7:0] app, int gap = 0);
    ins_queue.push_back('{data: kl_flows::command_word(cmd, key, app), gap: gap});
  endfunction

  always @(posedge clk) begin : insert_driver
    command_item_t c;
    if (!rst_n) begin
      ins_wait = 0;
      if (ins_queue.size() > 0) begin
        ins_valid_drive <= 1'b1;
        ins_data_drive <= ins_queue[0].data;
      end else ins_valid_drive <= 1'b0;
    end else begin
      if (ins_valid && ins_ready) begin
        c = ins_queue.pop_front();
        command_id = model.take_command(c.data[1:0], c.data[194:10], c.data[9:2], cycle, 1'b0, command_settle);
        command_cycle = cycle;
        commands_taken++;
        ins_wait = ins_queue.size() > 0 ? ins_queue[0].gap : 0;
      end
      if (ins_valid && !ins_ready) ins_ready_low_cycles++;
      if (ins_wait > 0) begin
        ins_wait--;
        ins_valid_drive <= 1'b0;
      end else if (ins_queue.size() > 0) begin
        ins_valid_drive <= 1'b1;
        ins_data_drive <= ins_queue[0].data;
      end else begin
        ins_valid_drive <= 1'b0;
        ins_data_drive <= {8{32'($urandom)}};
      end
    end
  end

  // resets seen since the start
  int core_resets = 0;
  int port_resets = 0;

  // register port protocol
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen;
  int reg_ack_rises = 0;

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_ack_seen) reg_ack_rises++;
    if (reg_rst_n && started) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen)
        fail($sformatf("reg_ack rose with no request (address %h, %0d register-port resets so far)", reg_addr, port_resets));
      if (!reg_ack && reg_ack_seen && reg_req_seen) fail("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_seen && reg_req_seen && reg_req && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
    reg_rdata_seen <= reg_rdata;
  end

  logic reg_abort = 1'b0;
  longint reg_req_cycle;
  longint reg_ack_cycle;
  realtime reg_req_time;
  realtime reg_ack_time;
  logic reg_aborted;
  int reg_ack_resets;
  int reg_ack_port_resets;
  logic reg_ack_core_down;
  int reg_timeout = 4000;
  // what the requester drives on reg_wdata once an access is acknowledged
  logic reg_flip_after_ack = 1'b0;
  // the register side sees a core reset through its synchronizer, so an acknowledge already on
  // its way may still rise up to 5 reg_clk cycles after rst_n falls
  localparam real CORE_ACK_GRACE_NS = 20.0;

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    reg_aborted = 1'b0;
    @(posedge reg_clk);
    while (reg_ack) @(posedge reg_clk);
    reg_req_drive <= 1'b1;
    reg_write_drive <= write;
    reg_addr_drive <= address;
    reg_wdata_drive <= data;
    reg_req_cycle = cycle;
    reg_req_time = $realtime;
    @(posedge reg_clk);
    while (!reg_ack) begin
      // a requester reset with the port withdraws its request only once the port is in reset
      if (reg_abort && !reg_rst_n) begin
        reg_aborted = 1'b1;
        reg_req_drive <= 1'b0;
        reg_write_drive <= 1'($urandom);
        reg_addr_drive <= 12'($urandom);
        return;
      end
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
        reg_req_drive <= 1'b0;
        reg_aborted = 1'b1;
        return;
      end
      @(posedge reg_clk);
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    reg_ack_time = $realtime;
    reg_ack_resets = core_resets;
    // an acknowledge taken with reg_rst_n already low ends an access that the reset then undoes
    reg_ack_port_resets = reg_rst_n ? port_resets : port_resets - 1;
    reg_ack_core_down = core_down;
    if (core_down && core_address(address) && reg_ack_time - 4.0 - core_fall_time > CORE_ACK_GRACE_NS)
      fail($sformatf("reg_ack for core address %h rose %0.1f ns after rst_n fell, during the reset or sweep",
                     address, reg_ack_time - 4.0 - core_fall_time));
    reg_req_drive <= 1'b0;
    reg_write_drive <= 1'($urandom);
    reg_addr_drive <= 12'($urandom);
    reg_wdata_drive <= reg_flip_after_ack ? ~data : 32'($urandom);
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack) begin
      waited++;
      if (waited > reg_timeout) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
      @(posedge reg_clk);
    end
  endtask

  // register model on the bench side
  logic [31:0] scratch_value = '0;
  logic [31:0] key_regs[6] = '{default: '0};
  logic [31:0] cmd_app_value = '0;
  logic port_status_known = 1'b0;
  logic port_status_value = 1'b0;
  int reg_status_expected = ST_NONE;
  int reg_way_expected = 0;
  logic [31:0] ecc_inject_value = '0;
  logic [31:0] control_value = '0;
  logic [31:0] age_interval_value = 32'd4096;
  logic [31:0] raw_sel_value = '0;
  logic [255:0] raw_word;
  logic raw_word_known = 1'b0;
  logic [255:0] raw_word_alternative;

  always @(negedge reg_rst_n) if (started) port_resets++;

  always @(negedge rst_n) begin
    if (started) begin
      core_resets++;
      port_status_value = 1'b1;
      reset_core_model();
    end
  end

  function automatic void reset_core_model();
    model.reset();
    reg_status_expected = ST_NONE;
    reg_way_expected = 0;
    ecc_inject_value = '0;
    control_value = '0;
    age_interval_value = 32'd4096;
    raw_sel_value = '0;
    raw_word_known = 1'b0;
    miss_drops_seen = 0;
    last_hit.delete();
  endfunction

  function automatic logic core_address(logic [11:0] address);
    return (address >= A_KEY_CMD && address <= A_ECC_INJECT) || (address >= A_CONTROL && address <= A_STATUS) ||
           address == A_RAW_SEL || (address >= A_RAW_DATA0 && address <= A_BAD_COMMANDS) || address >= A_APP_CLASS;
  endfunction

  // An acknowledge that the register side took before it saw the core go down ends an access
  // that the reset then undid.
  function automatic logic acked_before_core_reset();
    return core_resets != reg_ack_resets || reg_ack_core_down;
  endfunction

  function automatic key_t key_from_regs();
    return {key_regs[5][24:0], key_regs[4], key_regs[3], key_regs[2], key_regs[1], key_regs[0]};
  endfunction

  task automatic serve_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int id = -1;
    int resets_before = core_resets;
    // a table word may be in use by lookups from the request on
    if (address >= A_APP_CLASS && address < A_APP_CLASS + 12'h200) model.write_app_class(address, data, cycle, NEVER);
    if (address >= A_MARKING && address < A_MARKING + 12'h100) model.write_marking(address, data, cycle, NEVER);
    if (address == A_KEY_CMD) id = model.take_command(data[1:0], key_from_regs(), cmd_app_value[7:0], cycle, 1'b1, 100000);
    reg_access(1'b1, address, data, unused);
    if (verbose) note($sformatf("register write %h = %h, requested in cycle %0d, acknowledged in %0d%s",
                                address, data, reg_req_cycle, reg_ack_cycle, reg_aborted ? ", withdrawn" : ""));
    if (reg_aborted) begin
      if (id >= 0) model.drop_command(id);
      return;
    end
    // a core reset after the acknowledge clears what a core register access did
    if (core_address(address) && acked_before_core_reset()) begin
      if (address == A_KEY_CMD) model.drop_command(id);
      return;
    end
    // held across a core reset, so performed once on the new state
    if (reg_ack_resets != resets_before) begin
      if (address >= A_APP_CLASS && address < A_APP_CLASS + 12'h200) model.write_app_class(address, data, reg_ack_cycle - 40, NEVER);
      if (address >= A_MARKING && address < A_MARKING + 12'h100) model.write_marking(address, data, reg_ack_cycle - 40, NEVER);
    end
    if (reg_ack_port_resets != port_resets && (address == A_SCRATCH || address == A_CMD_APP || (address >= A_KEY0 && address < A_KEY0 + 6))) return;
    if (address >= A_KEY0 && address < A_KEY0 + 6) key_regs[address - A_KEY0] = data;
    else if (address == A_SCRATCH) scratch_value = data;
    else if (address == A_CMD_APP) cmd_app_value = data;
    else if (address == A_KEY_CMD) begin
      int index;
      command_outcome_t r;
      // a core reset during the access clears it, and the slice performs it once afterwards
      if (reg_ack_resets != resets_before)
        id = model.take_command(data[1:0], key_from_regs(), cmd_app_value[7:0], reg_ack_cycle - 1, 1'b1, 100000);
      index = model.pending_index(id);
      if (index < 0) begin
        fail("register flow command lost from the model");
      end else begin
        r = model.preview(id);
        model.mark_done(index, reg_ack_cycle);
        reg_status_expected = r.status;
        reg_way_expected = r.way;
        if (r.wrote) ecc_inject_value = '0;
      end
    end else if (address == A_ECC_INJECT) begin
      ecc_inject_value = data;
      model.ecc_inject = data;
    end else if (address == A_CONTROL) begin
      control_value = data;
      model.set_aging(data[0], age_interval_value[23:0], data[0] ? reg_req_cycle : reg_ack_cycle);
    end else if (address == A_AGE_INTERVAL) begin
      age_interval_value = data;
      model.age_interval = data[23:0];
    end else if (address == A_RAW_SEL) begin
      int s = data[8:0];
      int w = data[12:9];
      raw_sel_value = data;
      raw_word_known = w < WAYS;
      raw_word = model.table_[s][w];
      raw_word_alternative = raw_word;
      if (model.active_unknown[s][w]) begin
        decoded_t d = decode(raw_word);
        d.data[1] = ~d.data[1];
        raw_word_alternative = encode(d.data);
      end
    end else if (address >= A_APP_CLASS && address < A_APP_CLASS + 12'h200 && address[0]) begin
      model.app_versions[address[8:1]][$].sure_time = reg_ack_cycle;
    end else if (address >= A_MARKING && address < A_MARKING + 12'h100) begin
      model.marking_versions[address[7:0]][$].sure_time = reg_ack_cycle;
    end
  endtask



  // expected read value and the bits that are fixed
  function automatic void reg_expect(logic [11:0] address, output logic [31:0] want, output logic [31:0] care);
    want = '0;
    care = '1;
    if (address == A_ID) want = {16'h4B49, 8'(WAYS), 8'h01};
    else if (address == A_PORT_STATUS) begin
      want = {31'h0, port_status_value};
      care = port_status_known ? 32'h1 : 32'h0;
    end else if (address == A_SCRATCH) want = scratch_value;
    else if (address >= A_KEY0 && address < A_KEY0 + 6) begin
      want = key_regs[address - A_KEY0];
      if (address == A_KEY0 + 5) care = 32'h01FF_FFFF;
    end else if (address == A_CMD_APP) begin
      want = cmd_app_value;
      care = 32'hFF;
    end else if (address == A_KEY_CMD) want = '0;
    else if (address == A_KEY_STATUS) begin
      want = {21'h0, 3'(reg_way_expected), 5'h0, 3'(reg_status_expected)};
      care = (reg_status_expected == ST_INSERTED || reg_status_expected == ST_UPDATED || reg_status_expected == ST_DELETED)
             ? 32'h0000_0707 : 32'h0000_0007;
    end else if (address == A_ECC_INJECT) begin
      want = model.ecc_inject;
      care = model.ecc_inject == 0 ? 32'h0100_0100 : 32'h01FF_01FF;
    end else if (address == A_CONTROL) begin
      want = control_value;
      care = 32'h1;
    end else if (address == A_AGE_INTERVAL) begin
      want = age_interval_value;
      care = 32'h00FF_FFFF;
    end else if (address == A_STATUS) begin
      want = '0;
      care = 32'h7F01;
    end else if (address == A_RAW_SEL) begin
      want = raw_sel_value;
      care = 32'h1FFF;
    end else if (address >= A_RAW_DATA0 && address < A_RAW_DATA0 + 8) begin
      want = raw_word[32 * (address - A_RAW_DATA0) +: 32];
      if (!raw_word_known) care = '0;
    end else if (address >= A_HEADERS && address <= A_BAD_COMMANDS) begin
      want = 32'(model.counter[address - A_HEADERS]);
    end else if (address >= A_APP_CLASS && address < A_APP_CLASS + 12'h200) begin
      logic [63:0] v = model.app_class_now(address[8:1]);
      want = address[0] ? v[63:32] : v[31:0];
    end else if (address >= A_MARKING && address < A_MARKING + 12'h100) begin
      want = model.marking_now(address[7:0]);
    end
  endfunction

  task automatic serve_check(logic [11:0] address, string what);
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] care;
    reg_access(1'b0, address, '0, value);
    if (reg_aborted) return;
    if (core_address(address) && acked_before_core_reset()) return;
    reg_expect(address, want, care);
    checks++;
    if ($isunknown(value & care))
      fail($sformatf("register %h%s read %h, unknown where %h is expected (mask %h)", address, what, value, want, care));
    if (address >= A_RAW_DATA0 && address < A_RAW_DATA0 + 8 && raw_word_known && ((value ^ want) & care) != 0) begin
      logic [31:0] other = raw_word_alternative[32 * (address - A_RAW_DATA0) +: 32];
      if (((value ^ other) & care) == 0) want = other;
    end
    if (((value ^ want) & care) != 0)
      fail($sformatf("register %h%s read %h, expected %h (mask %h)", address, what, value, want, care));
    if (address == A_PORT_STATUS) begin
      port_status_known = 1'b1;
      port_status_value = 1'b0;
    end
  endtask

  // every register access goes through one agent, in the order asked
  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    string what;
  } reg_request_t;
  reg_request_t reg_requests[$];
  int reg_issued = 0;
  int reg_served = 0;
  logic [31:0] reg_value[int];
  logic reg_cut[int];
  longint reg_times[int][2];

  initial begin : register_agent
    reg_request_t r;
    logic [31:0] value;
    forever begin
      value = '0;
      wait (reg_requests.size() > 0);
      r = reg_requests.pop_front();
      case (r.kind)
        0: reg_access(1'b0, r.address, '0, value);
        1: serve_write(r.address, r.data);
        default: serve_check(r.address, r.what);
      endcase
      reg_value[reg_served + 1] = value;
      reg_cut[reg_served + 1] = reg_aborted;
      reg_times[reg_served + 1][0] = reg_req_cycle;
      reg_times[reg_served + 1][1] = reg_ack_cycle;
      reg_served++;
    end
  end

  task automatic register_request(int kind, logic [11:0] address, logic [31:0] data, string what, output logic [31:0] value);
    int id = ++reg_issued;
    reg_requests.push_back('{kind: kind, address: address, data: data, what: what});
    wait (reg_served >= id);
    value = reg_value[id];
    reg_aborted = reg_cut[id];
    reg_req_cycle = reg_times[id][0];
    reg_ack_cycle = reg_times[id][1];
    reg_value.delete(id);
    reg_cut.delete(id);
    reg_times.delete(id);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_request(1, address, data, "", unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    register_request(0, address, '0, "", value);
  endtask

  task automatic check_register(logic [11:0] address, string what = "");
    logic [31:0] unused;
    register_request(2, address, '0, what, unused);
  endtask

  // read back one flow-table word through RAW_SEL
  task automatic raw_check(int s, int w);
    write_register(A_RAW_SEL, {19'h0, 4'(w), 9'(s)});
    for (int k = 0; k < 8; k++) check_register(A_RAW_DATA0 + 12'(k), $sformatf(" (set %0d way %0d)", s, w));
  endtask

  task automatic raw_read(int s, int w, output logic [255:0] word);
    logic [31:0] value;
    write_register(A_RAW_SEL, {19'h0, 4'(w), 9'(s)});
    for (int k = 0; k < 8; k++) begin
      read_register(A_RAW_DATA0 + 12'(k), value);
      word[32 * k +: 32] = value;
    end
  endtask

  task automatic command_registers(key_t key, logic [7:0] app);
    for (int k = 0; k < 6; k++) begin
      logic [31:0] v = k == 5 ? {7'($urandom), key[184:160]} : key[32 * k +: 32];
      if (key_regs[k] !== v) write_register(A_KEY0 + 12'(k), v);
    end
    if (cmd_app_value[7:0] !== app) write_register(A_CMD_APP, {24'($urandom), app});
  endtask

  task automatic flow_command_by_register(logic [1:0] cmd, key_t key, logic [7:0] app);
    command_registers(key, app);
    write_register(A_KEY_CMD, {30'($urandom), cmd});
  endtask

  // waiting
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_headers_done(int limit = 20000);
    int n = 0;
    while ((hdr_queue.size() > 0 || inflight.size() > 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) fail($sformatf("headers still waiting: %0d queued, %0d in flight", hdr_queue.size(), inflight.size()));
  endtask

  task automatic wait_commands_sent(int limit = 40000);
    int n = 0;
    while (ins_queue.size() > 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) fail($sformatf("flow commands still queued at the insert port: %0d", ins_queue.size()));
  endtask

  // all taken flow commands are done once the queue is empty and the engine has had time to finish
  task automatic quiesce_commands();
    logic [31:0] status;
    int tries = 0;
    wait_commands_sent();
    do begin
      read_register(A_STATUS, status);
      tries++;
    end while (status[14:8] != 0 && tries < 400);
    if (status[14:8] != 0) fail("insert queue never drained");
    cycles(150);
    model.mark_all_done(cycle - 100);
  endtask

  task automatic drain();
    int n = 0;
    wait_headers_done();
    miss_ready_hold = 1'b0;
    while ((miss_valid || miss_seen.size() > 0) && n < 4000) begin
      @(posedge clk);
      n++;
    end
    cycles(20);
  endtask

  // counters against the model
  task automatic check_counters(string when);
    logic [31:0] value;
    settle_misses();
    for (int i = 0; i < COUNTERS; i++) begin
      logic [11:0] address = A_HEADERS + 12'(i);
      longint unsigned want = model.counter[i];
      read_register(address, value);
      checks++;
      if ($isunknown(value)) fail($sformatf("%s: %s read %h, with unknown bits", when, counter_name(i), value));
      case (address)
        A_MISS_DROPS: begin
          if (value != miss_drops_seen)
            fail($sformatf("%s: MISS_DROPS %0d, descriptors missing %0d", when, value, miss_drops_seen));
        end
        A_WRITEBACKS, A_WRITEBACK_DROPS: begin
          if (model.writeback_possible == 0 && value != 0)
            fail($sformatf("%s: %s is %0d with no hit on an inactive entry", when, counter_name(i), value));
          if (address == A_WRITEBACKS && value < want)
            fail($sformatf("%s: WRITEBACKS %0d, but %0d write-backs are known to be written", when, value, want));
        end
        A_AGED_OUT: begin
          longint unsigned high = want + model.entries_at_risk(cycle);
          if (value < want || value > high)
            fail($sformatf("%s: AGED_OUT %0d, expected %0d to %0d", when, value, want, high));
        end
        default: begin
          if (value != 32'(want)) fail($sformatf("%s: %s read %0d, expected %0d", when, counter_name(i), value, want));
        end
      endcase
      if (address == A_WRITEBACK_DROPS) begin
        logic [31:0] written;
        read_register(A_WRITEBACKS, written);
        if (model.writeback_possible > 0 && written + value > model.writeback_possible)
          fail($sformatf("%s: %0d write-backs written and %0d dropped from %0d hits on possibly inactive entries",
                         when, written, value, model.writeback_possible));
      end
    end
  endtask

  // marking set-up through the register port
  task automatic program_marking(int wlans, int apps);
    for (int w = 0; w < wlans; w++)
      for (int c = 0; c < 16; c++)
        write_register(A_MARKING + 12'({w[3:0], c[3:0]}), {23'($urandom), 3'($urandom), 6'($urandom)});
    for (int a = 0; a < apps; a++) begin
      write_register(A_APP_CLASS + 12'(2 * a), 32'($urandom));
      write_register(A_APP_CLASS + 12'(2 * a + 1), 32'($urandom));
    end
  endtask

  // start-up
  // A run can hold several tests, so both resets also bring the bench's settings, queues and
  // register copies back to where a run starts.
  task automatic power_up();
    started = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_queue.delete();
    ins_queue.delete();
    hdr_hold = 1'b0;
    hdr_valid_in_reset = 1'b1;
    hdr_restart_on_reset = 1'b1;
    credit_delay_max = 0;
    credit_hold = 1'b0;
    extra_credits = 0;
    miss_ready_percent = 100;
    miss_ready_hold = 1'b0;
    reg_abort = 1'b0;
    reg_flip_after_ack = 1'b0;
    lookup_logging = 1'b0;
    lookup_log.delete();
    last_way.delete();
    last_result_cycle.delete();
    scratch_value = '0;
    foreach (key_regs[k]) key_regs[k] = '0;
    cmd_app_value = '0;
    port_status_known = 1'b0;
    cycles(8);
    started = 1'b1;
    reset_core_model();
    sweep_checked = 1'b0;
    #0.3 rst_n = 1'b1;
    #1.1 reg_rst_n = 1'b1;
    while (!core_up) @(posedge clk);
    cycles(2);
    begin
      logic [31:0] first;
      // the value after both resets is not fixed, only that a read clears it
      read_register(A_PORT_STATUS, first);
      note($sformatf("PORT_STATUS after power-up %h", first));
      port_status_known = 1'b1;
      port_status_value = 1'b0;
    end
    check_register(A_PORT_STATUS);
  endtask

  task automatic core_reset(int length_cycles, real offset_ns = 0.3);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    cycles(length_cycles);
    #(offset_ns);
    sweep_checked = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_up();
    int n = 0;
    @(posedge clk);
    while (!core_up && n < 2000) begin
      @(posedge clk);
      n++;
    end
  endtask

  // full rate check: windows taken over a span with the sender never idle
  task automatic check_rate(int span, int minimum, string what);
    int earlier = first_beats;
    cycles(span);
    if (first_beats - earlier < minimum)
      fail($sformatf("%s: %0d windows in %0d cycles, expected at least %0d", what, first_beats - earlier, span, minimum));
  endtask

  // Aging engine probe. Only the white-box run reads it, and its driver in tests/whitebox is
  // compiled in with KL_AGING_PROBE alone, so that the bench also builds on a netlist.
  logic aging_read_grant;
  logic aging_lock;
  logic aging_write_grant;
  logic [WAYS-1:0] aging_way;
  logic [8:0] aging_set;

`ifdef KL_AGING_PROBE
  localparam logic AGING_PROBE = 1'b1;
  `include "aging_probe.svh"
`else
  localparam logic AGING_PROBE = 1'b0;
  assign aging_read_grant = 1'b0;
  assign aging_lock = 1'b0;
  assign aging_write_grant = 1'b0;
  assign aging_way = '0;
  assign aging_set = '0;
`endif

  `include "kluang_ifc_tb_tests.svh"

  // watchdog and verdict
  int watchdog_cycles = 400000;

  function automatic void finish_run();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("test %s seed %0d: %0d checks, %0d results, %0d errors, %0d cycles", test_name, seed, checks, results_seen, kl_log::errors, cycle);
    if (kl_log::errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model = new(WAYS);
    if (test_name == "workload") watchdog_cycles = 600000;
    run_test();
    finish_run();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
