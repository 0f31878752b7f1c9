// Sustained workload: voice and video calls, background flows, a slow path and aging at full rate

  // media ports as signalled at call set-up: RTP on an even UDP port from 5004, RTCP on the next odd one
  localparam int SIP_PORT = 5060;
  localparam int RTP_FIRST_PORT = 5004;
  localparam logic [7:0] APP_VOICE = 8'd1;
  localparam logic [7:0] APP_VOICE_CONTROL = 8'd2;
  localparam logic [7:0] APP_SIGNALLING = 8'd3;
  localparam logic [7:0] APP_VIDEO = 8'd4;
  localparam logic [7:0] APP_WEB = 8'd5;
  localparam logic [7:0] APP_DNS = 8'd6;
  localparam int WORKLOAD_STATIONS = 48;
  localparam int WORKLOAD_CYCLES = 24000;

  typedef struct {
    flow_t media[$];
    longint media_start;
    longint finish;
  } call_t;

  int set_owner[SETS];
  logic [7:0] app_of[key_t];
  longint install_due[key_t];
  key_t slow_path_keys[$];
  logic workload_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n && workload_on && miss_valid && miss_ready) slow_path_keys.push_back(miss_data[184:0]);
  end

  // a new flow in a set that no other workload flow uses
  function automatic logic claim(ref flow_t fl, input int owner);
    for (int tries = 0; tries < 200; tries++) begin
      int s = set_index(fl.key);
      if (set_owner[s] < 0) begin
        set_owner[s] = owner;
        app_of[fl.key] = fl.app;
        return 1'b1;
      end
      fl = kl_flows::make_flow(fl.f.sta, fl.f.wlan, fl.f.ip_version == 6, fl.f.proto, fl.f.sport, 16'($urandom),
                     kl_flows::random_address(fl.f.ip_version == 6), fl.app);
    end
    return 1'b0;
  endfunction

  function automatic flow_t media_flow(logic [11:0] sta, logic [3:0] wlan, logic [127:0] remote, int port, logic [7:0] app);
    return kl_flows::make_flow(sta, wlan, remote[127:32] != 0, 8'd17, 16'(port), 16'(port), remote, app);
  endfunction

  task automatic workload_marking();
    // classes: 6 voice, 5 video, 3 signalling, 1 DNS, 0 best effort
    logic [3:0] classes[7] = '{4'd0, 4'd6, 4'd6, 4'd3, 4'd5, 4'd0, 4'd1};
    logic [5:0] dscp[16] = '{6'd0, 6'd18, 6'd0, 6'd24, 6'd0, 6'd34, 6'd46, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
    logic [2:0] up[16] = '{3'd0, 3'd2, 3'd0, 3'd4, 3'd0, 3'd5, 3'd6, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};
    for (int w = 0; w < 4; w++)
      foreach (up[c]) write_register(A_MARKING + 12'({w[3:0], c[3:0]}), {23'h0, up[c], dscp[c]});
    for (int a = 1; a < 7; a++) begin
      logic [63:0] row = {16{classes[a]}};
      // WLAN 3 carries guests, whose voice is best effort
      if (a == APP_VOICE || a == APP_VIDEO) row[15:12] = 4'd0;
      write_register(A_APP_CLASS + 12'(2 * a), row[31:0]);
      write_register(A_APP_CLASS + 12'(2 * a + 1), row[63:32]);
    end
  endtask

  task automatic test_workload();
    flow_t signalling[$];
    flow_t web[$];
    call_t calls[$];
    flow_t live[$];
    longint start;
    longint window_start;
    longint window_end;
    int window_headers;
    int rate;
    int next_port = RTP_FIRST_PORT;
    int new_flows = 0;
    int calls_started = 0;
    foreach (set_owner[s]) set_owner[s] = -1;

    power_up();
    workload_marking();

    // one signalling flow per station to the SIP proxy; half are known before traffic starts
    for (int i = 0; i < WORKLOAD_STATIONS; i++) begin
      flow_t fl = kl_flows::make_flow(12'(16 + i), 4'(i % 4), 1'b0, 8'd17, 16'(SIP_PORT), 16'(SIP_PORT),
                            {96'h0, 8'd10, 8'd0, 8'd0, 8'(5 + i % 2)}, APP_SIGNALLING);
      if (!claim(fl, 0)) continue;
      signalling.push_back(fl);
      if (i % 2 == 0) install(fl);
    end
    quiesce_commands();

    write_register(A_AGE_INTERVAL, 32'd16);
    write_register(A_CONTROL, 32'd1);
    credit_delay_max = 0;
    miss_ready_percent = 100;
    workload_on = 1'b1;
    start = cycle;
    window_start = start + 1000;
    window_end = start + WORKLOAD_CYCLES - 1000;

    fork
      // headers at full rate
      begin
        int media_turn = 0;
        while (cycle < start + WORKLOAD_CYCLES) begin
          int pick = $urandom_range(1, 100);
          header_t h;
          live.delete();
          foreach (calls[c]) if (cycle >= calls[c].media_start && cycle < calls[c].finish)
            foreach (calls[c].media[m]) live.push_back(calls[c].media[m]);
          if (pick <= 55 && live.size() > 0) begin
            media_turn = (media_turn + 1) % live.size();
            h = kl_flows::packet(live[media_turn]);
          end else if (pick <= 68) begin
            h = kl_flows::packet(signalling[$urandom_range(0, signalling.size() - 1)]);
          end else if (pick <= 96) begin
            flow_t fl;
            if (web.size() < 8 || ($urandom_range(1, 100) <= 4 && new_flows < 200)) begin
              logic dns = $urandom_range(0, 3) == 0;
              fl = kl_flows::make_flow(12'($urandom_range(16, 16 + WORKLOAD_STATIONS - 1)), 4'($urandom_range(0, 3)),
                             $urandom_range(0, 3) == 0, dns ? 8'd17 : 8'd6, 16'($urandom_range(32768, 60999)),
                             dns ? 16'd53 : ($urandom_range(0, 3) == 0 ? 16'd80 : 16'd443), 128'h0, dns ? APP_DNS : APP_WEB);
              fl = kl_flows::make_flow(fl.f.sta, fl.f.wlan, fl.f.ip_version == 6, fl.f.proto, fl.f.sport, fl.f.dport,
                             kl_flows::random_address(fl.f.ip_version == 6), fl.app);
              if (claim(fl, 2)) begin
                web.push_back(fl);
                new_flows++;
              end else fl = web[$urandom_range(0, web.size() - 1)];
            end else fl = web[$urandom_range(0, web.size() - 1)];
            h = kl_flows::packet(fl);
          end else begin
            int kinds[10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 14};
            h = kl_flows::odd_packet(signalling[$urandom_range(0, signalling.size() - 1)], kinds[$urandom_range(0, 9)]);
          end
          wait_queue_below(4);
          send(h);
        end
      end

      // call set-up installs the media flows ahead of their first packet, and tear-down removes them
      begin
        while (cycle < start + WORKLOAD_CYCLES - 2000) begin
          cycles($urandom_range(250, 450));
          foreach (calls[c]) begin
            if (cycle >= calls[c].finish && calls[c].finish > 0) begin
              logic remove = $urandom_range(0, 1);
              foreach (calls[c].media[m]) begin
                if (model.must_stay.exists(calls[c].media[m].key)) model.must_stay.delete(calls[c].media[m].key);
                if (remove) send_command(CMD_DELETE, calls[c].media[m].key, 8'd0);
              end
              calls[c].finish = 0;
              calls[c].media_start = 1 << 40;
            end
          end
          if (calls.size() < 60) begin
            call_t call;
            flow_t caller = signalling[$urandom_range(0, signalling.size() - 1)];
            logic [127:0] remote = kl_flows::random_address($urandom_range(0, 4) == 0);
            logic video = $urandom_range(0, 3) == 0;
            flow_t fl;
            call.media_start = cycle + $urandom_range(100, 600);
            call.finish = call.media_start + $urandom_range(3000, 9000);
            fl = media_flow(caller.f.sta, caller.f.wlan, remote, next_port, APP_VOICE);
            if (claim(fl, 1)) call.media.push_back(fl);
            fl = media_flow(caller.f.sta, caller.f.wlan, remote, next_port + 1, APP_VOICE_CONTROL);
            if (claim(fl, 1)) call.media.push_back(fl);
            if (video) begin
              fl = media_flow(caller.f.sta, caller.f.wlan, remote, next_port + 2, APP_VIDEO);
              if (claim(fl, 1)) call.media.push_back(fl);
            end
            next_port += 4;
            if (next_port > 65000) next_port = RTP_FIRST_PORT;
            foreach (call.media[m]) begin
              install(call.media[m]);
              model.must_stay[call.media[m].key] = 1'b1;
            end
            calls.push_back(call);
            calls_started++;
          end
        end
      end

      // the slow path classifies what missed and installs it a little later
      begin
        while (cycle < start + WORKLOAD_CYCLES + 200) begin
          @(posedge clk);
          while (slow_path_keys.size() > 0) begin
            key_t k = slow_path_keys.pop_front();
            if (app_of.exists(k) && !install_due.exists(k)) install_due[k] = cycle + $urandom_range(20, 150);
          end
          foreach (install_due[k]) begin
            if (install_due[k] <= cycle) begin
              send_command(CMD_INSERT, k, app_of[k]);
              install_due.delete(k);
              break;
            end
          end
        end
      end

      // measured window
      begin
        int earlier;
        while (cycle < window_start) @(posedge clk);
        earlier = first_beats;
        while (cycle < window_end) @(posedge clk);
        window_headers = first_beats - earlier;
      end
    join

    rate = (window_headers * 1000 + (window_end - window_start) / 2) / (window_end - window_start);
    $display("FIGURE headers_per_kcycle %0d", rate);
    note($sformatf("workload: %0d calls, %0d new background flows, %0d windows in the measured %0d cycles",
                   calls_started, new_flows, window_headers, window_end - window_start));
    if (rate < 500) fail($sformatf("workload rate %0d headers per 1000 cycles, the goal is 500", rate));
    workload_on = 1'b0;
    drain();
    write_register(A_CONTROL, 32'd0);
    quiesce_commands();
    check_counters("end of workload");
  endtask
