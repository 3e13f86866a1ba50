--- a/tb/tsm_tb.sv
+++ b/tb/tsm_tb.sv
@@ -322,6 +322,43 @@
     bench_fail($sformatf("watchdog: the run did not finish within %0.1f us", watchdog_us));
   end
 
+  // Hang watch of the directed cases, which ends a run long before the watchdog
+  localparam int HANG_CYCLES = 2000;
+  bit hang_watch;
+  string hang_owed;
+  longint release_seen_cycle;
+  longint events_held_cycle;
+
+  initial begin
+    hang_watch = 0;
+    hang_owed = "";
+    release_seen_cycle = 0;
+    events_held_cycle = -1;
+  end
+
+  always @(posedge core_clk) begin
+    int owed;
+    int waiting;
+    if (!hang_watch || rel_valid)
+      release_seen_cycle = core_cycle;
+    if (!hang_watch || evt_ready == 2'b11)
+      events_held_cycle = -1;
+    else if (events_held_cycle < 0)
+      events_held_cycle = core_cycle;
+
+    // Counting the owed releases walks every list, so it is done only once the port has gone quiet
+    if (hang_watch && core_cycle - release_seen_cycle >= HANG_CYCLES) begin
+      owed = reference.due_count();
+      waiting = events.directed[0].size() + events.directed[1].size() + $countones(evt_valid);
+      if (owed != 0)
+        bench_fail($sformatf("hang: rel_valid low for %0d cycles since cycle %0d with %0d releases owed, evt_ready %b%s, %s",
+                             core_cycle - release_seen_cycle, release_seen_cycle, owed, evt_ready,
+                             events_held_cycle < 0 ? "" : $sformatf(" since cycle %0d with %0d events offered", events_held_cycle, waiting),
+                             hang_owed));
+      release_seen_cycle = core_cycle;
+    end
+  end
+
   // Common steps
   task automatic core_cycles(int count);
     repeat (count) @(posedge core_clk);
@@ -1304,6 +1341,358 @@
     drain("long spilled part", 80000);
   endtask
 
+  // A release walk stalls while seven fires fill the fire queue of its bank and a CONFIRM_ACK
+  // for the same bank waits in the block. The walk's closing re-arm fires and takes the last
+  // slot, and the acknowledgement's command must still find its way into the bank.
+  task automatic test_confirm_full_fire_queue();
+    int waited;
+    int walked;
+    int confirmed;
+    int late;
+    int others[7];
+    longint answers_sent;
+    longint confirms;
+    longint taken;
+    longint ack_cycle;
+    string phase;
+    phase = "confirm on a full fire queue";
+
+    // Every counter in bank 3
+    walked = counter_at(3, 140);
+    confirmed = counter_at(3, 150);
+    late = counter_at(3, 160);
+    foreach (others[i])
+      others[i] = counter_at(3, 141 + i);
+
+    // The confirmed counter's list goes to host memory before the others are posted
+    for (int j = 0; j < 6; j++)
+      post(confirmed, 4000 + j);
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+    spill_all(phase);
+    expect_spilled(phase, confirmed, 6);
+
+    // More operations on the walked counter than the release queue holds, and one that its
+    // second event makes due while the walk runs
+    for (int j = 0; j < 12; j++)
+      post(walked, 10);
+    post(walked, 20);
+    post(walked, 1000);
+    foreach (others[i]) begin
+      post(others[i], 10);
+      post(others[i], 1000);
+    end
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+
+    // Refill of four of the confirmed counter's six, with the CONFIRM_ACK held by the host
+    write_register(REFILL_CHUNK, 4);
+    answers_sent = host.refill_answers_sent;
+    confirms = host.confirms;
+    push_event(confirmed, 3900);
+    waited = 0;
+    while (host.refill_answers_sent == answers_sent)
+      tick("the refill answer", waited);
+    host.answers_held = 1;
+    waited = 0;
+    while (host.confirms == confirms)
+      tick("the REFILL_CONFIRM", waited);
+    core_cycles(50);
+
+    // The walk stalls in its push with rel_ready low
+    releases.ready_percent = 0;
+    core_cycles(4);
+    taken = events.taken;
+    events.push(0, walked, 10, 0, 0);
+    core_cycles(100);
+    events.push(0, walked, 10, 0, 0);
+    core_cycles(40);
+    foreach (others[i])
+      events.push(0, others[i], 10, 0, 0);
+    waited = 0;
+    while (events.taken < taken + 9)
+      tick("the events of bank 3 being taken", waited);
+    core_cycles(100);
+    if (!rel_valid)
+      bench_fail($sformatf("%s: no release offered while rel_ready is low, so the walk of counter %0d is not held", phase, walked));
+    $display("%s: walk of counter %0d held at the release port, seven fires taken by cycle %0d", phase, walked, core_cycle);
+
+    // The acknowledgement reaches the block while the walk is stalled
+    host.answers_held = 0;
+    waited = 0;
+    while (host.answers.size() != 0 || host.refill_valid)
+      tick("the CONFIRM_ACK being taken", waited);
+    ack_cycle = core_cycle;
+    core_cycles(60);
+    hang_owed = $sformatf("the CONFIRM_ACK of counter %0d taken at the refill port in cycle %0d", confirmed, ack_cycle);
+    hang_watch = 1;
+
+    // The walk closes and its re-arm fires, then events arrive for the full bank
+    releases.ready_percent = 100;
+    $display("%s: rel_ready high at cycle %0d", phase, core_cycle);
+    core_cycles(200);
+    for (int i = 0; i < 8; i++)
+      events.push(0, late, 1, 0, 0);
+    drain(phase);
+    hang_watch = 0;
+    if (reference.pending[walked].size() != 1 || reference.pending[confirmed].size() != 6)
+      bench_fail($sformatf("%s: %0d operations left on counter %0d and %0d on counter %0d", phase,
+                           reference.pending[walked].size(), walked, reference.pending[confirmed].size(), confirmed));
+
+    // Refilling is cleared only by the acknowledgement, so the flush can fetch the last two
+    // back only if it was served
+    expect_spilled(phase, confirmed, 2);
+    write_register(REFILL_CHUNK, 32);
+  endtask
+
+  // A refill request handed back by a full in-flight table while the fire queue of its bank
+  // is full and a second refill request waits behind it. The idle cycle after the hand-back
+  // serves a post whose lock command goes to that bank.
+  task automatic test_hand_back_full_fire_queue();
+    int waited;
+    int walked;
+    int posted;
+    int late;
+    int others[5];
+    int refilled[2];
+    int held[3];
+    longint requests;
+    longint taken;
+    string phase;
+    phase = "hand-back on a full fire queue";
+
+    // Rows apart from the other case on bank 3, so that both can run in one test
+    walked = counter_at(3, 200);
+    posted = counter_at(3, 220);
+    late = counter_at(3, 230);
+    foreach (others[i])
+      others[i] = counter_at(3, 201 + i);
+    foreach (refilled[i])
+      refilled[i] = counter_at(3, 210 + i);
+    foreach (held[i])
+      held[i] = counter_at(5, 100 + i);
+
+    // Spilled parts, small enough that three chunks fit the refill pool
+    write_register(REFILL_CHUNK, 8);
+    foreach (held[i])
+      for (int j = 0; j < 6; j++)
+        post(held[i], 4000 + j);
+    foreach (refilled[i])
+      for (int j = 0; j < 6; j++)
+        post(refilled[i], 4000 + j);
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+    spill_all(phase);
+    foreach (held[i])
+      expect_spilled(phase, held[i], 6);
+    foreach (refilled[i])
+      expect_spilled(phase, refilled[i], 6);
+
+    for (int j = 0; j < 12; j++)
+      post(walked, 10);
+    post(walked, 20);
+    post(walked, 1000);
+    foreach (others[i]) begin
+      post(others[i], 10);
+      post(others[i], 1000);
+    end
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+
+    // Three refills in flight, whose answers the host holds, fill the table
+    host.answers_held = 1;
+    requests = host.refill_requests;
+    foreach (held[i])
+      push_event(held[i], 3900);
+    waited = 0;
+    while (host.refill_requests < requests + 3)
+      tick("three refill requests", waited);
+
+    // The walk stalls with rel_ready low, two refill requests and five fires queue behind it
+    releases.ready_percent = 0;
+    core_cycles(4);
+    taken = events.taken;
+    events.push(0, walked, 10, 0, 0);
+    core_cycles(100);
+    events.push(0, walked, 10, 0, 0);
+    core_cycles(40);
+    foreach (refilled[i])
+      events.push(0, refilled[i], 3900, 0, 0);
+    foreach (others[i])
+      events.push(0, others[i], 10, 0, 0);
+    waited = 0;
+    while (events.taken < taken + 9)
+      tick("the events of bank 3 being taken", waited);
+    post(posted, 50);
+    wait_posts_sent(phase);
+    core_cycles(100);
+    if (!rel_valid)
+      bench_fail($sformatf("%s: no release offered while rel_ready is low, so the walk of counter %0d is not held", phase, walked));
+    hang_owed = $sformatf("the POST of counter %0d waiting behind refill requests of counters %0d and %0d",
+                          posted, refilled[0], refilled[1]);
+    hang_watch = 1;
+
+    // The walk closes, and the answers come only after the fires have had their time
+    releases.ready_percent = 100;
+    $display("%s: rel_ready high at cycle %0d", phase, core_cycle);
+    core_cycles(200);
+    for (int i = 0; i < 8; i++)
+      events.push(0, late, 1, 0, 0);
+    core_cycles(2800);
+    host.answers_held = 0;
+    drain(phase);
+    hang_watch = 0;
+    if (reference.pending[walked].size() != 1 || reference.pending[posted].size() != 1)
+      bench_fail($sformatf("%s: %0d operations left on counter %0d and %0d on counter %0d", phase,
+                           reference.pending[walked].size(), walked, reference.pending[posted].size(), posted));
+    write_register(REFILL_CHUNK, 32);
+  endtask
+
+  // A bank whose fire queue holds only refill requests, none of which the full in-flight table
+  // can take, refuses every command but their hand-backs. A confirm and a merge for that bank
+  // wait, and the merge of another bank must still run, since its slot is the room they need.
+  task automatic test_merge_beside_full_bank();
+    int waited;
+    int walked;
+    int confirmed;
+    int held;
+    int merged;
+    int late;
+    int refilled[7];
+    longint answers_sent;
+    longint confirms;
+    longint requests;
+    longint taken;
+    longint ack_cycle;
+    string phase;
+    phase = "merge beside a full bank";
+
+    // Bank 2 is the full bank, and its slot sits below the merge of bank 6
+    walked = counter_at(2, 60);
+    confirmed = counter_at(2, 70);
+    held = counter_at(2, 71);
+    late = counter_at(2, 80);
+    merged = counter_at(6, 70);
+    foreach (refilled[i])
+      refilled[i] = counter_at(2, 61 + i);
+
+    // The victim selector knows four lists of a bank, so bank 2 spills in three rounds
+    for (int j = 0; j < 6; j++) begin
+      post(walked, 4000 + j);
+      post(confirmed, 4000 + j);
+      post(held, 4000 + j);
+      post(merged, 4000 + j);
+    end
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+    spill_all(phase);
+    expect_spilled(phase, walked, 6);
+    expect_spilled(phase, confirmed, 6);
+    expect_spilled(phase, held, 6);
+    expect_spilled(phase, merged, 6);
+    for (int k = 0; k < 7; k += 4) begin
+      for (int i = k; i < k + 4 && i < 7; i++) begin
+        post(refilled[i], 4000);
+        post(refilled[i], 4001);
+      end
+      wait_posts_sent(phase);
+      wait_quiet(phase);
+      spill_all(phase);
+      for (int i = k; i < k + 4 && i < 7; i++)
+        expect_spilled(phase, refilled[i], 2);
+    end
+
+    // A resident part ahead of the walked counter's spilled one, longer than the release queue
+    for (int j = 0; j < 12; j++)
+      post(walked, 10);
+    post(late, 2);
+    wait_posts_sent(phase);
+    wait_quiet(phase);
+
+    // The first refill merges, and its CONFIRM_ACK stays with the host
+    write_register(REFILL_CHUNK, 4);
+    answers_sent = host.refill_answers_sent;
+    confirms = host.confirms;
+    push_event(confirmed, 3900);
+    waited = 0;
+    while (host.refill_answers_sent == answers_sent)
+      tick("the refill answer", waited);
+    host.answers_held = 1;
+    waited = 0;
+    while (host.confirms == confirms)
+      tick("the REFILL_CONFIRM", waited);
+
+    // Two more refills fill the table, bank 2's first so that it takes the lower slot. The
+    // merged counter reaches its spilled threshold, which makes one operation due.
+    requests = host.refill_requests;
+    events.push(0, held, 3900, 0, 0);
+    waited = 0;
+    while (host.refill_requests == requests)
+      tick("the first REFILL_REQUEST", waited);
+    events.push(1, merged, 4000, 0, 0);
+    waited = 0;
+    while (host.refill_requests < requests + 2)
+      tick("the second REFILL_REQUEST", waited);
+    core_cycles(50);
+
+    // A walk stalls with rel_ready low while seven refill requests queue in bank 2. Its second
+    // event brings the spilled part within the watermark, so the closing re-arm adds an eighth.
+    releases.ready_percent = 0;
+    core_cycles(4);
+    taken = events.taken;
+    events.push(0, walked, 10, 0, 0);
+    core_cycles(100);
+    events.push(0, walked, 3800, 0, 0);
+    foreach (refilled[i])
+      events.push(0, refilled[i], 3900, 0, 0);
+    waited = 0;
+    while (events.taken < taken + 9)
+      tick("the events of bank 2 being taken", waited);
+    core_cycles(100);
+    if (!rel_valid)
+      bench_fail($sformatf("%s: no release offered while rel_ready is low, so the walk of counter %0d is not held", phase, walked));
+    releases.ready_percent = 100;
+    core_cycles(300);
+    for (int i = 0; i < 8; i++)
+      events.push(0, late, 1, 0, 0);
+    core_cycles(200);
+    if (host.refill_requests != requests + 2)
+      bench_fail($sformatf("%s: %0d refill requests with the table full, none expected", phase,
+                           host.refill_requests - requests - 2));
+    $display("%s: bank 2 holds eight refill requests at cycle %0d, events for it offered", phase, core_cycle);
+
+    // The answers come: the CONFIRM_ACK of bank 2, then the answers of bank 2 and bank 6
+    confirms = host.confirms;
+    requests = host.refill_requests;
+    host.answers_held = 0;
+    waited = 0;
+    while (host.confirm_ack_unsent[confirmed] != 0)
+      tick("the CONFIRM_ACK being taken", waited);
+    ack_cycle = core_cycle;
+    hang_owed = $sformatf("the CONFIRM_ACK of counter %0d taken in cycle %0d, the merge of counter %0d waiting",
+                          confirmed, ack_cycle, merged);
+    hang_watch = 1;
+
+    // Only the merge of bank 6 can free the table, so its REFILL_CONFIRM comes before any
+    // request of bank 2 is sent
+    waited = 0;
+    while (host.refill_requests == requests)
+      tick("a refill request of bank 2", waited);
+    if (host.confirms == confirms)
+      bench_fail($sformatf("%s: a refill request of bank 2 was sent before counter %0d was merged", phase, merged));
+    drain(phase);
+    hang_watch = 0;
+
+    // The confirm's command cleared refilling, so the flush can fetch the rest back
+    expect_spilled(phase, confirmed, 2);
+    expect_spilled(phase, held, 2);
+    expect_spilled(phase, merged, 2);
+    expect_spilled(phase, walked, 2);
+    foreach (refilled[i])
+      expect_spilled(phase, refilled[i], 0);
+    write_register(REFILL_CHUNK, 32);
+  endtask
+
   // Host resets
   task automatic host_reset_now(real length_ns = RESET_MINIMUM_NS);
     pulse_reset(0, 0, 1, length_ns);
@@ -1851,6 +2240,10 @@
     for (int i = 0; i < 6; i++) begin
       core_cycles(300);
       check_event_count_read("statistics while counting");
+
+      // FREE_ENTRIES is read live, so a held read response must keep the value it was taken with
+      repeat (4)
+        read_register(FREE_ENTRIES, data);
     end
     drain("statistics while counting");
     check_statistics("statistics while counting");
@@ -2006,6 +2399,27 @@
       "backpressure": begin
         test_workload(random, 4000, 1500, 1);
       end
+      "confirm_full_fire_queue": begin
+        test_confirm_full_fire_queue();
+        check_statistics("confirm on a full fire queue");
+        release_everything("confirm on a full fire queue");
+      end
+      "hand_back_full_fire_queue": begin
+        test_hand_back_full_fire_queue();
+        check_statistics("hand-back on a full fire queue");
+        release_everything("hand-back on a full fire queue");
+      end
+      "full_fire_queue": begin
+        test_confirm_full_fire_queue();
+        test_hand_back_full_fire_queue();
+        check_statistics("full fire queue");
+        release_everything("full fire queue");
+      end
+      "merge_beside_full_bank": begin
+        test_merge_beside_full_bank();
+        check_statistics("merge beside a full bank");
+        release_everything("merge beside a full bank");
+      end
       default:
         bench_fail($sformatf("unknown test %s", test_name));
     endcase
