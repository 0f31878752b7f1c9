ECC_INJECT mend of release 1.2 on release 1.1's frozen RTL, with its testbench test. Applied with patch -p1 to a copy of the tree.

diff -ruN a/rtl/kl_insert_rx.sv b/rtl/kl_insert_rx.sv
--- a/rtl/kl_insert_rx.sv
+++ b/rtl/kl_insert_rx.sv
@@ -228,8 +228,8 @@
   end
 
   // The 256-way decode of the flip positions is registered, so that only an XOR stands between it
-  // and the write word at the decision. A register write takes several core cycles to cross, so
-  // the one-cycle lag never splits ECC_INJECT from the command that it belongs to.
+  // and the write word at the decision. The register port keeps an ECC_INJECT write of the cycle
+  // before a decision armed, since these flips do not hold it yet.
   always_ff @(posedge clk) begin
     inject_flip_q <= inject_flip;
   end
@@ -445,8 +445,8 @@
   end
 
   // ECC_INJECT is sampled in the cycle before the decision, for queued and register
-  // commands alike, and the register port clears its enables on the decision
-  // (ev_insert, ev_update, ev_delete). A command that writes nothing leaves it set.
+  // commands alike, and the register port clears the enables that were sampled on the
+  // decision (ev_insert, ev_update, ev_delete). A command that writes nothing leaves them set.
   always_ff @(posedge clk) begin
     if (state_q == PREP) begin
       set <= key_set;
diff -ruN a/rtl/kl_regport.sv b/rtl/kl_regport.sv
--- a/rtl/kl_regport.sv
+++ b/rtl/kl_regport.sv
@@ -152,6 +152,7 @@
   logic                  inject_a_en;
   logic [7:0]            inject_b;
   logic                  inject_b_en;
+  logic                  inject_written;
   logic [12:0]           raw_select;
   logic [ENTRY_W-1:0]    raw_word;
   logic [15:0]           count_low [COUNTERS];
@@ -473,10 +474,10 @@
   end
 
   // Core registers
-  // The insert engine takes the ECC_INJECT flips in the cycle in which it decides to
-  // write, for commands from either source, and that decision is what the three events
-  // mark. A write to ECC_INJECT in the same cycle came after the flips were taken, so
-  // it wins over the clear.
+  // The insert engine applies at a decision the flips that it registered in the cycle
+  // before, and the three events mark that decision. A write to ECC_INJECT in the same
+  // cycle or in the cycle before was not part of the applied flips, so the decision
+  // leaves that write armed for the next command that writes.
   assign command_wrote = ev_insert | ev_update | ev_delete;
 
   always_ff @(posedge clk) begin
@@ -487,11 +488,13 @@
       inject_a_en <= 1'b0;
       inject_b <= 8'd0;
       inject_b_en <= 1'b0;
+      inject_written <= 1'b0;
       key_status <= ST_NONE;
       key_way <= '0;
       raw_select <= 13'd0;
     end else begin
-      if (command_wrote) begin
+      inject_written <= (core_state == CORE_EXEC) & write_core & (addr_core == REG_ECC_INJECT);
+      if (command_wrote & ~inject_written) begin
         inject_a_en <= 1'b0;
         inject_b_en <= 1'b0;
       end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,6 +28,10 @@
 ``tests/whitebox/aging_probe.svh``   Probe of the aging engine for the
                                      white-box run, included by the top only
                                      with ``KL_AGING_PROBE`` defined
+``tests/whitebox/insert_probe.svh``  Probe of the insert engine's decisions
+                                     and of the core's ``ECC_INJECT`` write,
+                                     included by the top only with
+                                     ``KL_INSERT_PROBE`` defined
 ``tests/cases/directed_frames.hex``  Eight hand-assembled header windows with
                                      their expected parse flags and offsets
 ===================================  ==========================================
@@ -51,6 +55,19 @@
 was taken. Every drop seen this way, and every descriptor still missing
 once the misses have drained, must be counted in ``MISS_DROPS``.
 
