// Test sequences of the Kluang-IFC testbench, included in kluang_ifc_tb

  // common steps
  task automatic install(flow_t fl, int gap = 0);
    send_command(CMD_INSERT, fl.key, fl.app, gap);
  endtask

  task automatic send(header_t h);
    hdr_queue.push_back(h);
  endtask

  task automatic wait_queue_below(int depth);
    while (hdr_queue.size() >= depth) @(posedge clk);
  endtask

  // random traffic over known flows, unknown flows and odd frames
  task automatic mixed_traffic(ref flow_t flows[$], input int count, input int unknown_percent, input int odd_percent,
                               input int gap_percent = 0);
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(1, 100);
      header_t h;
      flow_t fl = flows.size() > 0 ? flows[$urandom_range(0, flows.size() - 1)] : kl_flows::random_flow();
      if (pick <= odd_percent) h = kl_flows::odd_packet(fl, $urandom_range(0, 15));
      else if (pick <= odd_percent + unknown_percent || flows.size() == 0) h = kl_flows::packet(kl_flows::random_flow());
      else h = kl_flows::packet(fl);
      if ($urandom_range(1, 100) <= gap_percent) h.beat_gap = $urandom_range(1, 3);
      wait_queue_below(4);
      send(h);
    end
  endtask

  task automatic install_all(ref flow_t flows[$]);
    foreach (flows[i]) install(flows[i]);
    quiesce_commands();
  endtask

  task automatic lookup_each(ref flow_t flows[$]);
    foreach (flows[i]) begin
      wait_queue_below(4);
      send(kl_flows::packet(flows[i]));
    end
    wait_headers_done();
  endtask

  // sends one window of a flow and waits for its result
  task automatic lookup_once(flow_t fl, output logic hit, output int way);
    send(kl_flows::packet(fl));
    wait_headers_done();
    cycles(2);
    hit = last_hit.exists(fl.key) ? last_hit[fl.key] : 1'b0;
    way = last_way.exists(fl.key) ? last_way[fl.key] : -1;
  endtask

  function automatic logic [255:0] clear_active(logic [255:0] word);
    decoded_t d = decode(word);
    d.data[1] = 1'b0;
    return encode(d.data);
  endfunction

  // directed windows from tests/cases
  logic [7:0] directed_bytes[0:136 * 8 - 1];

  task automatic directed_frames();
    $readmemh("tests/cases/directed_frames.hex", directed_bytes);
    for (int r = 0; r < 8; r++) begin
      header_t h;
      parse_t p;
      int base = 136 * r;
      logic [7:0] flags;
      logic [7:0] model_flags;
      if ($isunknown(directed_bytes[base])) begin
        fail("tests/cases/directed_frames.hex could not be read");
        return;
      end
      for (int i = 0; i < 128; i++) h.window[8 * i +: 8] = directed_bytes[base + 8 + i];
      h.len = {directed_bytes[base], directed_bytes[base + 1]};
      h.wlan = directed_bytes[base + 2][3:0];
      h.sta = {directed_bytes[base + 3][3:0], directed_bytes[base + 4]};
      h.last_first = 1'b0;
      h.last_second = 1'b1;
      h.beat_gap = 0;
      flags = directed_bytes[base + 5];
      p = parse(h.window, h.len, h.wlan, h.sta, 1'b0);
      model_flags = {p.fragment, p.udp, p.tcp, p.ipv6, p.ipv4, p.vlan, p.malformed, p.unsupported};
      checks++;
      if (model_flags != flags || p.l3 != directed_bytes[base + 6] || p.l4 != directed_bytes[base + 7])
        fail($sformatf("reference model parses directed frame %0d as flags %b l3 %0d l4 %0d, typed %b %0d %0d",
                       r, model_flags, p.l3, p.l4, flags, directed_bytes[base + 6], directed_bytes[base + 7]));
      send(h);
    end
    wait_headers_done();
  endtask

  // register map checks that need no traffic
  task automatic register_map();
    logic [31:0] value;
    logic [11:0] unlisted[8] = '{12'h003, 12'h007, 12'h012, 12'h02F, 12'h051, 12'h3FF, 12'h700, 12'hFFF};
    check_register(A_PORT_STATUS, " (long after the last core reset)");
    check_register(A_ID);
    // Reads drive zero write data, so the values written are non-zero and each register is read
    // again after the others.
    write_register(A_SCRATCH, 32'($urandom) | 32'h1);
    check_register(A_SCRATCH);
    for (int k = 0; k < 6; k++) begin
      write_register(A_KEY0 + 12'(k), 32'($urandom) | 32'h1);
      check_register(A_KEY0 + 12'(k));
    end
    write_register(A_CMD_APP, 32'($urandom) | 32'h1);
    check_register(A_CMD_APP);
    check_register(A_SCRATCH, " (second read)");
    for (int k = 0; k < 6; k++) check_register(A_KEY0 + 12'(k), " (second read)");
    check_register(A_CMD_APP, " (second read)");
    check_register(A_KEY_CMD);
    check_register(A_STATUS);
    check_register(A_CONTROL);
    check_register(A_AGE_INTERVAL);
    write_register(A_AGE_INTERVAL, 32'($urandom_range(1000, 100000)));
    check_register(A_AGE_INTERVAL);
    write_register(A_AGE_INTERVAL, 32'd4096);
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'($urandom));
      check_register(unlisted[i], " (unlisted)");
    end

    // a low half is held until its high half is written
    begin
      int entry = $urandom_range(100, 255);
      logic [31:0] low = 32'($urandom);
      logic [31:0] high = 32'($urandom);
      check_register(A_APP_CLASS + 12'(2 * entry));
      write_register(A_APP_CLASS + 12'(2 * entry), low);
      check_register(A_APP_CLASS + 12'(2 * entry), " (low half before its high half)");
      write_register(A_APP_CLASS + 12'(2 * entry + 1), high);
      check_register(A_APP_CLASS + 12'(2 * entry), " (low half)");
      check_register(A_APP_CLASS + 12'(2 * entry + 1), " (high half)");
    end
    for (int k = 0; k < 8; k++) check_register(A_MARKING + 12'($urandom_range(0, 255)));
    for (int k = 0; k < 4; k++) check_register(A_APP_CLASS + 12'($urandom_range(0, 511)));
  endtask

  // protocols one bit away from TCP or UDP, with non-zero bytes where the ports would be
  task automatic near_protocols();
    int ready_percent = miss_ready_percent;
    miss_ready_percent = 100;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int base = 0; base < 2; base++)
        for (int v = 0; v < 2; v++) begin
          logic [7:0] proto = (base == 0 ? 8'd6 : 8'd17) ^ (8'd1 << bit_index);
          flow_t fl = kl_flows::make_flow(12'($urandom), 4'($urandom_range(0, 3)), v == 1, proto, '0, '0,
                                          kl_flows::random_address(v == 1), 8'd0);
          fl.f.sport = 16'($urandom_range(1, 65535));
          fl.f.dport = 16'($urandom_range(1, 65535));
          wait_queue_below(2);
          send(build(fl.f));
          cycles(2);
        end
    wait_headers_done();
    miss_ready_percent = ready_percent;
  endtask

  // parsing, lookups, marking and the register map
  task automatic test_parse();
    flow_t flows[$];
    power_up();
    program_marking(4, 64);
    register_map();
    for (int i = 0; i < 48; i++) begin
      flow_t fl = kl_flows::random_flow();
      fl.app = 8'($urandom_range(1, 63));
      flows.push_back(fl);
    end
    install_all(flows);
    credit_delay_max = 6;
    miss_ready_percent = 70;
    lookup_each(flows);
    mixed_traffic(flows, 500, 20, 25, 10);

    // updates and deletes while traffic runs
    for (int i = 0; i < 8; i++) begin
      flow_t fl = flows[i];
      fl.app = 8'($urandom_range(1, 63));
      flows[i] = fl;
      install(fl, $urandom_range(0, 20));
    end
    for (int i = 8; i < 14; i++) send_command(CMD_DELETE, flows[i].key, 8'($urandom), $urandom_range(0, 20));
    mixed_traffic(flows, 300, 10, 10, 10);
    quiesce_commands();
    lookup_each(flows);
    directed_frames();
    near_protocols();
    drain();
    register_map();
    check_counters("end of run");
  endtask

  // flow commands by both ports, full sets and a full insert queue
  task automatic test_registers();
    flow_t flows[$];
    flow_t full[$];
    int s = $urandom_range(0, 511);
    logic [31:0] value;
    logic hit;
    int way;
    power_up();
    program_marking(4, 32);
    check_register(A_KEY_STATUS);

    // fill one set through the insert port, then one more
    for (int i = 0; i < WAYS + 1; i++) begin
      flow_t fl = kl_flows::flow_in_set(s);
      fl.app = 8'($urandom_range(1, 31));
      full.push_back(fl);
      install(fl, $urandom_range(0, 3));
    end
    quiesce_commands();
    foreach (full[i]) begin
      lookup_once(full[i], hit, way);
      if (hit != (i < WAYS) || (hit && way != i))
        fail($sformatf("set %0d, flow %0d: hit %0d way %0d after filling the set", s, i, hit, way));
    end
    for (int w = 0; w < WAYS; w++) raw_check(s, w);

    // register commands: into the full set, update, delete, misses and bad commands
    flow_command_by_register(CMD_INSERT, full[WAYS].key, full[WAYS].app);
    check_register(A_KEY_STATUS, " (insert into a full set)");
    flow_command_by_register(CMD_INSERT, full[2].key, 8'd77);
    check_register(A_KEY_STATUS, " (update)");
    full[2].app = 8'd77;
    flow_command_by_register(CMD_DELETE, full[4].key, 8'd0);
    check_register(A_KEY_STATUS, " (delete)");
    flow_command_by_register(CMD_DELETE, full[4].key, 8'd0);
    check_register(A_KEY_STATUS, " (delete of a missing key)");
    flow_command_by_register(2'd2, full[0].key, 8'd1);
    check_register(A_KEY_STATUS, " (command 2)");
    flow_command_by_register(2'd3, full[0].key, 8'd1);
    check_register(A_KEY_STATUS, " (command 3)");
    flow_command_by_register(CMD_INSERT, full[WAYS].key, full[WAYS].app);
    check_register(A_KEY_STATUS, " (insert into the freed way)");
    foreach (full[i]) lookup_once(full[i], hit, way);
    for (int w = 0; w < WAYS; w++) raw_check(s, w);

    // the same through the insert port
    send_command(2'd2, full[1].key, 8'd3);
    send_command(2'd3, full[1].key, 8'd3);
    send_command(CMD_DELETE, full[1].key, 8'd0);
    send_command(CMD_DELETE, full[1].key, 8'd0);
    begin
      flow_t twice = kl_flows::random_flow();
      send_command(CMD_INSERT, twice.key, 8'd10);
      send_command(CMD_INSERT, twice.key, 8'd11);
      flows.push_back(twice);
    end
    quiesce_commands();
    foreach (full[i]) lookup_once(full[i], hit, way);
    foreach (flows[i]) lookup_once(flows[i], hit, way);
    for (int w = 0; w < WAYS; w++) raw_check(s, w);

    // a register command while the insert queue is busy
    // Every queued command is taken before the KEY_CMD request, so an engine that kept the order of
    // arrival would leave the queue empty by the acknowledge. The register command goes first, so
    // commands must still be queued then. No queued command shares its set, which keeps the
    // model's order of arrival exact.
    begin
      flow_t by_register = kl_flows::random_flow();
      flow_t queued[$];
      while (set_index(by_register.key) == s) by_register = kl_flows::random_flow();
      by_register.app = 8'($urandom_range(1, 31));
      command_registers(by_register.key, by_register.app);
      while (queued.size() < 24) begin
        flow_t fl = kl_flows::random_flow();
        fl.app = 8'($urandom_range(1, 31));
        if (set_index(fl.key) != set_index(by_register.key)) queued.push_back(fl);
      end
      foreach (queued[i]) install(queued[i]);
      wait_commands_sent();
      write_register(A_KEY_CMD, {30'($urandom), CMD_INSERT});
      read_register(A_STATUS, value);
      checks++;
      if (value[14:8] == 0) fail("KEY_CMD waited for the insert queue to drain");
      else note($sformatf("KEY_CMD done with %0d queued commands still waiting", value[14:8]));
      check_register(A_KEY_STATUS, " (register command ahead of queued commands)");
      quiesce_commands();
      flows.push_back(by_register);
      foreach (queued[i]) flows.push_back(queued[i]);
      lookup_once(by_register, hit, way);
      if (!hit) fail("flow inserted by KEY_CMD past a busy insert queue does not hit");
    end

    // more flows than the table can take per set, back to back, until ins_ready falls
    begin
      int low_before = ins_ready_low_cycles;
      int level_max = 0;
      for (int i = 0; i < 300; i++) begin
        flow_t fl = kl_flows::random_flow();
        fl.app = 8'($urandom_range(1, 31));
        if (i % 5 == 4) send_command(CMD_DELETE, fl.key, 8'd0);
        else begin
          install(fl);
          flows.push_back(fl);
        end
      end
      while (ins_queue.size() > 0) begin
        read_register(A_STATUS, value);
        if (value[14:8] > 64) fail($sformatf("STATUS reports an insert queue level of %0d", value[14:8]));
        if (value[14:8] > level_max) level_max = value[14:8];
      end
      if (ins_ready_low_cycles == low_before) fail("ins_ready never fell with flow commands offered in every cycle");
      note($sformatf("insert queue: ins_ready low for %0d cycles, highest STATUS level %0d",
                     ins_ready_low_cycles - low_before, level_max));
    end
    quiesce_commands();
    check_register(A_STATUS);
    credit_delay_max = 3;
    lookup_each(flows);
    mixed_traffic(flows, 300, 20, 5);
    drain();
    check_counters("end of run");
  endtask

  // register flow commands among insert-port commands
  // The insert engine takes a register command as soon as it is idle, so a KEY_CMD that arrives
  // while it works on a queued command waits as the pending command. The KEY_CMD is sent from 0
  // to 27 cycles after ten queued commands, which moves its arrival across the states of the
  // engine, and each one carries a new key. Commands still queued after the acknowledge show
  // that the engine was busy when the KEY_CMD came.
  task automatic test_pending_key();
    flow_t by_register[$];
    flow_t flows[$];
    power_up();
    for (int trial = 0; trial < 10; trial++) begin
      flow_t fl = kl_flows::random_flow(2);
      int queued = 10;
      logic [31:0] status;
      fl.app = 8'($urandom_range(1, 15));
      command_registers(fl.key, fl.app);
      for (int i = 0; i < queued; i++) begin
        flow_t other = kl_flows::random_flow(2);
        while (set_index(other.key) == set_index(fl.key)) other = kl_flows::random_flow(2);
        other.app = 8'($urandom_range(1, 15));
        install(other);
        flows.push_back(other);
      end
      cycles(3 * trial);
      write_register(A_KEY_CMD, {30'($urandom), CMD_INSERT});
      read_register(A_STATUS, status);
      checks++;
      if (status[14:8] == 0) fail($sformatf("register command %0d found the insert queue empty", trial));
      check_register(A_KEY_STATUS, $sformatf(" (register command %0d)", trial));
      by_register.push_back(fl);
      quiesce_commands();
    end

    foreach (by_register[i]) flows.push_back(by_register[i]);
    lookup_each(flows);
    cycles(2);
    foreach (by_register[i]) begin
      checks++;
      if (!last_hit.exists(by_register[i].key) || !last_hit[by_register[i].key])
        fail($sformatf("flow of register command %0d does not hit", i));
    end
    drain();
    check_counters("end of run");
  endtask

  // credits, beat timing, hdr_last and the miss queue
  task automatic test_backpressure();
    flow_t flows[$];
    int earlier;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 16; i++) begin
      flow_t fl = kl_flows::random_flow(2);
      fl.app = 8'($urandom_range(1, 15));
      flows.push_back(fl);
    end
    install_all(flows);

    // credits beyond the pool are ignored, and no window is taken without a credit
    extra_credits = 6;
    cycles(20);
    credit_hold = 1'b1;
    earlier = first_beats;
    for (int i = 0; i < 30; i++) send(kl_flows::packet(flows[$urandom_range(0, 15)]));
    cycles(300);
    if (first_beats - earlier != CREDIT_POOL)
      fail($sformatf("%0d windows taken with credits withheld, the pool is 16", first_beats - earlier));
    if (inflight.size() != 0) fail("results missing with credits withheld");
    for (int k = 0; k < 5; k++) begin
      int now_taken = first_beats;
      credit_hold = 1'b0;
      @(posedge clk);
      credit_hold = 1'b1;
      wait (credit_due.size() == 0 || 1);
      cycles(40);
      if (first_beats - now_taken > 1) fail($sformatf("%0d windows taken for one returned credit", first_beats - now_taken));
    end
    credit_hold = 1'b0;
    wait_headers_done();

    // full rate with prompt credits
    credit_delay_max = 0;
    fork
      mixed_traffic(flows, 400, 10, 5);
      begin
        cycles(60);
        check_rate(500, 248, "full rate");
      end
    join

    // gaps between beats and wrong hdr_last bits
    credit_delay_max = 12;
    for (int i = 0; i < 200; i++) begin
      header_t h = $urandom_range(0, 4) == 0 ? kl_flows::odd_packet(flows[$urandom_range(0, 15)], 14) : kl_flows::packet(flows[$urandom_range(0, 15)]);
      if ($urandom_range(0, 2) == 0) h.beat_gap = $urandom_range(1, 6);
      wait_queue_below(3);
      send(h);
      if ($urandom_range(0, 7) == 0) cycles($urandom_range(1, 10));
    end
    wait_headers_done();

    // a full miss queue drops and counts descriptors
    drain();
    miss_ready_hold = 1'b1;
    begin
      int delivered = misses_delivered;
      int drops = miss_drops_seen;
      logic [31:0] value;
      for (int i = 0; i < 12; i++) send(kl_flows::packet(kl_flows::random_flow(2)));
      wait_headers_done();
      cycles(30);
      miss_ready_hold = 1'b0;
      cycles(40);
      settle_misses();
      delivered = misses_delivered - delivered;
      drops = miss_drops_seen - drops;
      note($sformatf("miss queue held: %0d descriptors delivered, %0d dropped", delivered, drops));
      if (delivered < 4) fail($sformatf("only %0d descriptors kept while miss_ready was low, the queue holds 4", delivered));
      if (delivered + drops != 12) fail($sformatf("%0d delivered and %0d dropped of 12 misses", delivered, drops));
      read_register(A_MISS_DROPS, value);
      if (value != miss_drops_seen) fail($sformatf("MISS_DROPS %0d, %0d descriptors missing", value, miss_drops_seen));
    end
    miss_ready_percent = 50;
    mixed_traffic(flows, 200, 30, 10, 20);
    drain();
    check_counters("end of run");
  endtask

  // lookups in both slot phases
  // A window whose lookup reaches the flow table in slot B waits a cycle and reads its set from
  // the hold register, while the hash's own set output is no longer loaded. Every set here has
  // bit 4 clear, and windows go at full rate and after idle gaps, so both phases are met often.
  task automatic test_held_lookup();
    flow_t flows[$];
    int direct = 0;
    int held = 0;
    power_up();
    program_marking(1, 8);
    for (int i = 0; i < 16; i++) begin
      flow_t fl = kl_flows::flow_in_set($urandom_range(0, 511) & ~16, 1);
      fl.app = 8'($urandom_range(1, 7));
      flows.push_back(fl);
    end
    install_all(flows);

    lookup_log.delete();
    lookup_logging = 1'b1;
    for (int i = 0; i < 120; i++) begin
      header_t h;
      int gap = i % 4;
      if (i % 8 == 7) h = kl_flows::packet(kl_flows::flow_in_set($urandom_range(0, 511) & ~16, 1));
      else h = kl_flows::packet(flows[$urandom_range(0, flows.size() - 1)]);
      if (i % 16 == 15) h.beat_gap = $urandom_range(1, 3);
      if (gap == 0) begin
        wait_queue_below(3);
      end else begin
        wait_headers_done();
        cycles(gap);
      end
      send(h);
    end
    wait_headers_done();
    lookup_logging = 1'b0;

    // latency from the first beat tells the phase: 13 cycles direct, 14 held
    foreach (lookup_log[i]) begin
      if (lookup_log[i].second_beat != lookup_log[i].first_beat + 1) continue;
      if (lookup_log[i].at - lookup_log[i].first_beat == 13) direct++;
      if (lookup_log[i].at - lookup_log[i].first_beat == 14) held++;
    end
    checks++;
    note($sformatf("lookups to sets with bit 4 clear: %0d direct, %0d held a cycle", direct, held));
    if (direct < 20 || held < 20) fail($sformatf("only %0d direct and %0d held lookups, expected 20 of each", direct, held));
    drain();
    check_counters("end of run");
  endtask

  // single and double errors in table words
  task automatic test_ecc();
    flow_t a[$];
    int sets[5];
    logic hit;
    int way;
    logic [31:0] value;
    power_up();
    program_marking(2, 16);
    foreach (sets[i]) sets[i] = 40 * i + $urandom_range(0, 39);
    for (int i = 0; i < 10; i++) begin
      flow_t fl = kl_flows::flow_in_set(sets[i / 2], 2);
      fl.app = 8'($urandom_range(1, 15));
      a.push_back(fl);
    end

    // single error in a new entry, by register command
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'($urandom)});
    check_register(A_ECC_INJECT);
    flow_command_by_register(CMD_INSERT, a[0].key, a[0].app);
    check_register(A_KEY_STATUS);
    check_register(A_ECC_INJECT, " (after the write that used it)");
    install(a[1]);
    quiesce_commands();
    for (int k = 0; k < 3; k++) begin
      lookup_once(a[0], hit, way);
      lookup_once(a[1], hit, way);
    end
    raw_check(sets[0], 0);
    raw_check(sets[0], 1);

    // a delete that finds only a damaged entry, and a delete whose zero word is written with one flip
    write_register(A_ECC_INJECT, {7'h0, 1'b1, 8'd200, 7'h0, 1'b1, 8'd13});
    flow_command_by_register(CMD_INSERT, a[4].key, a[4].app);
    flow_command_by_register(CMD_DELETE, a[4].key, 8'd0);
    check_register(A_KEY_STATUS, " (delete of an uncorrectable entry)");
    install(a[5]);
    quiesce_commands();
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'($urandom)});
    flow_command_by_register(CMD_DELETE, a[5].key, 8'd0);
    check_register(A_KEY_STATUS);
    lookup_once(a[5], hit, way);
    lookup_once(a[4], hit, way);
    for (int w = 0; w < 2; w++) raw_check(sets[2], w);

    // an update rewrites a corrected entry clean
    flow_command_by_register(CMD_INSERT, a[0].key, 8'd99);
    a[0].app = 8'd99;
    lookup_once(a[0], hit, way);
    raw_check(sets[0], 0);

    // single errors in the zero bits of an entry, which only an aging rewrite shows
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'd209});
    flow_command_by_register(CMD_INSERT, a[0].key, a[0].app);
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'($urandom_range(195, 246))});
    flow_command_by_register(CMD_INSERT, a[1].key, a[1].app);
    lookup_once(a[0], hit, way);
    lookup_once(a[1], hit, way);

    // single errors on the parity and check bits
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'd255});
    flow_command_by_register(CMD_INSERT, a[6].key, a[6].app);
    write_register(A_ECC_INJECT, {23'h0, 1'b1, 8'($urandom_range(247, 254))});
    flow_command_by_register(CMD_INSERT, a[7].key, a[7].app);
    lookup_once(a[6], hit, way);
    lookup_once(a[7], hit, way);
    raw_check(sets[3], 0);
    raw_check(sets[3], 1);

    // aging clears an uncorrectable entry and scrubs the entries it keeps
    install(a[9]);
    quiesce_commands();
    write_register(A_ECC_INJECT, {7'h0, 1'b1, 8'd100, 7'h0, 1'b1, 8'd3});
    flow_command_by_register(CMD_INSERT, a[8].key, a[8].app);
    check_register(A_KEY_STATUS, " (damaged insert next to a live entry)");
    lookup_once(a[9], hit, way);
    lookup_once(a[8], hit, way);
    raw_check(sets[4], 1);
    begin
      logic [255:0] word;
      int polls = 0;
      longint enabled;
      write_register(A_AGE_INTERVAL, 32'd64);
      write_register(A_CONTROL, 32'd1);
      enabled = reg_req_cycle;
      do begin
        raw_read(sets[4], 1, word);
        polls++;
      end while (word == model.table_[sets[4]][1] && polls < 200);
      write_register(A_CONTROL, 32'd0);
      checks++;
      if (word == model.table_[sets[4]][1]) fail($sformatf("aging never visited set %0d", sets[4]));
      else if (word != '0) fail($sformatf("aging changed an uncorrectable word to %h instead of clearing it", word));
      if (cycle - enabled < 64 * sets[4])
        fail($sformatf("aging reached set %0d %0d cycles after it was enabled, at an interval of 64", sets[4], cycle - enabled));

      // Aging started at set 0 and visits one set every 64 cycles, so every set up to sets[4] has been
      // visited exactly once. Only the entry in way 0 of sets[4] may still wait for its write.
      for (int s = 0; s <= sets[4]; s++) model.age_visit(s);
      model.active_unknown[sets[4]][0] = 1'b1;
      model.forget_aging();
    end
    for (int w = 0; w < 2; w++) begin
      raw_check(sets[0], w);
      raw_check(sets[3], w);
      raw_check(sets[4], w);
    end
    lookup_once(a[9], hit, way);
    lookup_once(a[8], hit, way);
    foreach (a[i]) if (i != 2 && i != 3) lookup_once(a[i], hit, way);

    // double error in a new entry written through the insert port: never matches and counts as invalid
    write_register(A_ECC_INJECT, {7'h0, 1'b1, 8'($urandom_range(128, 255)), 7'h0, 1'b1, 8'($urandom_range(0, 127))});
    install(a[2]);
    quiesce_commands();
    check_register(A_ECC_INJECT, " (after the write that used it)");
    lookup_once(a[2], hit, way);
    raw_check(sets[1], 0);
    install(a[3]);
    quiesce_commands();
    lookup_once(a[3], hit, way);
    lookup_once(a[2], hit, way);
    raw_check(sets[1], 0);

    drain();
    check_counters("end of run");
  endtask

  // aging: live flows stay, idle flows go, and hits racing a read-modify-write of their set
  task automatic test_aging_handover();
    flow_t live[$];
    flow_t idle[$];
    flow_t all[$];
    logic [31:0] value;
    int polls = 0;
    logic hit;
    int way;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 8; i++) begin
      flow_t fl = kl_flows::random_flow(2);
      live.push_back(fl);
      all.push_back(fl);
      model.must_stay[fl.key] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      flow_t fl = kl_flows::random_flow(2);
      idle.push_back(fl);
      all.push_back(fl);
    end
    install_all(all);
    lookup_each(all);

    write_register(A_AGE_INTERVAL, 32'd2);
    write_register(A_CONTROL, 32'd1);
    fork
      begin
        do begin
          foreach (live[i]) begin
            wait_queue_below(2);
            send(kl_flows::packet(live[i]));
            cycles($urandom_range(2, 8));
          end
        end while (polls >= 0);
      end
      begin
        do begin
          cycles(200);
          read_register(A_AGED_OUT, value);
          polls++;
        end while (value < idle.size() && polls < 400);
        if (value < idle.size()) fail($sformatf("aging removed %0d of %0d idle flows", value, idle.size()));
        cycles(3000);
        read_register(A_AGED_OUT, value);
        if (value != idle.size()) fail($sformatf("AGED_OUT %0d with %0d idle flows and live flows hit", value, idle.size()));
        polls = -1;
      end
    join
    write_register(A_CONTROL, 32'd0);
    wait_headers_done();
    cycles(100);
    foreach (idle[i]) begin
      int s = set_index(idle[i].key);
      for (int w = 0; w < WAYS; w++) begin
        decoded_t d = decode(model.table_[s][w]);
        if (d.data[194:10] == idle[i].key) begin
          model.table_[s][w] = '0;
          model.count(A_AGED_OUT);
        end
      end
    end
    foreach (model.table_[s, w]) if (model.table_[s][w] != '0) model.active_unknown[s][w] = 1'b1;
    model.forget_aging();
    model.must_stay.delete();
    foreach (all[i]) lookup_once(all[i], hit, way);

    race_insert_against_hit();
    drain();
    check_counters("end of run");
    insert_handover();
  endtask

  // sets full of idle entries, made by letting aging visit them once
  task automatic idle_sets(int first_set, int count, ref flow_t entries[$]);
    logic [255:0] word;
    int polls = 0;
    for (int k = 0; k < count; k++)
      for (int w = 0; w < WAYS; w++) begin
        flow_t fl = kl_flows::flow_in_set(first_set + k, 2);
        fl.app = 8'($urandom_range(1, 15));
        entries.push_back(fl);
        install(fl);
      end
    quiesce_commands();
    write_register(A_AGE_INTERVAL, 32'd64);
    write_register(A_CONTROL, 32'd1);
    do begin
      raw_read(first_set + count - 1, WAYS - 1, word);
      polls++;
    end while (word[1] && polls < 100);
    write_register(A_CONTROL, 32'd0);
    if (word[1]) fail("aging never visited the prepared sets");
    foreach (model.table_[s, w]) begin
      if (s >= first_set && s < first_set + count && w < WAYS) begin
        model.table_[s][w] = clear_active(model.table_[s][w]);
        model.active_unknown[s][w] = 1'b0;
      end else if (model.table_[s][w] != '0) model.active_unknown[s][w] = 1'b1;
    end
    model.forget_aging();
    for (int k = 0; k < count; k++) for (int w = 0; w < WAYS; w++) raw_check(first_set + k, w);
  endtask

  // an insert into a set of idle entries while the entry in way 0 is hit
  task automatic race_insert_against_hit();
    flow_t entries[$];
    int offsets[12] = '{16, 12, 10, 9, 8, 6, 4, 2, 0, -2, -6, -60};
    int first_set = 448;
    idle_sets(first_set, 12, entries);
    foreach (offsets[k]) begin
      int s = first_set + k;
      flow_t victim = entries[WAYS * k];
      flow_t newcomer = kl_flows::flow_in_set(s, 2);
      longint t_lookup;
      longint t_insert;
      int delta;
      logic [255:0] way0;
      logic [255:0] way1;
      logic evicted;
      int taken_before = commands_taken;
      int first_before = first_beats;
      // line the two handshakes up by cycle
      if (offsets[k] >= 0) begin
        send(kl_flows::packet(victim, 0));
        while (first_beats == first_before) @(posedge clk);
        t_lookup = inflight[$].t_first;
        cycles(offsets[k] - 1 > 0 ? offsets[k] - 1 : 0);
        install(newcomer);
        while (commands_taken == taken_before) @(posedge clk);
        t_insert = cycle;
      end else begin
        install(newcomer);
        while (commands_taken == taken_before) @(posedge clk);
        t_insert = cycle;
        cycles(-offsets[k] - 2 > 0 ? -offsets[k] - 2 : 0);
        send(kl_flows::packet(victim, 0));
        while (first_beats == first_before) @(posedge clk);
        t_lookup = inflight[$].t_first;
      end
      wait_headers_done();
      quiesce_commands();
      delta = int'(t_insert - t_lookup);
      raw_read(s, 0, way0);
      raw_read(s, 1, way1);
      evicted = decode(way0).data[194:10] == newcomer.key;
      note($sformatf("hit against insert: insert %0d cycles after the lookup, entry %s", delta, evicted ? "evicted" : "kept"));
      checks++;
      if (delta >= 7 && evicted) fail($sformatf("a hit taken %0d cycles before an insert into its set was evicted by it", delta));
      if (delta <= -40 && !evicted) fail("an insert did not take the lowest idle way");
      if (!evicted && decode(way1).data[194:10] != newcomer.key) fail("insert next to a kept entry did not take the next idle way");
      if (!evicted && !decode(way0).data[1]) fail("an entry kept for its hit was left with the activity bit clear");
      if (evicted && last_hit.exists(victim.key) && !last_hit[victim.key] && delta >= 7)
        fail("lookup missed an entry that was still valid");
      // the table now holds what the slice chose
      model.table_[s][0] = way0;
      model.table_[s][1] = way1;
      model.active_unknown[s][0] = !evicted;
      model.active_unknown[s][1] = 1'b0;
    end
  endtask

  // Hits on idle entries in ways 1 to 5 while flow commands to other sets keep the insert engine
  // busy. Their write-backs then wait for slot B, and each must still land in its own way.
  task automatic waiting_writebacks(ref flow_t entries[$], input int first_set, input int skip);
    flow_t others[$];
    int sets_used = entries.size() / WAYS;
    logic hit;
    int way;
    while (others.size() < 80) begin
      flow_t fl = kl_flows::random_flow(2);
      int s = set_index(fl.key);
      if (s < first_set || s >= first_set + sets_used) others.push_back(fl);
    end
    fork
      foreach (others[i]) install(others[i]);
      for (int k = skip; k < sets_used; k++)
        for (int w = 1; w < WAYS; w++) begin
          wait_queue_below(2);
          send(kl_flows::packet(entries[WAYS * k + w], 0));
          cycles($urandom_range(0, 5));
        end
    join
    wait_headers_done();
    quiesce_commands();
    for (int k = skip; k < sets_used; k++)
      for (int w = 0; w < WAYS; w++) lookup_once(entries[WAYS * k + w], hit, way);
  endtask

  // a delete by key racing an insert into a full set
  task automatic test_key_race();
    flow_t entries[$];
    flow_t flows[$];
    int first_set = 300;
    logic hit;
    int way;
    logic [31:0] value;
    power_up();
    program_marking(2, 16);
    idle_sets(first_set, 12, entries);
    waiting_writebacks(entries, first_set, 6);
    for (int k = 0; k < 6; k++) begin
      int s = first_set + k;
      flow_t target = entries[WAYS * k + 2];
      flow_t newcomer = kl_flows::flow_in_set(s, 2);
      logic [255:0] word;
      longint unsigned counted[COUNTERS];
      // ways 0 and 1 become active again through hits, so way 2 is the lowest idle way
      lookup_once(entries[WAYS * k], hit, way);
      lookup_once(entries[WAYS * k + 1], hit, way);
      cycles(50);
      model.table_[s][0] = entries[WAYS * k].key == decode(model.table_[s][0]).data[194:10] ?
                           entry_word(entries[WAYS * k].key, entries[WAYS * k].app, 1'b1) : model.table_[s][0];
      model.table_[s][1] = entry_word(entries[WAYS * k + 1].key, entries[WAYS * k + 1].app, 1'b1);
      model.active_unknown[s][0] = 1'b0;
      model.active_unknown[s][1] = 1'b0;
      raw_check(s, 0);
      raw_check(s, 1);

      // register delete of the idle entry and a port insert of a new key, in either order
      for (int r = 0; r < 6; r++) begin
        logic [31:0] v = r == 5 ? {7'h0, target.key[184:160]} : target.key[32 * r +: 32];
        write_register(A_KEY0 + 12'(r), v);
      end
      counted = model.counter;
      fork
        begin
          cycles($urandom_range(0, 30));
          send_command(CMD_INSERT, newcomer.key, 8'd5);
        end
        write_register(A_KEY_CMD, {30'h0, CMD_DELETE});
      join
      quiesce_commands();
      read_register(A_KEY_STATUS, value);
      raw_read(s, 2, word);
      checks++;
      note($sformatf("delete against insert: KEY_STATUS %0d", value[2:0]));
      if (decode(word).data[194:10] != newcomer.key || !decode(word).data[0])
        fail($sformatf("set %0d way 2 does not hold the inserted key after a delete by key of the old one", s));
      if (value[2:0] != ST_DELETED && value[2:0] != ST_NOT_FOUND)
        fail($sformatf("KEY_STATUS %0d for a delete", value[2:0]));
      // bring the model to the order the slice chose
      begin
        model.pending.delete();
        model.counter = counted;
        if (value[2:0] == ST_DELETED) begin
          model.table_[s][2] = '0;
          model.count(A_DELETES);
        end else begin
          model.count(A_DELETE_MISSES);
        end
        model.table_[s][2] = entry_word(newcomer.key, 8'd5, 1'b1);
        model.active_unknown[s][2] = 1'b0;
        model.count(A_INSERTS);
        reg_status_expected = value[2:0];
        reg_way_expected = 2;
      end
      lookup_once(target, hit, way);
      lookup_once(newcomer, hit, way);
      flows.push_back(newcomer);
    end

    // two inserts of one key, and lookups while their key is being inserted
    for (int k = 0; k < 6; k++) begin
      flow_t fl = kl_flows::random_flow(2);
      fl.app = 8'd9;
      fork
        begin
          install(fl);
          fl.app = 8'd10;
          install(fl);
        end
        for (int n = 0; n < 12; n++) begin
          wait_queue_below(2);
          send(kl_flows::packet(fl));
        end
      join
      flows.push_back(fl);
    end
    quiesce_commands();

    // marking changes while traffic runs
    fork
      mixed_traffic(flows, 400, 10, 5);
      for (int k = 0; k < 10; k++) begin
        int entry = $urandom_range(0, 15);
        write_register(A_MARKING + 12'($urandom_range(0, 31)), 32'($urandom));
        write_register(A_APP_CLASS + 12'(2 * entry), 32'($urandom));
        write_register(A_APP_CLASS + 12'(2 * entry + 1), 32'($urandom));
      end
    join
    drain();
    foreach (flows[i]) lookup_once(flows[i], hit, way);
    drain();
    check_counters("end of run");
    writeback_pair();
  endtask

  // core reset alone, in traffic and in register accesses
  task automatic test_reset_core();
    flow_t flows[$];
    logic hit;
    int way;
    logic [31:0] value;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 12; i++) flows.push_back(kl_flows::random_flow(2));
    install_all(flows);
    credit_delay_max = 4;

    for (int trial = 0; trial < 3; trial++) begin
      longint fall;
      int earlier;
      // reset in mid-traffic, with headers and flow commands offered throughout
      fork
        mixed_traffic(flows, 150, 20, 5);
        for (int i = 0; i < 20; i++) install(kl_flows::random_flow(2), $urandom_range(0, 8));
        begin
          cycles($urandom_range(60, 200));
          core_reset($urandom_range(4, 12), 0.05 + 0.8 * $urandom_range(0, 100) / 100.0);
          // port registers answer while the core is in reset or sweeping
          write_register(A_SCRATCH, 32'($urandom));
          check_register(A_SCRATCH, " (during the sweep)");
        end
      join
      wait_core_up();
      // the first window offered is taken in the first cycle after the sweep
      earlier = first_beats;
      if (hdr_queue.size() == 0) send(kl_flows::packet(flows[0]));
      @(posedge clk);
      @(posedge clk);
      if (first_beats == earlier) fail("no window taken in the first cycle after the sweep");
      credit_delay_max = 0;
      fork
        mixed_traffic(flows, 300, 20, 5);
        begin
          cycles(40);
          check_rate(400, 198, "rate after a core reset");
        end
      join
      credit_delay_max = 4;
      drain();
      check_register(A_PORT_STATUS, " (after a core reset)");
      check_register(A_PORT_STATUS);
      quiesce_commands();
      check_counters($sformatf("after core reset %0d", trial));
      install_all(flows);
    end

    // a core reset in the middle of a register flow command
    for (int trial = 0; trial < 4; trial++) begin
      flow_t fl = kl_flows::random_flow(2);
      logic cleared;
      int delay = $urandom_range(0, 25) + 12 * trial;
      for (int r = 0; r < 6; r++) write_register(A_KEY0 + 12'(r), r == 5 ? {7'h0, fl.key[184:160]} : fl.key[32 * r +: 32]);
      write_register(A_CMD_APP, {24'h0, fl.app});
      fork
        begin
          write_register(A_KEY_CMD, {30'h0, CMD_INSERT});
          cleared = acked_before_core_reset();
        end
        begin
          cycles(delay);
          core_reset($urandom_range(4, 8), 0.3);
        end
      join
      wait_core_up();
      checks++;
      note($sformatf("core reset %0d cycles into a flow command; acknowledged %s", delay, cleared ? "before it" : "after the sweep"));
      if (cleared) begin
        model.pending.delete();
        reg_status_expected = ST_NONE;
      end
      quiesce_commands();
      check_register(A_KEY_STATUS, " (flow command across a core reset)");
      check_register(A_INSERTS, " (flow command across a core reset)");
      check_register(A_UPDATES, " (flow command across a core reset)");
      lookup_once(fl, hit, way);
    end

    // a core register access that arrives while the core is in reset
    begin
      logic [11:0] address = A_MARKING + 12'($urandom_range(0, 31));
      logic [31:0] data = 32'($urandom);
      fork
        core_reset(10, 0.6);
        begin
          cycles(3);
          write_register(address, data);
          if (reg_ack_time < core_ready_time) fail("a marking write sent during a core reset was acknowledged before the sweep ended");
        end
      join
      wait_core_up();
      check_register(address, " (written during a core reset)");
      check_register(A_HEADERS, " (read right after a core reset)");
    end
    install_all(flows);
    lookup_each(flows);
    drain();
    check_counters("end of run");
  endtask

  // register-port reset alone, with the core busy
  logic background_on = 1'b0;
  logic background_pause = 1'b0;

  task automatic background_traffic(ref flow_t flows[$]);
    while (background_on) begin
      header_t h;
      while (background_pause) @(posedge clk);
      h = $urandom_range(0, 9) == 0 ? kl_flows::packet(kl_flows::random_flow(2)) : kl_flows::packet(flows[$urandom_range(0, flows.size() - 1)]);
      wait_queue_below(3);
      send(h);
    end
  endtask

  task automatic reg_reset(int length_cycles);
    @(posedge reg_clk);
    #(0.3 + 3.0 * $urandom_range(0, 100) / 100.0);
    reg_rst_n = 1'b0;
    scratch_value = '0;
    foreach (key_regs[k]) key_regs[k] = '0;
    cmd_app_value = '0;
    port_status_known = 1'b0;
    repeat (length_cycles) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    flow_t flows[$];
    logic hit;
    int way;
    logic [31:0] value;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 12; i++) flows.push_back(kl_flows::random_flow(2));
    install_all(flows);
    credit_delay_max = 3;
    background_on = 1'b1;
    fork
      background_traffic(flows);
      begin
        for (int trial = 0; trial < 9; trial++) begin
          flow_t fl = kl_flows::random_flow(2);
          int kind = trial % 3;
          int delay = $urandom_range(0, 14);
          longint unsigned inserts = model.counter[A_INSERTS - A_HEADERS];
          longint unsigned updates = model.counter[A_UPDATES - A_HEADERS];
          logic [11:0] mark_address = A_MARKING + 12'h050 + 12'(trial);
          logic [31:0] mark_data = 32'($urandom);
          logic [31:0] mark_before = model.marking_now(mark_address[7:0]);
          int id;
          if (kind == 0) begin
            for (int r = 0; r < 6; r++) write_register(A_KEY0 + 12'(r), r == 5 ? {7'h0, fl.key[184:160]} : fl.key[32 * r +: 32]);
            write_register(A_CMD_APP, {24'h0, fl.app});
          end
          id = model.next_command_id;
          // the requester is reset with the port, so its request in flight is withdrawn
          reg_abort = 1'b0;
          fork
            case (kind)
              0: write_register(A_KEY_CMD, {30'h0, CMD_INSERT});
              1: write_register(A_SCRATCH, 32'($urandom));
              default: write_register(mark_address, mark_data);
            endcase
            begin
              repeat (delay) @(posedge reg_clk);
              reg_abort = 1'b1;
              fork
                reg_reset($urandom_range(4, 8));
                begin
                  // a new request raised during the reset is taken in the first cycle after it
                  wait (!reg_rst_n);
                  @(negedge reg_clk);
                  wait (!reg_req);
                  reg_abort = 1'b0;
                  write_register(A_KEY_CMD, {30'h0, CMD_INSERT});
                end
              join
            end
          join
          note($sformatf("register reset %0d reg_clk cycles into access kind %0d", delay, kind));
          quiesce_commands();
          checks++;
          // the key registers were 0 for the new command, so it inserts or updates key 0
          read_register(A_KEY_STATUS, value);
          if (value[2:0] != ST_INSERTED && value[2:0] != ST_UPDATED)
            fail($sformatf("KEY_STATUS %0d after the first flow command following a register reset", value[2:0]));
          if (kind == 0) begin
            logic [31:0] inserted;
            logic [31:0] updated;
            logic done_once;
            read_register(A_INSERTS, inserted);
            read_register(A_UPDATES, updated);
            // the withdrawn insert acts at most once
            done_once = inserted == model.counter[A_INSERTS - A_HEADERS] + 1;
            if (!done_once && inserted != model.counter[A_INSERTS - A_HEADERS])
              fail($sformatf("INSERTS %0d, expected %0d or one more", inserted, model.counter[A_INSERTS - A_HEADERS]));
            if (updated != model.counter[A_UPDATES - A_HEADERS])
              fail($sformatf("UPDATES %0d, expected %0d: a flow command acted twice", updated, model.counter[A_UPDATES - A_HEADERS]));
            if (done_once) begin
              void'(model.take_command(CMD_INSERT, fl.key, fl.app, cycle, 1'b1, 0));
              model.mark_all_done(cycle);
              cycles(2);
            end
            background_pause = 1'b1;
            wait_headers_done();
            lookup_once(fl, hit, way);
            background_pause = 1'b0;
          end else if (kind == 2) begin
            read_register(mark_address, value);
            if (value != mark_before && value != mark_data)
              fail($sformatf("marking entry %h read %h after a write cut by a register reset, expected %h or %h",
                             mark_address, value, mark_before, mark_data));
            model.write_marking(mark_address, value, cycle, cycle);
          end
          check_register(A_KEY_STATUS, " (after a register reset)");
          check_register(A_SCRATCH, " (after a register reset)");
          check_register(A_KEY0, " (after a register reset)");
          check_register(A_CMD_APP, " (after a register reset)");
          check_register(A_PORT_STATUS);
          check_register(A_PORT_STATUS);
        end
        background_on = 1'b0;
      end
    join
    reset_during_ack(A_SCRATCH);
    reset_during_ack(A_HEADERS);
    check_register(A_SCRATCH, " (after a register reset)");
    drain();
    quiesce_commands();
    lookup_each(flows);
    drain();
    check_counters("end of run");
  endtask

  // a register-port reset while reg_ack is high, in the middle of a reg_clk cycle
  task automatic reset_during_ack(logic [11:0] address);
    int waited = 0;
    @(posedge reg_clk);
    reg_req_drive <= 1'b1;
    reg_write_drive <= 1'b0;
    reg_addr_drive <= address;
    @(posedge reg_clk);
    while (!reg_ack && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    checks++;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for a read of %h", address));
      return;
    end
    #1.7;
    reg_rst_n = 1'b0;
    reg_req_drive <= 1'b0;
    scratch_value = '0;
    foreach (key_regs[k]) key_regs[k] = '0;
    cmd_app_value = '0;
    port_status_known = 1'b0;
    repeat (5) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  // register writes whose data change as soon as they are acknowledged
  // Within a round each write carries the complement of the write before it, and the requester
  // drives the complement of its own data on reg_wdata from the first reg_clk cycle after reg_ack
  // rises. Port-register writes stand between core writes, so the register side takes in other
  // data between two launches.
  task automatic test_access_copy();
    flow_t fl = kl_flows::random_flow(2);
    logic [31:0] value = 32'($urandom);
    power_up();
    reg_flip_after_ack = 1'b1;
    command_registers(fl.key, 8'($urandom_range(1, 15)));
    for (int round = 0; round < 6; round++) begin
      logic [11:0] mark = A_MARKING + 12'h080 + 12'(round);
      logic [11:0] pair = A_APP_CLASS + 12'h100 + 12'(2 * round);
      write_register(A_AGE_INTERVAL, value);
      write_register(A_SCRATCH, ~value);
      write_register(mark, value);
      write_register(pair, ~value);
      write_register(A_SCRATCH, value);
      write_register(pair + 12'd1, ~value);
      write_register(A_KEY_CMD, {value[31:2], round % 2 == 0 ? CMD_INSERT : CMD_DELETE});
      write_register(A_RAW_SEL, ~value);
      check_register(A_AGE_INTERVAL, $sformatf(" (round %0d)", round));
      check_register(A_SCRATCH, $sformatf(" (round %0d)", round));
      check_register(mark, $sformatf(" (round %0d)", round));
      check_register(pair, $sformatf(" (round %0d)", round));
      check_register(pair + 12'd1, $sformatf(" (round %0d)", round));
      check_register(A_KEY_STATUS, $sformatf(" (round %0d)", round));
      check_register(A_RAW_SEL, $sformatf(" (round %0d)", round));
      value = 32'($urandom);
    end
    quiesce_commands();
    check_counters("end of run");
  endtask

  // random mix of everything but resets
  task automatic test_random();
    flow_t flows[$];
    logic hit;
    int way;
    power_up();
    program_marking(4, 64);
    for (int i = 0; i < 64; i++) begin
      flow_t fl = kl_flows::random_flow();
      fl.app = 8'($urandom_range(1, 63));
      flows.push_back(fl);
    end
    // a few crowded sets
    for (int i = 0; i < 12; i++) begin
      flow_t fl = kl_flows::flow_in_set(set_index(flows[i % 3].key));
      fl.app = 8'($urandom_range(1, 63));
      flows.push_back(fl);
    end
    install_all(flows);
    for (int round = 0; round < 4; round++) begin
      credit_delay_max = $urandom_range(0, 20);
      miss_ready_percent = $urandom_range(40, 100);
      fork
        mixed_traffic(flows, 400, 15, 10, 10);
        for (int k = 0; k < 40; k++) begin
          int i = $urandom_range(0, flows.size() - 1);
          int pick = $urandom_range(0, 9);
          cycles($urandom_range(0, 20));
          if (pick < 4) begin
            flow_t fl = kl_flows::random_flow();
            fl.app = 8'($urandom_range(1, 63));
            flows.push_back(fl);
            install(fl);
          end else if (pick < 6) begin
            flows[i].app = 8'($urandom_range(1, 63));
            install(flows[i]);
          end else if (pick < 8) begin
            send_command(CMD_DELETE, flows[i].key, 8'd0);
          end else begin
            send_command(2'($urandom_range(2, 3)), flows[i].key, 8'd0);
          end
        end
        for (int k = 0; k < 6; k++) begin
          write_register(A_MARKING + 12'($urandom_range(0, 63)), 32'($urandom));
          check_register(A_SCRATCH);
        end
      join
      quiesce_commands();
      for (int k = 0; k < 3; k++) begin
        int i = $urandom_range(0, flows.size() - 1);
        flow_command_by_register($urandom_range(0, 3) == 0 ? CMD_DELETE : CMD_INSERT, flows[i].key, 8'($urandom_range(1, 63)));
        check_register(A_KEY_STATUS);
        raw_check(set_index(flows[i].key), $urandom_range(0, WAYS - 1));
      end
    end
    drain();
    quiesce_commands();
    foreach (flows[i]) begin
      wait_queue_below(4);
      send(kl_flows::packet(flows[i]));
    end
    drain();
    check_counters("end of run");
  endtask

  // Cases found by the protocol models. Each runs on a freshly reset core, so aging starts
  // again at set 0 and the table holds only the flows placed here.

  task automatic fresh_core();
    core_reset(6);
    wait_core_up();
    cycles(2);
    credit_delay_max = 0;
    miss_ready_percent = 100;
  endtask

  // aging at a short interval until way 0 of one set shows its visit
  task automatic aging_pass(int s, int bit_index);
    logic [31:0] value;
    int polls = 0;
    write_register(A_AGE_INTERVAL, 32'd8);
    write_register(A_CONTROL, 32'd1);
    do begin
      write_register(A_RAW_SEL, {23'h0, 9'(s)});
      read_register(A_RAW_DATA0, value);
      polls++;
    end while (value[bit_index] && polls < 300);
    write_register(A_CONTROL, 32'd0);
    if (value[bit_index]) fail($sformatf("aging never reached set %0d", s));
  endtask

  // The sentinel flow must be the only one in the highest set used. Aging visits the sets in
  // ascending order, so once the sentinel has been visited every set below it has been too.
  task automatic install_idle(ref flow_t flows[$], input flow_t sentinel);
    int top = set_index(sentinel.key);
    foreach (flows[i]) install(flows[i]);
    install(sentinel);
    quiesce_commands();
    aging_pass(top, 1);
    for (int s = 0; s <= top; s++) model.age_visit(s);
    model.forget_aging();
  endtask

  // The second visit invalidates the idle sentinel. The pass wraps round from where the first
  // one stopped, so every set used is visited once more.
  task automatic aging_visit_again(flow_t sentinel, ref int sets[$]);
    aging_pass(set_index(sentinel.key), 0);
    foreach (sets[i]) model.age_visit(sets[i]);
    model.age_visit(set_index(sentinel.key));
    model.forget_aging();
  endtask

  task automatic check_writeback_counts(string when);
    logic [31:0] written;
    logic [31:0] dropped;
    read_register(A_WRITEBACKS, written);
    read_register(A_WRITEBACK_DROPS, dropped);
    checks++;
    if (written != model.counter[A_WRITEBACKS - A_HEADERS] || dropped != 0)
      fail($sformatf("%s: WRITEBACKS %0d and WRITEBACK_DROPS %0d, expected %0d and 0", when, written, dropped,
                     model.counter[A_WRITEBACKS - A_HEADERS]));
  endtask

  // Flows A and B of one set, both idle, hit 2 and then 4 cycles apart with nothing else going on.
  // Both write-backs must be written, so the next aging visit only clears their activity bits.
  task automatic writeback_pair();
    int gaps[2] = '{2, 4};
    int first_set = 20;
    int sets[$];
    flow_t pairs[$];
    flow_t sentinel = kl_flows::flow_in_set(first_set + 2, 2);
    logic hit;
    int way;
    fresh_core();
    foreach (gaps[k]) begin
      sets.push_back(first_set + k);
      pairs.push_back(kl_flows::flow_in_set(first_set + k, 2));
      pairs.push_back(kl_flows::flow_in_set(first_set + k, 2));
    end
    install_idle(pairs, sentinel);

    foreach (gaps[k]) begin
      flow_t a = pairs[2 * k];
      flow_t b = pairs[2 * k + 1];
      longint first_a = -1;
      longint first_b = -1;
      lookup_log.delete();
      lookup_logging = 1'b1;
      @(negedge clk);
      send(kl_flows::packet(a, 0));
      repeat (gaps[k]) @(negedge clk);
      send(kl_flows::packet(b, 0));
      wait_headers_done();
      cycles(20);
      lookup_logging = 1'b0;
      foreach (lookup_log[i]) begin
        if (lookup_log[i].key == a.key) first_a = lookup_log[i].first_beat;
        if (lookup_log[i].key == b.key) first_b = lookup_log[i].first_beat;
      end
      checks++;
      if (first_b - first_a != gaps[k]) fail($sformatf("flow B taken %0d cycles after flow A, meant %0d", first_b - first_a, gaps[k]));
      model.writeback_written(sets[k], 0);
      model.writeback_written(sets[k], 1);
    end
    check_writeback_counts("two hits on one set");

    aging_visit_again(sentinel, sets);
    foreach (gaps[k]) begin
      logic [31:0] value;
      for (int w = 0; w < 2; w++) begin
        write_register(A_RAW_SEL, {19'h0, 4'(w), 9'(sets[k])});
        read_register(A_RAW_DATA0, value);
        checks++;
        if (!value[0])
          fail($sformatf("set %0d: flow in way %0d was aged out after hits on both flows %0d cycles apart, so its write-back was lost",
                         sets[k], w, gaps[k]));
        raw_check(sets[k], w);
      end
    end
    check_register(A_AGED_OUT, " (one idle sentinel, hit flows kept)");
    foreach (pairs[i]) begin
      lookup_once(pairs[i], hit, way);
      checks++;
      if (!hit) fail($sformatf("set %0d: flow in way %0d missed after the aging visit", sets[i / 2], i % 2));
    end
    drain();
    check_counters("write-back pair");
  endtask

  // one hit of an idle flow against a flow command on its set
  typedef struct {
    int set;
    logic insert;
    logic writes;
    int offset;
    int id;
    longint command;
    longint first_beat;
    longint read;
    longint lock_low;
    longint lock_high;
    int verdict;
  } handover_trial_t;

  localparam int BEFORE_READ = 0;
  localparam int IN_WINDOW = 1;
  localparam int AFTER_WRITE = 2;

  // The command is offered `offset` cycles after the owner's first beat. For an insert, windows
  // of the new key run back to back around the owner's. The last of them to miss read before the
  // insert's write in R+6 and the first to hit read after it, which brackets R.
  task automatic handover_trial(flow_t owner, flow_t other, logic insert, int offset, ref handover_trial_t t);
    int windows = insert ? 22 : 1;
    int owner_index = insert ? 5 : 0;
    int lead = 2 * owner_index + offset < 0 ? -(2 * owner_index + offset) : 0;
    int command_at = lead + 2 * owner_index + offset;
    int last = command_at > lead + 2 * windows ? command_at : lead + 2 * windows;
    int taken = commands_taken;
    longint last_miss = -1;
    longint first_hit = -1;
    t.set = set_index(owner.key);
    t.insert = insert;
    t.offset = offset;
    t.read = -1;
    lookup_log.delete();
    lookup_logging = 1'b1;

    // windows every second cycle and the command at its cycle
    @(negedge clk);
    for (int n = 0; n <= last; n++) begin
      if (n >= lead && (n - lead) % 2 == 0 && (n - lead) / 2 < windows)
        send(kl_flows::packet((n - lead) / 2 == owner_index ? owner : other, 0));
      if (n == command_at) send_command(insert ? CMD_INSERT : CMD_DELETE, other.key, other.app);
      @(negedge clk);
    end
    while (commands_taken == taken) @(negedge clk);
    t.id = command_id;
    t.command = command_cycle;
    wait_headers_done();
    quiesce_commands();
    lookup_logging = 1'b0;

    foreach (lookup_log[i]) begin
      longint read = lookup_log[i].at - 7;
      if (lookup_log[i].key == owner.key) begin
        t.first_beat = lookup_log[i].first_beat;
        t.read = read;
      end else if (lookup_log[i].hit) begin
        if (first_hit < 0) first_hit = read;
      end else begin
        if (first_hit >= 0) fail($sformatf("set %0d: a lookup of the new key missed after an earlier one hit", t.set));
        last_miss = read;
      end
    end
    checks++;
    if (t.read < 0) fail($sformatf("set %0d: no result for the owner's lookup", t.set));
    if (t.command - t.first_beat != offset)
      note($sformatf("hand-over trial meant for offset %0d ran at %0d", offset, t.command - t.first_beat));
    if (insert) begin
      if (last_miss < 0 || first_hit < 0) fail($sformatf("set %0d: the lookups of the new key did not bracket its write", t.set));
      t.lock_low = last_miss - 5;
      t.lock_high = first_hit - 7;
    end
  endtask

  // A hit is lost only when R < G < W. W is R+6 for a command that writes one way (an insert, or a
  // delete that finds its key) and R+4 for a delete that writes nothing, when the hit was not
  // handed over in time.
  function automatic int handover_verdict(handover_trial_t t);
    int span = t.writes ? 6 : 4;
    if (t.read < t.lock_low) return BEFORE_READ;
    if (t.read >= t.lock_high + span) return AFTER_WRITE;
    return IN_WINDOW;
  endfunction

  // Flow A alone and idle in its set, hit at offsets from -8 to +8 cycles around an insert of a new
  // key into the set, and then around a delete of an absent key. Then flow A idle in way 0 with a
  // second idle flow in way 1, hit around a delete of that flow. An aging visit follows. A hit that
  // reached the engine before its decision must come back from it as a write-back, into its own
  // way and with its own word, and the deleted flow's way must be written invalid.
  localparam int HANDOVER_GROUP = 17;

  task automatic insert_handover();
    int first_set = 16;
    int sets[$];
    flow_t owners[$];
    flow_t others[$];
    handover_trial_t trials[$];
    flow_t sentinel;
    longint delay_low = -NEVER;
    longint delay_high = NEVER;
    int in_window = 0;
    logic hit;
    int way;
    flow_t idle_flows[$];
    fresh_core();
    for (int k = 0; k < 3 * HANDOVER_GROUP; k++) begin
      sets.push_back(first_set + k);
      owners.push_back(kl_flows::flow_in_set(first_set + k, 2));
      others.push_back(kl_flows::flow_in_set(first_set + k, 2));
    end
    sentinel = kl_flows::flow_in_set(first_set + 3 * HANDOVER_GROUP, 2);
    // owners take way 0 of their sets, and the flows that the third group deletes way 1
    idle_flows = owners;
    for (int k = 2 * HANDOVER_GROUP; k < 3 * HANDOVER_GROUP; k++) idle_flows.push_back(others[k]);
    install_idle(idle_flows, sentinel);

    for (int k = 0; k < 3 * HANDOVER_GROUP; k++) begin
      handover_trial_t t;
      handover_trial(owners[k], others[k], k < HANDOVER_GROUP, k % HANDOVER_GROUP - 8, t);
      t.writes = k < HANDOVER_GROUP || k >= 2 * HANDOVER_GROUP;
      trials.push_back(t);
    end

    // The inserts show R, which follows the handshake by a delay of the idle engine. We take the
    // delays that fit every insert, as R is the first slot B cycle at least that long after the
    // handshake, and apply them to the deletes, whose R cannot be seen.
    foreach (trials[k]) begin
      if (!trials[k].insert) continue;
      if (trials[k].lock_low - 1 - trials[k].command > delay_low) delay_low = trials[k].lock_low - 1 - trials[k].command;
      if (trials[k].lock_high - trials[k].command < delay_high) delay_high = trials[k].lock_high - trials[k].command;
    end
    checks++;
    if (delay_low > delay_high) fail("the insert engine does not read a fixed number of cycles after the handshake");
    note($sformatf("insert engine read in the first slot B cycle %0d to %0d cycles after the handshake", delay_low, delay_high));
    foreach (trials[k]) begin
      handover_trial_t t = trials[k];
      if (!t.insert) begin
        t.lock_low = t.command + delay_low;
        t.lock_high = t.command + delay_high;
        if (((t.lock_low - t.read) & 1) == 0) t.lock_low++;
        if (((t.lock_high - t.read) & 1) == 0) t.lock_high++;
      end
      t.verdict = handover_verdict(t);
      if (t.verdict == BEFORE_READ && t.read + 5 >= t.lock_low) model.hand_over(t.id, t.set, 0);
      else if (t.verdict != IN_WINDOW) model.writeback_written(t.set, 0);
      if (t.verdict == IN_WINDOW) in_window++;
      trials[k] = t;
    end

    // hits inside the window may or may not have been written back yet
    begin
      logic [31:0] written;
      longint unsigned known = model.counter[A_WRITEBACKS - A_HEADERS];
      read_register(A_WRITEBACKS, written);
      checks++;
      if (written < known || written > known + in_window)
        fail($sformatf("hits around flow commands: WRITEBACKS %0d, expected %0d to %0d", written, known, known + in_window));
    end

    // the visit shows which hits inside the window were written back
    aging_pass(set_index(sentinel.key), 0);
    foreach (trials[k]) begin
      logic [31:0] value;
      handover_trial_t t = trials[k];
      string command = "insert";
      string outcome = "kept";
      write_register(A_RAW_SEL, {23'h0, 9'(t.set)});
      read_register(A_RAW_DATA0, value);
      if (!t.insert) command = t.writes ? "delete of the flow in way 1" : "delete";
      if (!value[0]) outcome = "aged out";
      if (t.verdict == IN_WINDOW) outcome = {outcome, " (inside the window)"};
      note($sformatf("%s offered %0d cycles after the owner's first beat, owner read in %0d, engine read in %0d to %0d: %s",
                     command, t.command - t.first_beat, t.read, t.lock_low, t.lock_high, outcome));
      checks++;
      if (t.verdict == IN_WINDOW && value[0]) model.writeback_written(t.set, 0);
      if (t.verdict != IN_WINDOW && !value[0])
        fail($sformatf("set %0d: the owner was aged out after the %s offered %0d cycles after its first beat, although it read the set outside R+1 to W-1",
                       t.set, command, t.command - t.first_beat));
    end
    foreach (sets[i]) model.age_visit(sets[i]);
    model.age_visit(set_index(sentinel.key));
    model.forget_aging();
    foreach (trials[k]) begin
      raw_check(trials[k].set, 0);
      if (k >= 2 * HANDOVER_GROUP) raw_check(trials[k].set, 1);
    end
    check_writeback_counts("hits around flow commands, after aging");
    check_register(A_AGED_OUT, " (hits around flow commands)");

    foreach (trials[k]) begin
      lookup_once(owners[k], hit, way);
      if (trials[k].writes) lookup_once(others[k], hit, way);
    end
    drain();
    check_counters("insert hand-over");
  endtask

  // rst_n falls here, but never within 20 ps of a rising edge of clk
  task automatic drop_core_reset();
    real phase = $realtime - clk_edge_time;
    if (phase < 0.02 || phase > period_ns - 0.02) #0.05;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int length_cycles);
    cycles(length_cycles);
    #0.37;
    sweep_checked = 1'b0;
    rst_n = 1'b1;
  endtask

  // A core register access against a core reset. For offset_ns >= 0, rst_n falls that long after
  // reg_req rises. For a negative offset, reg_req rises that long after rst_n falls.
  task automatic access_across_reset(int kind, real offset_ns, int length_cycles);
    flow_t fl = kl_flows::random_flow(2);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] inserted;
    logic [31:0] updated;
    logic [31:0] status;
    longint unsigned headers_before = model.counter[A_HEADERS - A_HEADERS];
    int rises;
    logic cleared;
    logic hit;
    int way;
    string what;

    case (kind)
      0: begin
        for (int r = 0; r < 6; r++) write_register(A_KEY0 + 12'(r), r == 5 ? {7'h0, fl.key[184:160]} : fl.key[32 * r +: 32]);
        write_register(A_CMD_APP, {24'h0, fl.app});
        address = A_KEY_CMD;
        data = {30'h0, CMD_INSERT};
        what = "flow command";
      end
      1: begin
        address = A_MARKING + 12'($urandom_range(0, 31));
        data = 32'($urandom_range(1, 32'h7FFF_FFFF));
        what = "marking write";
      end
      default: begin
        address = A_HEADERS;
        data = '0;
        what = "counter read";
      end
    endcase
    cycles(4);

    rises = reg_ack_rises;
    fork
      begin
        if (offset_ns < 0) begin
          wait (!rst_n);
          #(-offset_ns);
        end
        reg_access(kind != 2, address, data, value);
      end
      begin
        if (offset_ns >= 0) begin
          @(posedge reg_req);
          #(offset_ns);
        end
        drop_core_reset();
        release_core_reset(length_cycles);
      end
    join
    cleared = acked_before_core_reset();
    wait_core_up();
    cycles(4);

    checks++;
    if (reg_ack_rises - rises != 1)
      fail($sformatf("%s with a core reset %0.2f ns from its request: reg_ack rose %0d times", what, offset_ns, reg_ack_rises - rises));
    if (offset_ns < 0 && cleared) fail($sformatf("%s raised during a core reset was acknowledged before the sweep ended", what));
    note($sformatf("%s, rst_n %0.2f ns %s reg_req: acknowledged %0.1f ns after rst_n fell, %s", what,
                   offset_ns < 0 ? -offset_ns : offset_ns, offset_ns < 0 ? "before" : "after",
                   reg_ack_time - core_fall_time, cleared ? "done before the reset" : "done after the sweep"));

    case (kind)
      0: begin
        read_register(A_INSERTS, inserted);
        read_register(A_UPDATES, updated);
        read_register(A_KEY_STATUS, status);
        checks++;
        if (inserted != (cleared ? 0 : 1) || updated != 0)
          fail($sformatf("flow command across a core reset (%s): INSERTS %0d UPDATES %0d after the sweep", cleared ? "acknowledged before it" : "held", inserted, updated));
        if (status[2:0] != (cleared ? ST_NONE : ST_INSERTED))
          fail($sformatf("flow command across a core reset (%s): KEY_STATUS %0d", cleared ? "acknowledged before it" : "held", status[2:0]));
        if (!cleared) begin
          void'(model.take_command(CMD_INSERT, fl.key, fl.app, reg_ack_cycle - 1, 1'b1, 0));
          model.mark_all_done(cycle);
          reg_status_expected = ST_INSERTED;
          reg_way_expected = 0;
        end
        lookup_once(fl, hit, way);
        checks++;
        if (hit == cleared) fail($sformatf("flow command across a core reset: lookup %s", hit ? "hit a flow the reset should have cleared" : "missed the flow inserted after the sweep"));
      end
      1: begin
        read_register(address, value);
        checks++;
        if (value != (cleared ? 32'h0 : data))
          fail($sformatf("marking write across a core reset (%s): read %h", cleared ? "acknowledged before it" : "held", value));
        if (!cleared) model.write_marking(address, data, cycle, cycle);
      end
      default: begin
        checks++;
        if (value != (cleared ? 32'(headers_before) : 32'h0))
          fail($sformatf("HEADERS read across a core reset (%s) returned %0d, expected %0d", cleared ? "acknowledged before it" : "held",
                         value, cleared ? headers_before : 0));
      end
    endcase
    check_register(A_PORT_STATUS, " (after a core reset)");
    check_register(A_PORT_STATUS);
  endtask

  // core reset against each kind of core register access, swept over the access
  task automatic test_reset_core_access();
    flow_t flows[$];
    real negative[6] = '{-1.3, -4.7, -31.0, -180.0, -243.0, -250.3};
    power_up();
    for (int i = 0; i < 6; i++) flows.push_back(kl_flows::random_flow(2));
    for (int kind = 0; kind < 3; kind++) begin
      int steps = kind == 0 ? 18 : 14;
      for (int i = 0; i < steps; i++) begin
        // a few windows first, so that HEADERS differs across the reset
        foreach (flows[j]) if (j < 3) send(kl_flows::packet(flows[j]));
        wait_headers_done();
        drain();
        access_across_reset(kind, 0.53 + (kind == 0 ? 4.37 : 3.71) * i, $urandom_range(4, 8));
      end
    end
    foreach (negative[i]) begin
      access_across_reset(0, negative[i], 5);
      access_across_reset(1, negative[i], 5);
    end
    install_all(flows);
    lookup_each(flows);
    drain();
    check_counters("end of run");
  endtask

  // Flows installed before their first packet must outlive the first aging visit of their set,
  // even one right after the insert, and must not be evicted by an insert before that visit.
  task automatic test_flow_lifetime();
    flow_t a[$];
    flow_t b[$];
    flow_t sentinel;
    flow_t fresh_a;
    flow_t fresh_b;
    flow_t newcomer_a;
    flow_t newcomer_b;
    logic [255:0] word;
    logic [31:0] value;
    logic hit;
    int way;
    power_up();
    program_marking(2, 16);

    // two sets of idle entries
    for (int w = 0; w < WAYS; w++) begin
      a.push_back(kl_flows::flow_in_set(10, 2));
      b.push_back(kl_flows::flow_in_set(11, 2));
    end
    sentinel = kl_flows::flow_in_set(12, 2);
    begin
      flow_t both[$];
      foreach (a[i]) both.push_back(a[i]);
      foreach (b[i]) both.push_back(b[i]);
      install_idle(both, sentinel);
    end
    fresh_a = kl_flows::flow_in_set(10, 2);
    fresh_b = kl_flows::flow_in_set(11, 2);
    newcomer_a = kl_flows::flow_in_set(10, 2);
    newcomer_b = kl_flows::flow_in_set(11, 2);

    // set 10: the fresh flow takes the freed way 0, so the insert after it must take way 1
    send_command(CMD_DELETE, a[0].key, 8'd0);
    install(fresh_a);
    install(newcomer_a);
    quiesce_commands();
    raw_read(10, 0, word);
    checks++;
    if (decode(word).data[194:10] != fresh_a.key || !decode(word).data[0])
      fail("set 10 way 0: a flow installed before its first packet was evicted by the next insert into its set");
    raw_check(10, 0);
    raw_check(10, 1);

    // set 11: ways 0 to 4 active again and the fresh flow in way 5, so the set is full
    for (int w = 0; w < 5; w++) install(b[w]);
    send_command(CMD_DELETE, b[5].key, 8'd0);
    install(fresh_b);
    quiesce_commands();
    flow_command_by_register(CMD_INSERT, newcomer_b.key, newcomer_b.app);
    check_register(A_KEY_STATUS, " (insert into a set with a flow installed before its first packet)");
    raw_read(11, 5, word);
    checks++;
    if (decode(word).data[194:10] != fresh_b.key || !decode(word).data[0])
      fail("set 11 way 5: a flow installed before its first packet was evicted by the next insert into its full set");
    for (int w = 0; w < WAYS; w++) raw_check(11, w);
    check_register(A_INSERT_FAILS, " (full set with a fresh flow)");
    lookup_once(fresh_a, hit, way);
    lookup_once(fresh_b, hit, way);
    lookup_once(newcomer_a, hit, way);
    drain();
    check_counters("fresh flows against inserts");

    // lifetime: inserts placed from well before to just after the first visit of their set
    fresh_core();
    begin
      localparam int FLOWS = 32;
      localparam int BASE = 64;
      localparam int INTERVAL = 32;
      flow_t lifetime[$];
      longint taken[FLOWS];
      logic visited[FLOWS];
      longint enabled;
      int earliest_kept = FLOWS;
      int latest_visited = -1;
      for (int k = 0; k < FLOWS; k++) lifetime.push_back(kl_flows::flow_in_set(BASE + k, 2));
      write_register(A_AGE_INTERVAL, INTERVAL);
      write_register(A_CONTROL, 32'd1);
      enabled = reg_req_cycle;
      for (int k = 0; k < FLOWS; k++) begin
        int before_count = commands_taken;
        longint due = enabled + (BASE + k) * INTERVAL - 40 + 6 * k;
        while (cycle < due) @(posedge clk);
        install(lifetime[k]);
        while (commands_taken == before_count) @(posedge clk);
        taken[k] = command_cycle;
      end

      // after the first pass over these sets every flow is still there
      while (cycle < enabled + (BASE + FLOWS) * INTERVAL + 300) @(posedge clk);
      for (int k = 0; k < FLOWS; k++) begin
        write_register(A_RAW_SEL, {23'h0, 9'(BASE + k)});
        read_register(A_RAW_DATA0, value);
        checks++;
        if (!value[0] || value[31:10] != lifetime[k].key[21:0])
          fail($sformatf("set %0d: flow inserted %0d cycles after aging was enabled was gone after the first visit of its set",
                         BASE + k, taken[k] - enabled));
        visited[k] = !value[1];
        if (visited[k]) latest_visited = k;
        else if (earliest_kept == FLOWS) earliest_kept = k;
      end
      note($sformatf("first pass: flows 0 to %0d visited after their insert, %0d to %0d inserted after the visit of their set",
                     latest_visited, earliest_kept, FLOWS - 1));
      checks++;
      if (latest_visited < 0 || earliest_kept == FLOWS) fail("the inserts did not straddle the first aging visit of their sets");
      if (latest_visited >= earliest_kept) fail("inserts after an aging visit and before it are interleaved");

      // the second visit removes the flows whose first visit came after their insert
      while (cycle < enabled + (SETS + BASE + FLOWS) * INTERVAL + 300) @(posedge clk);
      for (int k = 0; k < FLOWS; k++) begin
        write_register(A_RAW_SEL, {23'h0, 9'(BASE + k)});
        read_register(A_RAW_DATA0, value);
        checks++;
        if (visited[k] && value[0])
          fail($sformatf("set %0d: idle flow still there after the second visit of its set", BASE + k));
        if (!visited[k] && (!value[0] || value[1]))
          fail($sformatf("set %0d: flow inserted just after a visit is %s after the next one", BASE + k, value[0] ? "still active" : "gone"));
      end
      write_register(A_CONTROL, 32'd0);
      cycles(200);
      for (int k = 0; k < FLOWS; k++) begin
        int s = BASE + k;
        if (visited[k]) begin
          model.table_[s][0] = '0;
          model.count(A_AGED_OUT);
        end else begin
          model.table_[s][0] = clear_active(model.table_[s][0]);
        end
        model.active_unknown[s][0] = 1'b0;
        raw_check(s, 0);
      end
      model.forget_aging();
      check_register(A_AGED_OUT, " (flows removed at their second visit)");
      foreach (lifetime[k]) lookup_once(lifetime[k], hit, way);
    end
    drain();
    check_counters("end of run");
  endtask

  // A core reset between the two beats of a window, with the sender going on: the held second
  // beat (hdr_last high) is taken after the sweep and dropped.
  task automatic test_orphan_beat();
    flow_t flows[$];
    int orphans_expected = 0;
    int earlier;
    logic hit;
    int way;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 10; i++) flows.push_back(kl_flows::random_flow(2));
    install_all(flows);
    credit_delay_max = 3;
    hdr_restart_on_reset = 1'b0;

    for (int trial = 0; trial < 12; trial++) begin
      header_t cut = kl_flows::packet(flows[trial % 10]);
      int orphans_before = orphans_taken;
      int taken_before = first_beats;
      int delay = trial % 4;
      int gap = trial < 6 ? 10 : 1 + trial % 3;
      cut.beat_gap = gap;
      mixed_traffic(flows, 4, 20, 0);
      send(cut);
      for (int i = 0; i < 6; i++) send(kl_flows::packet(flows[$urandom_range(0, 9)]));
      while (hdr_queue.size() > 0 && !(hdr_beat == 1 && hdr_queue[0].window == cut.window)) @(posedge clk);
      cycles(delay);
      #(0.05 + 0.85 * $urandom_range(0, 100) / 100.0);
      drop_core_reset();
      release_core_reset($urandom_range(4, 8));
      wait_core_up();
      wait_headers_done();
      checks++;
      if (gap == 10) begin
        orphans_expected++;
        if (orphans_taken != orphans_before + 1)
          fail($sformatf("the second beat of a window cut by a core reset %0d cycles after its first beat was not taken after the sweep", delay));
      end
      note($sformatf("core reset %0d cycles after a first beat with a gap of %0d: second beat %s", delay, gap,
                     orphans_taken != orphans_before ? "taken after the sweep and dropped" : "taken before the port cleared"));
      install_all(flows);
      lookup_each(flows);
    end
    hdr_restart_on_reset = 1'b1;
    note($sformatf("%0d orphan beats taken", orphans_taken));

    // no credit was reserved for an orphan, so exactly the pool is taken with credits held back
    drain();
    cycles(40);
    checks++;
    if (credits != CREDIT_POOL) fail($sformatf("%0d credits back before the credit check, expected %0d", credits, CREDIT_POOL));
    credit_hold = 1'b1;
    earlier = first_beats;
    for (int i = 0; i < 20; i++) send(kl_flows::packet(flows[i % 10]));
    cycles(200);
    if (first_beats - earlier != CREDIT_POOL)
      fail($sformatf("%0d windows taken with credits withheld after orphan beats, the pool is 16", first_beats - earlier));
    credit_hold = 1'b0;
    drain();
    foreach (flows[i]) lookup_once(flows[i], hit, way);
    drain();
    check_counters("end of run");
  endtask

  // Each reset dropped at several points within a cycle of its clock, with every port busy
  task automatic test_reset_edges();
    flow_t flows[$];
    real core_phases[9] = '{0.03, 0.12, 0.25, 0.38, 0.5, 0.62, 0.75, 0.88, 0.97};
    real reg_phases[6] = '{0.03, 0.2, 0.45, 0.55, 0.8, 0.97};
    logic hit;
    int way;
    power_up();
    program_marking(2, 16);
    for (int i = 0; i < 12; i++) flows.push_back(kl_flows::random_flow(2));
    install_all(flows);
    credit_delay_max = 3;
    miss_ready_percent = 60;

    foreach (core_phases[p]) begin
      fork
        mixed_traffic(flows, 120, 25, 5);
        for (int i = 0; i < 16; i++) install(kl_flows::random_flow(2), $urandom_range(0, 6));
        begin
          cycles($urandom_range(60, 160));
          @(posedge clk);
          #(core_phases[p] * period_ns);
          drop_core_reset();
          release_core_reset($urandom_range(4, 9));
        end
        begin
          cycles($urandom_range(40, 120));
          check_register(A_SCRATCH, " (core reset in traffic)");
          check_register(A_CONTROL, " (core reset in traffic)");
        end
      join
      wait_core_up();
      note($sformatf("core reset at %0.2f of the cycle", core_phases[p]));
      drain();
      quiesce_commands();
      check_counters($sformatf("after the core reset at %0.2f of the cycle", core_phases[p]));
      install_all(flows);
    end

    background_on = 1'b1;
    fork
      background_traffic(flows);
      begin
        foreach (reg_phases[p]) begin
        reg_abort = 1'b0;
        fork
          write_register(A_SCRATCH, 32'($urandom));
          begin
            repeat ($urandom_range(0, 8)) @(posedge reg_clk);
            reg_abort = 1'b1;
            @(posedge reg_clk);
            #(reg_phases[p] * 4.0);
            reg_rst_n = 1'b0;
            scratch_value = '0;
            foreach (key_regs[k]) key_regs[k] = '0;
            cmd_app_value = '0;
            port_status_known = 1'b0;
            repeat ($urandom_range(4, 6)) @(posedge reg_clk);
            #(0.5 + 2.5 * reg_phases[p]);
            reg_rst_n = 1'b1;
          end
        join
        reg_abort = 1'b0;
        repeat (3) @(posedge reg_clk);
        note($sformatf("register-port reset at %0.2f of the reg_clk cycle", reg_phases[p]));
        check_register(A_SCRATCH, " (after a register-port reset)");
        check_register(A_CONTROL, " (after a register-port reset)");
        end
        background_on = 1'b0;
      end
    join
    drain();
    quiesce_commands();
    foreach (flows[i]) lookup_once(flows[i], hit, way);
    drain();
    check_counters("end of run");
  endtask

  // aging engine activity, from the probe signals
  longint aging_read_at[int];
  longint aging_write_at[int][int];
  logic aging_probe_on = 1'b0;
  int aging_last_set = -1;

  always @(posedge clk) begin
    if (aging_probe_on && rst_n) begin
      // a clear reads the set again under the lock, so only a read without the lock starts a visit
      if (aging_read_grant && !aging_lock) begin
        aging_read_at[int'(aging_set)] = cycle;
        aging_last_set = int'(aging_set);
      end
      if (aging_write_grant)
        for (int w = 0; w < WAYS; w++)
          if (aging_way[w]) aging_write_at[int'(aging_set)][w] = cycle;
    end
  end

  // A hit on way 5, idle, of a set whose other ways aging clears, at offsets from before the aging
  // read of the set to past its last write. One set per offset. A hit on way 5 is lost exactly when
  // its lookup reads the set one or three cycles before aging's write to way 5 is granted.

  function automatic string signed_offset(longint n);
    return n < 0 ? $sformatf("%0d", n) : $sformatf("+%0d", n);
  endfunction

  task automatic test_aging_hit_window();
    localparam int TRIALS = 38;
    localparam int BASE = 8;
    localparam int STRIDE = 3;
    flow_t entries[$];
    flow_t sentinel;
    longint read_at[TRIALS];
    longint lookup_at[TRIALS];
    logic hit_seen[TRIALS];
    int correction = 0;
    int lost = 0;
    logic [31:0] written_before;
    logic [31:0] value;
    logic hit;
    int way;
    if (!AGING_PROBE) begin
      fail("aging_hit_window needs the aging probe, which is compiled in only with KL_AGING_PROBE defined and tests/whitebox on the include path");
      return;
    end
    power_up();
    program_marking(2, 16);
    for (int k = 0; k < TRIALS; k++)
      for (int w = 0; w < WAYS; w++) entries.push_back(kl_flows::flow_in_set(BASE + STRIDE * k, 2));
    sentinel = kl_flows::flow_in_set(BASE + STRIDE * TRIALS, 2);
    install_idle(entries, sentinel);

    // ways 0 to 4 active again through hits, way 5 left idle
    for (int k = 0; k < TRIALS; k++)
      for (int w = 0; w < 5; w++) begin
        wait_queue_below(2);
        send(kl_flows::packet(entries[WAYS * k + w], 0));
        cycles(3);
      end
    wait_headers_done();
    cycles(20);
    for (int k = 0; k < TRIALS; k++) for (int w = 0; w < 5; w++) model.writeback_written(BASE + STRIDE * k, w);
    check_writeback_counts("ways 0 to 4 hit before the aging pass");
    read_register(A_WRITEBACKS, written_before);

    // aging runs fast up to the sets used, then at 64 cycles a set
    aging_read_at.delete();
    aging_write_at.delete();
    aging_probe_on = 1'b1;
    lookup_log.delete();
    lookup_logging = 1'b1;
    write_register(A_AGE_INTERVAL, 32'd8);
    write_register(A_CONTROL, 32'd1);
    for (int k = 0; k < TRIALS; k++)
      for (int w = 0; w < WAYS; w++) model.safe_until[BASE + STRIDE * k][w] = 0;
    while (!(aging_last_set >= 480)) @(posedge clk);
    write_register(A_AGE_INTERVAL, 32'd64);
    aging_read_at.delete();

    for (int k = 0; k < TRIALS; k++) begin
      int s = BASE + STRIDE * k;
      int offset = -13 + 2 * k;
      longint period;
      longint target;
      while (!(aging_read_at.exists(s - 1) && aging_read_at.exists(s - 2))) @(posedge clk);
      period = aging_read_at[s - 1] - aging_read_at[s - 2];
      target = aging_read_at[s - 1] + period + offset;
      // the first beat is taken two cycles after the window is queued and reads the table six or seven later
      while (cycle < target - 9 - correction) @(negedge clk);
      send(kl_flows::packet(entries[WAYS * k + 5], 0));
      while (!aging_read_at.exists(s)) @(posedge clk);
      read_at[k] = aging_read_at[s];
      wait_headers_done();
      lookup_at[k] = -1;
      foreach (lookup_log[i]) if (lookup_log[i].key == entries[WAYS * k + 5].key) begin
        lookup_at[k] = lookup_log[i].at - 7;
        hit_seen[k] = lookup_log[i].hit;
      end
      if (lookup_at[k] >= 0) correction += int'(lookup_at[k] - target);
      if (correction > 4 || correction < -4) correction = 0;
    end
    while (!aging_read_at.exists(BASE + STRIDE * TRIALS + 1)) @(posedge clk);
    write_register(A_CONTROL, 32'd0);
    aging_probe_on = 1'b0;
    lookup_logging = 1'b0;
    cycles(100);

    // each outcome against the window
    for (int k = 0; k < TRIALS; k++) begin
      int s = BASE + STRIDE * k;
      longint w5 = aging_write_at.exists(s) && aging_write_at[s].exists(5) ? aging_write_at[s][5] : -1;
      longint last_write = read_at[k];
      logic kept;
      string outcome;
      foreach (aging_write_at[s][w]) if (aging_write_at[s][w] > last_write) last_write = aging_write_at[s][w];
      write_register(A_RAW_SEL, {19'h0, 4'd5, 9'(s)});
      read_register(A_RAW_DATA0, value);
      kept = value[0];
      outcome = kept ? "kept" : "aged out";
      note($sformatf("set %0d: lookup read in R%s, way 5 written %s, last write in R%s, %s, %s", s, signed_offset(lookup_at[k] - read_at[k]),
                     w5 < 0 ? "never" : {"in R", signed_offset(w5 - read_at[k])}, signed_offset(last_write - read_at[k]),
                     hit_seen[k] ? "hit" : "miss", outcome));
      checks++;
      if (lookup_at[k] < 0) begin
        fail($sformatf("set %0d: no result for the lookup of way 5", s));
        continue;
      end
      if (((lookup_at[k] - read_at[k]) & 1) == 0)
        fail($sformatf("set %0d: lookup read and aging read in the same slot phase", s));
      // ways 0 to 4 are cleared, each reading the set again six cycles before its write
      foreach (aging_write_at[s][w])
        if (w < 5 && aging_write_at[s][w] != read_at[k] + 12 + 8 * w)
          fail($sformatf("set %0d: aging write to way %0d granted in R%s, expected R+%0d", s, w,
                         signed_offset(aging_write_at[s][w] - read_at[k]), 12 + 8 * w));
      if (w5 >= 0 && w5 != read_at[k] + (kept ? 52 : 46))
        fail($sformatf("set %0d: aging %s way 5 in R%s, expected R+%0d", s, kept ? "cleared" : "invalidated",
                       signed_offset(w5 - read_at[k]), kept ? 52 : 46));
      if (w5 < 0 && !kept) fail($sformatf("set %0d: way 5 gone though aging never wrote it", s));
      if (!kept && hit_seen[k] && w5 >= lookup_at[k] && w5 - lookup_at[k] != 1 && w5 - lookup_at[k] != 3)
        fail($sformatf("set %0d: hit read %0d cycles before aging's write to its way was lost, outside the window", s,
                       w5 - lookup_at[k]));
      if (kept && hit_seen[k] && lookup_at[k] > read_at[k] && w5 >= 0 && (w5 - lookup_at[k] == 1 || w5 - lookup_at[k] == 3))
        fail($sformatf("set %0d: hit read %0d cycles before aging's write to its way survived, inside the window", s,
                       w5 - lookup_at[k]));
      if (!kept && hit_seen[k] && w5 < lookup_at[k])
        fail($sformatf("set %0d: lookup hit an entry that aging had invalidated before its read", s));
      if (kept && !hit_seen[k]) fail($sformatf("set %0d: lookup missed an entry that stayed valid", s));
      if (!kept && hit_seen[k]) lost++;

      // the model takes what the slice did to way 5
      model.age_visit(s, 7'b0100000);
      if (!kept) begin
        if (model.table_[s][5] != '0) begin
          model.table_[s][5] = '0;
          model.count(A_AGED_OUT);
        end
      end else begin
        write_register(A_RAW_SEL, {19'h0, 4'd5, 9'(s)});
        for (int j = 0; j < 8; j++) begin
          read_register(A_RAW_DATA0 + 12'(j), value);
          model.table_[s][5][32 * j +: 32] = value;
        end
      end
      model.active_unknown[s][5] = 1'b0;
    end
    model.age_visit(set_index(sentinel.key));
    model.forget_aging();
    note($sformatf("%0d hits lost inside the window", lost));

    // write-backs: at most one for each hit on way 5, none dropped
    begin
      logic [31:0] written;
      logic [31:0] dropped;
      int hits = 0;
      foreach (hit_seen[k]) if (hit_seen[k]) hits++;
      read_register(A_WRITEBACKS, written);
      read_register(A_WRITEBACK_DROPS, dropped);
      checks++;
      if (written - written_before > hits || dropped != 0)
        fail($sformatf("%0d write-backs and %0d drops from %0d hits on way 5", written - written_before, dropped, hits));
      model.counter[A_WRITEBACKS - A_HEADERS] = written;
      model.writeback_possible = written;
    end
    for (int k = 0; k < TRIALS; k += 5) for (int w = 0; w < WAYS; w++) raw_check(BASE + STRIDE * k, w);
    check_register(A_AGED_OUT, " (hits against an aging visit)");
    for (int k = 0; k < TRIALS; k++) lookup_once(entries[WAYS * k + 5], hit, way);
    drain();
    check_counters("end of run");
  endtask

  `include "kluang_ifc_tb_workload.svh"

  task automatic run_test();
    case (test_name)
      "parse": test_parse();
      "ecc": test_ecc();
      "key_race": test_key_race();
      "random": test_random();
      "workload": test_workload();
      "reset_core_access": test_reset_core_access();
      "flow_lifetime": test_flow_lifetime();
      "orphan_beat": test_orphan_beat();
      "aging_hit_window": test_aging_hit_window();
      "held_lookup": test_held_lookup();
      "pending_key": test_pending_key();
      "access_copy": test_access_copy();

      // runs of two tests, each from its own power-up
      "registers": begin
        test_registers();
        test_pending_key();
      end
      "backpressure": begin
        test_backpressure();
        test_held_lookup();
      end
      "aging_handover": begin
        test_aging_handover();
        test_flow_lifetime();
      end
      "reset_core": begin
        test_reset_core();
        test_reset_core_access();
      end
      "reset_reg": begin
        test_reset_reg();
        test_access_copy();
      end
      "reset_edges": begin
        test_reset_edges();
        test_orphan_beat();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
