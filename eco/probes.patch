--- a/tb/tsm_tb.sv
+++ b/tb/tsm_tb.sv
@@ -351,14 +351,177 @@
       owed = reference.due_count();
       waiting = events.directed[0].size() + events.directed[1].size() + $countones(evt_valid);
       if (owed != 0)
-        bench_fail($sformatf("hang: rel_valid low for %0d cycles since cycle %0d with %0d releases owed, evt_ready %b%s, %s",
+        bench_fail($sformatf("hang: rel_valid low for %0d cycles since cycle %0d with %0d releases owed, evt_ready %b%s, %s%s",
                              core_cycle - release_seen_cycle, release_seen_cycle, owed, evt_ready,
                              events_held_cycle < 0 ? "" : $sformatf(" since cycle %0d with %0d events offered", events_held_cycle, waiting),
-                             hang_owed));
+                             hang_owed, engine_status()));
       release_seen_cycle = core_cycle;
     end
   end
 
+  // Engine watch
+  // The state and slot codes follow the declaration order of the list manager's enumerations,
+  // so they must be renumbered whenever a state is added there.
+  localparam int ENGINE_IDLE = 0;
+  localparam int ENGINE_COMMAND = 1;
+  localparam int ENGINE_CONFIRM_DONE = 9;
+  localparam int ENGINE_POST_START = 13;
+  localparam int ENGINE_SPILL_START = 19;
+  localparam int ENGINE_MERGE_START = 27;
+  localparam int SLOT_CONFIRMED_CODE = 7;
+
+  longint withdrawn_posts;
+  longint withdrawn_merges;
+  longint withdrawn_spills;
+  longint withdrawn_confirms;
+  longint stale_ready_refusals;
+  longint hand_backs;
+  longint merge_wait_cycles;
+  longint merge_wait_run;
+  longint merge_wait_longest;
+  longint close_wait;
+  longint close_wait_longest;
+  longint confirmed_since[4];
+  longint confirmed_longest;
+  longint confirmed_episodes;
+  int previous_engine_state;
+
+  initial begin
+    withdrawn_posts = 0;
+    withdrawn_merges = 0;
+    withdrawn_spills = 0;
+    withdrawn_confirms = 0;
+    stale_ready_refusals = 0;
+    hand_backs = 0;
+    merge_wait_cycles = 0;
+    merge_wait_run = 0;
+    merge_wait_longest = 0;
+    close_wait = 0;
+    close_wait_longest = 0;
+    foreach (confirmed_since[i])
+      confirmed_since[i] = -1;
+    confirmed_longest = 0;
+    confirmed_episodes = 0;
+    previous_engine_state = 0;
+  end
+
+  always @(posedge core_clk) begin
+    int engine_state;
+    int engine_return;
+    bit ready;
+    engine_state = int'(dut.u_list_manager.state);
+    engine_return = int'(dut.u_list_manager.return_state);
+    ready = dut.u_list_manager.bank_command_ready[dut.u_list_manager.command_bank];
+    if (!core_rst_n) begin
+      foreach (confirmed_since[i])
+        confirmed_since[i] = -1;
+      close_wait = 0;
+      merge_wait_run = 0;
+    end else begin
+      if (engine_state == ENGINE_COMMAND && !ready) begin
+        case (engine_return)
+          ENGINE_POST_START: withdrawn_posts++;
+          ENGINE_MERGE_START: withdrawn_merges++;
+          ENGINE_SPILL_START: withdrawn_spills++;
+          ENGINE_CONFIRM_DONE: withdrawn_confirms++;
+          default: begin
+            close_wait++;
+            if (close_wait > close_wait_longest)
+              close_wait_longest = close_wait;
+          end
+        endcase
+`ifndef RELEASE_1_2
+        // Merges and confirms leave idle only for a ready bank
+        if (previous_engine_state == ENGINE_IDLE
+            && (engine_return == ENGINE_MERGE_START || engine_return == ENGINE_CONFIRM_DONE)) begin
+          stale_ready_refusals++;
+          bench_fail($sformatf("engine watch: a %s offered from idle on a ready bank %0d was refused in cycle %0d",
+                               engine_return == ENGINE_MERGE_START ? "merge lock" : "confirm",
+                               dut.u_list_manager.command_bank, core_cycle));
+        end
+`endif
+      end else begin
+        close_wait = 0;
+      end
+      if (engine_state == ENGINE_COMMAND && previous_engine_state == ENGINE_IDLE
+          && engine_return == ENGINE_IDLE)
+        hand_backs++;
+`ifndef RELEASE_1_2
+      if (engine_state == ENGINE_IDLE && |dut.u_list_manager.slot_mergeable
+          && !(|dut.u_list_manager.slot_merge_ready) && dut.u_list_manager.main_start
+          && !dut.u_list_manager.fire_launch && int'(dut.u_list_manager.state_next) == ENGINE_IDLE) begin
+        merge_wait_cycles++;
+        merge_wait_run++;
+        if (merge_wait_run > merge_wait_longest)
+          merge_wait_longest = merge_wait_run;
+      end else if (engine_state == ENGINE_IDLE) begin
+        merge_wait_run = 0;
+      end
+`endif
+      for (int i = 0; i < 4; i++) begin
+        if (dut.u_list_manager.slots[i].valid && int'(dut.u_list_manager.slots[i].state) == SLOT_CONFIRMED_CODE) begin
+          if (confirmed_since[i] < 0) begin
+            confirmed_since[i] = core_cycle;
+            confirmed_episodes++;
+          end
+        end else if (confirmed_since[i] >= 0) begin
+          if (core_cycle - confirmed_since[i] > confirmed_longest)
+            confirmed_longest = core_cycle - confirmed_since[i];
+          if (core_cycle - confirmed_since[i] > 20)
+            $display("engine watch: slot %0d confirmed from cycle %0d to %0d (%0d cycles)", i, confirmed_since[i],
+                     core_cycle, core_cycle - confirmed_since[i]);
+          confirmed_since[i] = -1;
+        end
+      end
+    end
+    previous_engine_state = engine_state;
+  end
+
+  // Queues of one watched bank
+  int watched_bank = -1;
+  int watched_used = -1;
+  int watched_events = -1;
+
+  always @(posedge core_clk) begin
+    int used;
+    int queued;
+    if (watched_bank >= 0) begin
+      case (watched_bank)
+        3: begin used = dut.g_bank[3].u_bank.fire_used; queued = dut.g_bank[3].u_bank.event_count; end
+        4: begin used = dut.g_bank[4].u_bank.fire_used; queued = dut.g_bank[4].u_bank.event_count; end
+        default: begin used = 0; queued = 0; end
+      endcase
+      if (used != watched_used || queued != watched_events)
+        $display("bank watch: cycle %0d bank %0d fire queue %0d, event queue %0d, engine state %0d",
+                 core_cycle, watched_bank, used, queued, int'(dut.u_list_manager.state));
+      watched_used = used;
+      watched_events = queued;
+    end
+  end
+
+  function string engine_status();
+    string text;
+    text = $sformatf("; engine state %0d, hand-backs %0d, merge-wait cycles %0d, slots", int'(dut.u_list_manager.state),
+                     hand_backs, merge_wait_cycles);
+    for (int i = 0; i < 4; i++)
+      text = {text, $sformatf(" %0d:%s%0d/c%0d", i, dut.u_list_manager.slots[i].valid ? "+" : "-",
+                              int'(dut.u_list_manager.slots[i].state), dut.u_list_manager.slots[i].counter)};
+    text = {text, ", fire queues"};
+    text = {text, $sformatf(" %0d %0d %0d %0d %0d %0d %0d %0d", dut.g_bank[0].u_bank.fire_used,
+                            dut.g_bank[1].u_bank.fire_used, dut.g_bank[2].u_bank.fire_used,
+                            dut.g_bank[3].u_bank.fire_used, dut.g_bank[4].u_bank.fire_used,
+                            dut.g_bank[5].u_bank.fire_used, dut.g_bank[6].u_bank.fire_used,
+                            dut.g_bank[7].u_bank.fire_used)};
+    return text;
+  endfunction
+
+  final begin
+    $display("engine watch: withdrawn posts %0d, merges %0d, spills %0d, confirms %0d; stale ready refusals %0d; hand-backs %0d",
+             withdrawn_posts, withdrawn_merges, withdrawn_spills, withdrawn_confirms, stale_ready_refusals, hand_backs);
+    $display("engine watch: longest closing-command wait %0d cycles; %0d confirmed episodes, longest %0d cycles; merge-wait idle cycles %0d, longest run %0d",
+             close_wait_longest, confirmed_episodes, confirmed_longest, merge_wait_cycles, merge_wait_longest);
+  end
+
   // Common steps
   task automatic core_cycles(int count);
     repeat (count) @(posedge core_clk);
@@ -1341,6 +1504,10 @@
     drain("long spilled part", 80000);
   endtask
 
+  // Other banks' fires and a host reset for the confirm probes
+  int confirm_stream[$];
+  bit confirm_host_reset = 0;
+
   // A release walk stalls while seven fires fill the fire queue of its bank and a CONFIRM_ACK
   // for the same bank waits in the block. The walk's closing re-arm fires and takes the last
   // slot, and the acknowledgement's command must still find its way into the bank.
@@ -1371,6 +1538,9 @@
     wait_quiet(phase);
     spill_all(phase);
     expect_spilled(phase, confirmed, 6);
+    foreach (confirm_stream[i])
+      for (int j = 1; j <= 6; j++)
+        post(confirm_stream[i], j);
 
     // More operations on the walked counter than the release queue holds, and one that its
     // second event makes due while the walk runs
@@ -1430,6 +1600,14 @@
     // The walk closes and its re-arm fires, then events arrive for the full bank
     releases.ready_percent = 100;
     $display("%s: rel_ready high at cycle %0d", phase, core_cycle);
+    for (int j = 0; j < 6; j++)
+      foreach (confirm_stream[i])
+        events.push(1, confirm_stream[i], 1, 0, 0);
+    if (confirm_host_reset) begin
+      core_cycles(300);
+      $display("%s: host reset at cycle %0d%s", phase, core_cycle, engine_status());
+      host_reset_now();
+    end
     core_cycles(200);
     for (int i = 0; i < 8; i++)
       events.push(0, late, 1, 0, 0);
@@ -1693,6 +1871,211 @@
     write_register(REFILL_CHUNK, 32);
   endtask
 
+  // Fire queues that hold only refill requests. Three refills of the table's counters wait for
+  // answers that the host holds, so the table has no refill room, while the fire queue of each
+  // full bank fills with eight refill requests. Six come from events, one from an event admitted
+  // behind a walk's take, and the last from the walk's own close, which leaves a marker near its
+  // threshold at the head. When the answers arrive, every complete slot needs the lock of a full
+  // bank. With starved_walk set, the second bank's walk is left waiting behind the first bank's
+  // requests while the answers are held, and its wait is printed.
+  task automatic test_refill_only_queue(string phase, int table_banks[3], int full_banks[$], bit starved_walk = 0);
+    int waited;
+    int held[3];
+    int walked[$];
+    int refilled[$];
+    int posted;
+    int fired;
+    longint requests;
+    longint taken;
+    longint released;
+    longint spills;
+    longint withdrawn;
+    longint backs;
+    longint start;
+    int victim;
+    longint offered;
+
+    foreach (held[i])
+      held[i] = counter_at(table_banks[i], 70 + i);
+    foreach (full_banks[k]) begin
+      walked.push_back(counter_at(full_banks[k], 60));
+      for (int j = 0; j < 7; j++)
+        refilled.push_back(counter_at(full_banks[k], 61 + j));
+    end
+    posted = counter_at(5, 80);
+    fired = counter_at(5, 81);
+    victim = counter_at(full_banks[0], 90);
+
+    // Every list goes to host memory, far from its threshold. The victim selector knows four
+    // lists of a bank, so they are spilled in three rounds.
+    write_register(REFILL_CHUNK, 4);
+    for (int group = 0; group < 3; group++) begin
+      int spilled[$];
+      int base[$];
+      if (group == 0) begin
+        foreach (held[i]) begin
+          spilled.push_back(held[i]);
+          base.push_back(4000);
+        end
+        foreach (walked[k]) begin
+          spilled.push_back(walked[k]);
+          base.push_back(1000);
+        end
+      end else begin
+        foreach (full_banks[k])
+          for (int i = 4 * (group - 1); i < 4 * group && i < 7; i++) begin
+            spilled.push_back(refilled[7 * k + i]);
+            base.push_back(4000);
+          end
+      end
+      foreach (spilled[i])
+        for (int j = 0; j < 6; j++)
+          post(spilled[i], base[i] + j);
+      wait_posts_sent(phase);
+      wait_quiet(phase);
+      spill_all(phase);
+      foreach (spilled[i])
+        if (host.spilled_of(spilled[i]) != 6)
+          $display("%s: counter %0d (bank %0d) has %0d operations in host memory", phase, spilled[i],
+                   bank_of(spilled[i]), host.spilled_of(spilled[i]));
+      foreach (spilled[i])
+        expect_spilled(phase, spilled[i], 6);
+    end
+
+    // Resident parts ahead of the walked markers, longer than the release queue so that each
+    // walk stalls with rel_ready low
+    foreach (walked[k])
+      for (int j = 0; j < 14; j++)
+        post(walked[k], 800);
+    post(fired, 10);
+    for (int j = 0; j < 4; j++)
+      post(victim, 100000 + j);
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+
+    // Three refills in flight fill the table
+    host.answers_held = 1;
+    requests = host.refill_requests;
+    foreach (held[i])
+      push_event(held[i], 3900);
+    waited = 0;
+    while (host.refill_requests < requests + 3)
+      tick("three refill requests", waited);
+    core_cycles(100);
+
+    // Each full bank: six refill requests turned round by hand-backs, then the walk's fire
+    foreach (full_banks[k]) begin
+      if ($test$plusargs("bank_watch"))
+        watched_bank = full_banks[k];
+      releases.ready_percent = 0;
+      taken = events.taken;
+      for (int i = 0; i < 6; i++)
+        events.push(0, refilled[7 * k + i], 3900, 0, 0);
+      core_cycles(100);
+      events.push(0, walked[k], 800, 0, 0);
+      offered = core_cycle;
+      if (starved_walk)
+        $display("%s: event for counter %0d (bank %0d) offered at cycle %0d", phase, walked[k], full_banks[k], core_cycle);
+      core_cycles(100);
+      events.push(0, refilled[7 * k + 6], 3900, 0, 0);
+      waited = 0;
+      while (events.taken < taken + 8)
+        tick($sformatf("the events of bank %0d being taken", full_banks[k]), waited);
+      core_cycles(200);
+      if (!rel_valid && starved_walk) begin
+        // The refill offer takes the lowest bank with a refill request at its head, so bank 3
+        // is offered again after every hand-back and this bank's fire waits
+        $display("%s: the fire of counter %0d (bank %0d) waits behind refill requests at cycle %0d%s", phase,
+                 walked[k], full_banks[k], core_cycle, engine_status());
+        released = reference.total_releases;
+        releases.ready_percent = 100;
+        core_cycles(5000);
+        if (reference.total_releases != released)
+          bench_fail($sformatf("%s: a release came while the answers were held", phase));
+        host.answers_held = 0;
+        $display("%s: answers released at cycle %0d", phase, core_cycle);
+        while (reference.total_releases == released)
+          core_cycles(1);
+        $display("%s: the fire of counter %0d released at cycle %0d, %0d cycles after its event", phase,
+                 walked[k], core_cycle, core_cycle - offered);
+        drain(phase);
+        watched_bank = -1;
+        return;
+      end
+      if (!rel_valid)
+        bench_fail($sformatf("%s: the walk of counter %0d did not start", phase, walked[k]));
+      releases.ready_percent = 100;
+      core_cycles(200);
+      $display("%s: bank %0d fire queue holds %0d requests at cycle %0d%s", phase, full_banks[k],
+               full_banks[k] == 3 ? dut.g_bank[3].u_bank.fire_used : dut.g_bank[4].u_bank.fire_used,
+               core_cycle, engine_status());
+    end
+
+    watched_bank = -1;
+
+    // A spill for the level whose victim is in a full bank is withdrawn
+    spills = host.new_spills;
+    withdrawn = withdrawn_spills;
+    write_register(SPILL_LEVEL, 1020);
+    core_cycles(400);
+    write_register(SPILL_LEVEL, 96);
+    core_cycles(200);
+    $display("%s: spill level raised for 400 cycles: %0d spills withdrawn, %0d new spills, counter %0d (bank %0d) has %0d in host memory",
+             phase, withdrawn_spills - withdrawn, host.new_spills - spills, victim, bank_of(victim), host.spilled_of(victim));
+
+    // A fire on bank 5 is still served in this state
+    released = reference.total_releases;
+    events.push(1, fired, 10, 0, 0);
+    core_cycles(300);
+    if (reference.total_releases > released)
+      $display("%s: fire on bank 5 served", phase);
+    else
+      $display("%s: fire on bank 5 not served", phase);
+
+    // The answers arrive, which makes the held operations and a post on bank 5 due
+    post(posted, 5);
+    wait_posts_sent(phase);
+    events.push(1, posted, 10, 0, 0);
+    foreach (held[i])
+      events.push(0, held[i], 200, 0, 0);
+    released = reference.total_releases;
+    backs = hand_backs;
+    host.answers_held = 0;
+    start = core_cycle;
+    $display("%s: answers released at cycle %0d", phase, core_cycle);
+    core_cycles(HANG_CYCLES + 500);
+    if (reference.due_count() != 0) begin
+      // A post on another bank, made due once every table slot is complete
+      released = reference.total_releases;
+      post(counter_at(5, 82), 5);
+      events.push(1, counter_at(5, 82), 10, 0, 0);
+      core_cycles(1500);
+      $display("%s: a post on bank 5 made due at cycle %0d is %0s 1500 cycles later", phase, core_cycle - 1500,
+               reference.total_releases != released ? "served" : "not served");
+      $display("%s: %0d releases in %0d cycles from cycle %0d with %0d releases owed, %0d hand-backs in that time, first post on bank 5 %0s%s",
+               phase, reference.total_releases - released, core_cycle - start, start, reference.due_count(), hand_backs - backs,
+               reference.pending[posted].size() == 0 ? "served" : "not served", engine_status());
+      bench_fail($sformatf("hang: %s: %0d releases still owed %0d cycles after the answers, from cycle %0d", phase,
+                           reference.due_count(), core_cycle - start, start));
+    end
+    drain(phase);
+    hang_watch = 0;
+    write_register(REFILL_CHUNK, 32);
+  endtask
+
+  // A CONFIRM_ACK refused by a full fire queue, then fires of the other banks without a break.
+  // The confirmed slot can go only in an idle cycle with no fire request at any bank's head.
+  task automatic test_confirm_behind_fires();
+    int stream[$];
+    for (int bank = 0; bank < BANKS; bank++)
+      if (bank != 3)
+        for (int row = 120; row < 134; row++)
+          stream.push_back(counter_at(bank, row));
+    confirm_stream = stream;
+    test_confirm_full_fire_queue();
+    $display("confirm behind fires: %0d counters of other banks, %0d operations streamed", stream.size(), 6 * stream.size());
+  endtask
+
   // Host resets
   task automatic host_reset_now(real length_ns = RESET_MINIMUM_NS);
     pulse_reset(0, 0, 1, length_ns);
@@ -2420,6 +2803,34 @@
         check_statistics("merge beside a full bank");
         release_everything("merge beside a full bank");
       end
+      "refill_only_queue": begin
+        int table_banks[3] = '{3, 3, 3};
+        int full_banks[$] = '{3};
+        test_refill_only_queue("refill requests only", table_banks, full_banks);
+        release_everything("refill requests only");
+      end
+      "refill_only_two_banks": begin
+        int table_banks[3] = '{3, 4, 4};
+        int full_banks[$] = '{4, 3};
+        test_refill_only_queue("refill requests only, two banks", table_banks, full_banks);
+        release_everything("refill requests only, two banks");
+      end
+      "refill_offer_priority": begin
+        int table_banks[3] = '{3, 4, 4};
+        int full_banks[$] = '{3, 4};
+        test_refill_only_queue("refill offer priority", table_banks, full_banks, 1);
+        release_everything("refill offer priority");
+      end
+      "confirm_behind_fires": begin
+        test_confirm_behind_fires();
+        check_statistics("confirm behind fires");
+        release_everything("confirm behind fires");
+      end
+      "confirm_host_reset": begin
+        confirm_host_reset = 1;
+        test_confirm_behind_fires();
+        release_everything("confirm host reset");
+      end
       default:
         bench_fail($sformatf("unknown test %s", test_name));
     endcase