+An ``ECC_INJECT`` write that meets flow commands not known to be done puts
+its flips into the word of whichever of them writes first after the write
+is performed, or of a later command, and the ports do not show which. The
+model then keeps every word written meanwhile clean and offers its flipped
+form as a second answer. The first lookup of the set settles it. A flipped
+answer fixes that word and clears the enables, and once every word written
+since the write has been seen clean, the flips are armed for the next
+command. ``ECC_INJECT`` reads are not checked while the word is open. Where
+the model cannot follow such a write (a second write, aging, two commands on
+one set, or a raw read of an open word), the run fails. The word that takes
+the flips clears bits 8 and 24, and bits 7:0 and 23:16 must read back as
+written.
+
 A register read fails on any unknown bit under its mask, and a counter read
 on any unknown bit at all. Comparing with the model alone let an unknown
 value through, since an unknown difference is never true. With
@@ -97,11 +114,11 @@
 exceeds 400,000 cycles (600,000 for the workload). ``+seed=N`` changes the
 random traffic of any run.
 
-Sign-off takes at most twelve runs, so six runs hold two tests each. Each
+Sign-off takes at most twelve runs, so seven runs hold two tests each. Each
 test starts from its own power-up, which also brings the bench's settings,
 queues, register copies and model back to where a run starts. Every test
-can still be run alone by its own name (``+test=pending_key``,
-``+test=held_lookup``, ``+test=flow_lifetime``,
+can still be run alone by its own name (``+test=inject_stream``,
+``+test=pending_key``, ``+test=held_lookup``, ``+test=flow_lifetime``,
 ``+test=reset_core_access``, ``+test=access_copy``,
 ``+test=orphan_beat``).
 
@@ -160,7 +177,18 @@
                            (``AGED_OUT`` exact) and must rewrite the entries it
                            keeps from corrected data, which raw reads,
                            ``ECC_CORRECTED`` and the result flags show. Errors
-                           in the zero bits 195 to 246 are seen this way only
+                           in the zero bits 195 to 246 are seen this way only.
+                           Then test ``inject_stream``: 24 trials, each with
+                           eight inserts of new keys into unused sets that
+                           stream through the insert engine, one decision
+                           every 12 cycles, and an ``ECC_INJECT`` write of
+                           bit 8 or bit 24 alone among them. The write is
+                           placed against the inserts by timing alone, at
+                           each cycle of the decision period twice (see
+                           Insert probe). A lookup of every key follows.
+                           Exactly one of the eight must show the corrected
+                           error, ``ECC_CORRECTED`` must count exactly one
+                           more, and bits 8 and 24 must then read 0
 ``+test=aging_handover``   Test ``aging_handover``: live flows survive aging
                            while idle flows are removed (``AGED_OUT`` exact),
                            and a hit on an idle entry at offsets from 18
@@ -249,6 +277,31 @@
 follow R+6+8w, and a hit is lost exactly when it reads the set in W−3 or
 W−1 of the write to way 5.
 
+Insert probe
+------------
+
+``make sim`` also compiles ``tests/whitebox/insert_probe.svh`` into every
+run of the sign-off list, with ``KL_INSERT_PROBE`` defined. Only the
+``inject_stream`` test reads it, to learn in which core cycle each
+``ECC_INJECT`` write was performed and when the engine decided each insert.
+The test judges the slice from the ports alone, so sign-off runs it without
+the probe. With the probe the test also prints the offsets met (the write
+cycle less the nearest decision) and which command took the flips, and it
+fails if an offset from −3 to +3 was not met. The slice gives:
+
+.. code-block:: text
+
+   ECC_INJECT offsets met (write cycle less the nearest decision: trials): -6:2 -5:2 -4:2 -3:2 -2:2 -1:2 +0:2 +1:2 +2:2 +3:2 +4:2 +5:2
+   ECC_INJECT flips taken by the command decided there at -6 -5 -4 -3 -2, by the next one at -1 +0 +1 +2 +3 +4 +5
+
+The trials place the write by timing. The request leaves 11 ``reg_clk``
+edges after a start edge, and the inserts start 1 to 12 cycles after that
+edge. The start edge falls 0.1 to 0.4 of the way into a ``clk`` cycle,
+because an edge past the middle reaches the core a cycle later. It falls on
+an even cycle in one trial and an odd one in the next, because decisions
+keep to one parity. Together these meet every cycle of the 12-cycle period
+twice, whatever the crossing takes.
+
 Protocol model cases
 --------------------
 
@@ -345,8 +398,8 @@
 runs then fail), so a run of our own in Verilator needs Liberty-based
 models, as sign-off makes them.
 
-The same list, then the white-box run, runs in the simulator with
-``make sim``, whose command is in ``tools/``.
+The same list, with the insert probe, then the white-box run, runs in the
+simulator with ``make sim``, whose command is in ``tools/``.
 ``+verbose`` prints every register write with its request and acknowledge
 cycles.
 
@@ -371,6 +424,28 @@
 The unchanged slice passes the same run with 4 descriptors delivered and 8
 dropped while ``miss_ready`` is held low.
 
+ECC_INJECT check on a faulty slice
+----------------------------------
+
+The ``inject_stream`` test was run once against two faulty register ports,
+built outside the repository. In the first, an insert decided in the cycle
+after the ``ECC_INJECT`` write clears the enables but writes its word with
+the flips of the cycle before. In ``+test=ecc``, trials 17 and 19, the two at offset
+−1, fail and nothing else does (trials 16 and 18 in a Verilator build):
+
+.. code-block:: text
+
+   ECC_INJECT trial 17: 0079014f requested in cycle 31360 and acknowledged in 31385 among 8 inserts, but 0 words carry its flips, expected exactly one
+   ECC_INJECT trial 17: ECC_CORRECTED went from 17 to 17, expected one more
+   register 011 (trial 17, after the lookups) read 0079004f, expected 0079014f (mask 01ff01ff)
+
+In the second, the enables are never cleared. In ``+test=inject_stream``
+the lookups of the three keys after the one that took the flips fail
+(``flags[187:176] 010000100101/000000100101``), and trial 0 then fails with
+``4 words carry its flips``, ``ECC_CORRECTED went from 0 to 4`` and
+``register 011 (trial 0, after the lookups) read 001f01ed, expected
+001f00ed``. The first part of ``+test=ecc`` already fails on this one.
+
 Surviving mutants
 -----------------
 
@@ -417,7 +492,7 @@
 |                  |                         | again only from a new launch,  |
 |                  |                         | if at all.                     |
 +------------------+-------------------------+--------------------------------+
-| 111 (control):   | ``pending_key`` in      | ``cmd_key`` is the core's key  |
+| 110 (control):   | ``pending_key`` in      | ``cmd_key`` is the core's key  |
 | ``pend_key_q``   | ``+test=registers``:    | copy (``key_core``), loaded    |
 | in               | ten ``KEY_CMD`` inserts | when the core starts an        |
 | ``kl_insert_rx`` | with new keys, each     | access, the cycle before       |
@@ -560,3 +635,10 @@
   corrected-error flag is never uncertain there.
 - ``AGED_OUT`` under free aging is checked against a range, exactly only
   in the ``ecc`` and ``aging_handover`` runs.
+- An ``ECC_INJECT`` write among commands in flight may put its flips into
+  the word of any of them not known to be done at the request. The ports
+  bound the write only by its request and acknowledge, so the model accepts
+  a word some commands earlier than the one decided around the write.
+- The ``inject_stream`` trials meet their offsets by timing, which rests on
+  the engine's 12-cycle decision period. Sign-off runs them without the
+  probe and so does not see whether the offsets were met.
diff -ruN a/tb/kl_ref_model.sv b/tb/kl_ref_model.sv
--- a/tb/kl_ref_model.sv
+++ b/tb/kl_ref_model.sv
@@ -368,8 +368,17 @@
     int uncorrectable_ways;
     int prefix;
     int aged_way;
+    logic inject_flipped;
+    logic inject_clean;
   } lookup_t;
 
+  // a word that may carry the flips of an ECC_INJECT write
+  typedef struct {
+    int s;
+    int w;
+    word_t flipped;
+  } inject_choice_t;
+
   // marking choice for one result
   typedef struct {
     logic [3:0] class_id;
@@ -403,6 +412,16 @@
     command_outcome_t finished[int];
     int next_command_id;
     logic [31:0] ecc_inject;
+    // An ECC_INJECT write that meets flow commands in flight puts its flips into the word of
+    // whichever of them writes first once the write is performed, and the ports do not show which.
+    // Each word written meanwhile stays clean in the table, with its flipped form as a choice
+    // that a lookup of its set settles.
+    logic [31:0] inject_open;
+    int inject_first;
+    inject_choice_t inject_choices[$];
+    longint retired_until;
+    // cases the model cannot follow, for the bench to fail
+    string unfollowed[$];
     int last_reg_status;
     int last_reg_way;
 
@@ -439,6 +458,9 @@
       pending.delete();
       finished.delete();
       ecc_inject = '0;
+      inject_open = '0;
+      inject_choices.delete();
+      retired_until = -1;
       last_reg_status = ST_NONE;
       last_reg_way = 0;
       foreach (counter[i]) counter[i] = 0;
@@ -489,6 +511,72 @@
       mark_done(pending.size() - 1, t);
     endfunction
 
+    function word_t with_flips(word_t word, logic [31:0] value);
+      if (value[8]) word[value[7:0]] ^= 1'b1;
+      if (value[24]) word[value[23:16]] ^= 1'b1;
+      return word;
+    endfunction
+
+    // ECC_INJECT written, with the cycle of its request
+    function void write_inject(logic [31:0] value, longint request);
+      int first = -1;
+      foreach (pending[i]) if (pending[i].done_by >= request && first < 0) first = pending[i].id;
+      if (first < 0 && inject_open == 0) begin
+        ecc_inject = value;
+        return;
+      end
+      if (inject_open != 0 || ecc_inject[8] || ecc_inject[24]) begin
+        unfollowed.push_back("ECC_INJECT written over flips whose word is not known yet");
+        return;
+      end
+      if (retired_until >= request) begin
+        unfollowed.push_back("a flow command settled while ECC_INJECT was written among others in flight");
+        return;
+      end
+      if (aging_on) begin
+        unfollowed.push_back("ECC_INJECT written during aging while flow commands are in flight");
+        return;
+      end
+      if (!value[8] && !value[24]) begin
+        ecc_inject = value;
+        return;
+      end
+      inject_open = value;
+      inject_first = first;
+      inject_choices.delete();
+    endfunction
+
+    function int inject_choice(int s);
+      foreach (inject_choices[i]) if (inject_choices[i].s == s) return i;
+      return -1;
+    endfunction
+
+    function logic inject_in_flight();
+      foreach (pending[i]) if (pending[i].id >= inject_first) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // a lookup saw the set with or without the flips
+    function void settle_inject(int s, logic flipped);
+      int i = inject_choice(s);
+      if (i < 0) return;
+      if (flipped) begin
+        table_[s][inject_choices[i].w] = inject_choices[i].flipped;
+        inject_choices.delete();
+        ecc_inject = inject_open;
+        ecc_inject[8] = 1'b0;
+        ecc_inject[24] = 1'b0;
+        inject_open = '0;
+        return;
+      end
+      inject_choices.delete(i);
+      // every word written since the write was seen clean, so the flips are still armed
+      if (inject_choices.size() == 0 && !inject_in_flight()) begin
+        ecc_inject = inject_open;
+        inject_open = '0;
+      end
+    endfunction
+
     // working copy of one set, for apply and probe
     word_t words[MAX_WAYS];
     logic [31:0] inject;
@@ -539,10 +627,11 @@
           r.wrote = 1'b1;
         end
       end
+      // the written word clears the enables, and the positions stay
       if (r.wrote) begin
-        if (inject[8]) words[r.way][inject[7:0]] ^= 1'b1;
-        if (inject[24]) words[r.way][inject[23:16]] ^= 1'b1;
-        inject = '0;
+        words[r.way] = with_flips(words[r.way], inject);
+        inject[8] = 1'b0;
+        inject[24] = 1'b0;
       end
 
       // handed ways that the command did not replace go back active, from corrected data
@@ -600,10 +689,15 @@
         command_t c = pending.pop_front();
         logic [8:0] s = set_index(c.key);
         command_outcome_t r;
+        logic open = inject_open != 0 && c.id >= inject_first;
+        retired_until = c.done_by;
         for (int w = 0; w < MAX_WAYS; w++) words[w] = table_[s][w];
-        inject = ecc_inject;
+        if (open && inject_choice(s) >= 0)
+          unfollowed.push_back($sformatf("a flow command on set %0d while an earlier one there may hold the flips", s));
+        inject = open ? '0 : ecc_inject;
         r = apply(c);
-        ecc_inject = inject;
+        if (open && r.wrote) inject_choices.push_back('{s: s, w: r.way, flipped: with_flips(words[r.way], inject_open)});
+        if (!open) ecc_inject = inject;
         for (int w = 0; w < MAX_WAYS; w++) table_[s][w] = words[w];
         if (r.wrote) begin
           active_unknown[s][r.way] = 1'b0;
@@ -684,10 +778,14 @@
         if (pending[i].taken <= r1) high = i + 1;
       end
       if (high < low) high = low;
+      if (inject_open != 0)
+        for (int i = 0; i < high; i++)
+          if (pending[i].id >= inject_first && set_index(pending[i].key) == s)
+            unfollowed.push_back($sformatf("a lookup of set %0d while a flow command on it may take the flips", s));
       for (int w = 0; w < MAX_WAYS; w++) scratch[8 * s + w] = table_[s][w];
       inject = ecc_inject;
       for (int k = 0; k <= high; k++) begin
-        if (k > 0 && (inject != 0 || set_index(pending[k - 1].key) == s)) begin
+        if (k > 0 && (inject[8] || inject[24] || set_index(pending[k - 1].key) == s)) begin
           int cs = set_index(pending[k - 1].key);
           if (!scratch.exists(8 * cs)) for (int w = 0; w < MAX_WAYS; w++) scratch[8 * cs + w] = table_[cs][w];
           for (int w = 0; w < MAX_WAYS; w++) words[w] = scratch[8 * cs + w];
@@ -696,9 +794,11 @@
         end
         if (k >= low) begin
           lookup_t l;
+          int choice = inject_open != 0 ? inject_choice(s) : -1;
           for (int w = 0; w < MAX_WAYS; w++) words[w] = scratch[8 * s + w];
           l = probe(key);
           l.prefix = k;
+          l.inject_clean = choice >= 0;
           out.push_back(l);
           // an entry past its safe time may already have been aged out
           if (l.hit && may_be_aged(s, l.way, r1) && !must_stay.exists(key) && table_[s][l.way] == words[l.way]) begin
@@ -709,6 +809,16 @@
             gone.aged_way = l.way;
             out.push_back(gone);
           end
+          if (choice >= 0) begin
+            lookup_t f;
+            words[inject_choices[choice].w] = inject_choices[choice].flipped;
+            f = probe(key);
+            f.prefix = k;
+            f.inject_flipped = 1'b1;
+            out.push_back(f);
+            if (f.corrected == l.corrected && f.uncorrectable == l.uncorrectable && f.hit == l.hit)
+              unfollowed.push_back($sformatf("a lookup of set %0d cannot tell whether its word took the flips", s));
+          end
         end
       end
     endfunction
@@ -716,6 +826,7 @@
     // what the observed answer tells about the table
     function void observe(key_t key, lookup_t l, longint r1);
       logic [8:0] s = set_index(key);
+      if (l.inject_flipped || l.inject_clean) settle_inject(s, l.inject_flipped);
       if (l.prefix > 0) mark_done(l.prefix - 1, r1);
       if (l.aged_way >= 0) begin
         table_[s][l.aged_way] = '0;
diff -ruN a/tb/kluang_ifc_tb.sv b/tb/kluang_ifc_tb.sv
--- a/tb/kluang_ifc_tb.sv
+++ b/tb/kluang_ifc_tb.sv
@@ -547,6 +547,7 @@
     longint first_beat;
     longint second_beat;
     longint at;
+    logic corrected;
   } lookup_seen_t;
   lookup_seen_t lookup_log[$];
   logic lookup_logging = 1'b0;
@@ -633,7 +634,8 @@
       last_hit[e.p.key] = chosen.hit;
       last_way[e.p.key] = chosen.way;
       last_result_cycle[e.p.key] = cycle;
-      if (lookup_logging) lookup_log.push_back('{key: e.p.key, hit: chosen.hit, first_beat: e.t_first, second_beat: e.t_second, at: cycle});
+      if (lookup_logging) lookup_log.push_back('{key: e.p.key, hit: chosen.hit, first_beat: e.t_first, second_beat: e.t_second, at: cycle,
+                                               corrected: got[186]});
       if (!chosen.hit) begin
         miss_expected.push_back('{value: model.expected_miss(e.p, model.miss_seq), first_beat: e.t_first});
         model.miss_seq++;
@@ -655,6 +657,7 @@
       match_misses();
       cutoff = inflight.size() > 0 ? inflight[0].t_first + 2 : cycle;
       model.retire(cutoff, cycle);
+      while (model.unfollowed.size() > 0) fail({"the model cannot follow ", model.unfollowed.pop_front()});
       if (cycle % 64 == 0) model.trim_versions(cutoff - 64);
     end
   end
@@ -903,7 +906,7 @@
       end
     end else if (address == A_ECC_INJECT) begin
       ecc_inject_value = data;
-      model.ecc_inject = data;
+      model.write_inject(data, reg_req_cycle);
     end else if (address == A_CONTROL) begin
       control_value = data;
       model.set_aging(data[0], age_interval_value[23:0], data[0] ? reg_req_cycle : reg_ack_cycle);
@@ -915,6 +918,8 @@
       int w = data[12:9];
       raw_sel_value = data;
       raw_word_known = w < WAYS;
+      if (model.inject_open != 0 && model.inject_choice(s) >= 0)
+        fail($sformatf("the model cannot follow a raw read of set %0d before a lookup shows whether it took the flips", s));
       raw_word = model.table_[s][w];
       raw_word_alternative = raw_word;
       if (model.active_unknown[s][w]) begin
@@ -952,8 +957,9 @@
       care = (reg_status_expected == ST_INSERTED || reg_status_expected == ST_UPDATED || reg_status_expected == ST_DELETED)
              ? 32'h0000_0707 : 32'h0000_0007;
     end else if (address == A_ECC_INJECT) begin
+      // flips that may or may not have been taken yet leave the value open
       want = model.ecc_inject;
-      care = model.ecc_inject == 0 ? 32'h0100_0100 : 32'h01FF_01FF;
+      care = model.inject_open != 0 ? 32'h0 : model.ecc_inject == 0 ? 32'h0100_0100 : 32'h01FF_01FF;
     end else if (address == A_CONTROL) begin
       want = control_value;
       care = 32'h1;
@@ -1283,6 +1289,22 @@
   assign aging_set = '0;
 `endif
 
+  // Insert engine and ECC_INJECT probe. The ports do not show in which cycle an ECC_INJECT write
+  // meets the engine's decisions, so the ecc run reads it here to report the offsets met, and
+  // fails only when an offset it must meet is missing. The driver in tests/whitebox is compiled
+  // in with KL_INSERT_PROBE alone, and without it the run judges the slice all the same.
+  logic insert_decision;
+  logic inject_performed;
+
+`ifdef KL_INSERT_PROBE
+  localparam logic INSERT_PROBE = 1'b1;
+  `include "insert_probe.svh"
+`else
+  localparam logic INSERT_PROBE = 1'b0;
+  assign insert_decision = 1'b0;
+  assign inject_performed = 1'b0;
+`endif
+
   `include "kluang_ifc_tb_tests.svh"
 
   // watchdog and verdict
diff -ruN a/tb/kluang_ifc_tb_tests.svh b/tb/kluang_ifc_tb_tests.svh
--- a/tb/kluang_ifc_tb_tests.svh
+++ b/tb/kluang_ifc_tb_tests.svh
@@ -622,6 +622,146 @@
     check_counters("end of run");
   endtask
 
+  // insert decisions and ECC_INJECT writes seen by the probe
+  logic inject_probe_on = 1'b0;
+  longint probe_decisions[$];
+  longint probe_inject_cycle = -1;
+
+  always @(posedge clk) begin
+    if (inject_probe_on && insert_decision) probe_decisions.push_back(cycle);
+    if (inject_probe_on && inject_performed) probe_inject_cycle = cycle;
+  end
+
+  // ECC_INJECT written while insert-port commands stream through the engine
+  // Each trial sends eight inserts of new keys into unused sets and writes ECC_INJECT among them.
+  // The request leaves a fixed number of reg_clk edges after a start edge, and the inserts 1 to
+  // 12 cycles after it. The start edge falls 0.1 to 0.4 into a clk cycle, since an edge past the
+  // middle reaches the core a cycle later, and on an even cycle in one trial and an odd one in
+  // the next. With a decision every 12 cycles, the 24 trials meet each cycle of the period twice.
+  task automatic test_inject_stream();
+    localparam int TRIALS = 24;
+    localparam int BURST = 8;
+    localparam int LEAD_EDGES = 11;
+    logic used[SETS];
+    logic [31:0] corrected_before;
+    int offsets_met[int];
+    int taken_there[int];
+    int taken_next[int];
+    int taken_none[int];
+    power_up();
+    foreach (used[s]) used[s] = 1'b0;
+    inject_probe_on = 1'b1;
+    read_register(A_ECC_CORRECTED, corrected_before);
+
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      flow_t burst[$];
+      logic [31:0] value;
+      logic [31:0] corrected;
+      longint request;
+      longint acknowledge;
+      real phase;
+      int edges = 0;
+      int delay = 1 + (trial / 2) % 12;
+      int errors_before = kl_log::errors;
+      int taker = -1;
+      int flipped = 0;
+
+      repeat (BURST) begin
+        flow_t fl;
+        do fl = kl_flows::random_flow(); while (used[set_index(fl.key)]);
+        used[set_index(fl.key)] = 1'b1;
+        burst.push_back(fl);
+      end
+
+      // bit 8 or bit 24 alone, each at a random position
+      if ((trial / 2) % 2 == 0) value = {7'h0, 1'b0, 8'($urandom), 7'h0, 1'b1, 8'($urandom)};
+      else value = {7'h0, 1'b1, 8'($urandom), 7'h0, 1'b0, 8'($urandom)};
+
+      // write placed against the burst
+      do begin
+        @(posedge reg_clk);
+        phase = ($realtime - clk_edge_time) / period_ns;
+        edges++;
+      end while ((phase < 0.1 || phase >= 0.4 || cycle % 2 != trial % 2) && edges < 64);
+      if (edges >= 64) fail($sformatf("no reg_clk edge 0.1 to 0.4 into a clk cycle of parity %0d in 64 edges", trial % 2));
+      probe_decisions.delete();
+      probe_inject_cycle = -1;
+      fork
+        begin
+          cycles(delay);
+          foreach (burst[i]) install(burst[i]);
+        end
+        repeat (LEAD_EDGES) @(posedge reg_clk);
+      join
+      write_register(A_ECC_INJECT, value);
+      request = reg_req_cycle;
+      acknowledge = reg_ack_cycle;
+      quiesce_commands();
+
+      // lookups of every key
+      lookup_log.delete();
+      lookup_logging = 1'b1;
+      lookup_each(burst);
+      lookup_logging = 1'b0;
+      foreach (lookup_log[i]) begin
+        if (!lookup_log[i].corrected) continue;
+        flipped++;
+        foreach (burst[k]) if (burst[k].key == lookup_log[i].key) taker = k;
+      end
+      checks++;
+      if (flipped != 1)
+        fail($sformatf("ECC_INJECT trial %0d: %h requested in cycle %0d and acknowledged in %0d among %0d inserts, but %0d words carry its flips, expected exactly one",
+                       trial, value, request, acknowledge, BURST, flipped));
+
+      // counter and register after the word
+      read_register(A_ECC_CORRECTED, corrected);
+      checks++;
+      if (corrected != corrected_before + 1)
+        fail($sformatf("ECC_INJECT trial %0d: ECC_CORRECTED went from %0d to %0d, expected one more", trial, corrected_before, corrected));
+      corrected_before = corrected;
+      check_register(A_ECC_INJECT, $sformatf(" (trial %0d, after the lookups)", trial));
+
+      // offset met, from the probe
+      if (INSERT_PROBE && probe_decisions.size() == BURST && probe_inject_cycle >= 0) begin
+        int nearest = 0;
+        longint offset;
+        foreach (probe_decisions[k])
+          if (probe_decisions[k] - probe_inject_cycle <= 6 && probe_decisions[k] - probe_inject_cycle > -6) nearest = k;
+        offset = probe_inject_cycle - probe_decisions[nearest];
+        offsets_met[int'(offset)]++;
+        if (taker == nearest) taken_there[int'(offset)]++;
+        else if (taker == nearest + 1) taken_next[int'(offset)]++;
+        else taken_none[int'(offset)]++;
+      end
+
+      // after a failed trial the model may hold the flips armed, so both start again from none
+      if (kl_log::errors != errors_before) write_register(A_ECC_INJECT, 32'h0);
+    end
+    inject_probe_on = 1'b0;
+
+    // offsets met
+    if (INSERT_PROBE) begin
+      string line = "ECC_INJECT offsets met (write cycle less the nearest decision: trials):";
+      foreach (offsets_met[x]) line = {line, $sformatf(" %s:%0d", signed_offset(x), offsets_met[x])};
+      note(line);
+      line = "ECC_INJECT flips taken by the command decided there at";
+      foreach (taken_there[x]) line = {line, " ", signed_offset(x)};
+      line = {line, ", by the next one at"};
+      foreach (taken_next[x]) line = {line, " ", signed_offset(x)};
+      if (taken_none.size() > 0) line = {line, ", by neither at"};
+      foreach (taken_none[x]) line = {line, " ", signed_offset(x)};
+      note(line);
+      checks++;
+      for (int x = -3; x <= 3; x++)
+        if (!offsets_met.exists(x)) fail($sformatf("no ECC_INJECT write met offset %s from a decision", signed_offset(x)));
+    end else begin
+      note("offsets of the ECC_INJECT writes are not probed in this build");
+    end
+
+    drain();
+    check_counters("end of run");
+  endtask
+
   // aging: live flows stay, idle flows go, and hits racing a read-modify-write of their set
   task automatic test_aging_handover();
     flow_t live[$];
@@ -2236,7 +2376,6 @@
   task automatic run_test();
     case (test_name)
       "parse": test_parse();
-      "ecc": test_ecc();
       "key_race": test_key_race();
       "random": test_random();
       "workload": test_workload();
@@ -2246,9 +2385,14 @@
       "aging_hit_window": test_aging_hit_window();
       "held_lookup": test_held_lookup();
       "pending_key": test_pending_key();
+      "inject_stream": test_inject_stream();
       "access_copy": test_access_copy();
 
       // runs of two tests, each from its own power-up
+      "ecc": begin
+        test_ecc();
+        test_inject_stream();
+      end
       "registers": begin
         test_registers();
         test_pending_key();
diff -ruN a/tests/whitebox/insert_probe.svh b/tests/whitebox/insert_probe.svh
--- a/tests/whitebox/insert_probe.svh
+++ b/tests/whitebox/insert_probe.svh
@@ -0,0 +1,5 @@
+// Insert engine and ECC_INJECT probe for the ecc run, included into kluang_ifc_tb
+
+  assign insert_decision = dut.u_flow_table.u_insert.decide & dut.u_flow_table.u_insert.found;
+  assign inject_performed = dut.u_regport.core_state == dut.u_regport.CORE_EXEC && dut.u_regport.write_core &&
+                            dut.u_regport.addr_core == A_ECC_INJECT;
