--- a/tb/misti_fec_tb.sv
+++ b/tb/misti_fec_tb.sv
@@ -1,13 +1,16 @@
 // Top-level testbench of misti_fec against a behavioural partner port
 //
 // Runs (+test=NAME) and the findings they cover:
-//   workload      full load, FIGURE rx_latency_cycles and flit_cycles (R1, R2)
+//   workload      full load with the transmitter replaying (power window), then without replay for
+//                 FIGURE rx_latency_cycles and flit_cycles (R1, R2)
 //   idle          null flits both ways on a clean channel
 //   partial       one payload flit in four on a clean channel, then full load on a clean channel (E2)
 //   errors        phy_rx framing rules, beyond-correction codewords, miscorrection, CRC-only damage, lost and cut flits,
 //                 init, null and duplicate flits with errors (E1), stored bit flipped in a corrected flit (E3, E5)
 //   rollback      bad flit followed by good ones (R1, R2), root-count-only error then a clean flit (second review 2),
-//                 stored bit flipped in a clean flit (E3, E5)
+//                 stored bit flipped in a clean flit (E3, E5), a request for a flit that fails or is missing in an
+//                 open episode, behind held flits and after an episode from INIT_RESP, a second request set as a
+//                 header loads, duplicates with errors behind a rollback
 //   replay        lost and damaged acknowledges, requests, duplicates, both replay timers (R4),
 //                 replay right after a new flit (P1), carried-over request (P2), late acknowledge (M1),
 //                 acknowledges that pass a running replay
@@ -49,7 +52,7 @@
   localparam logic [11:0] CNT_DUPLICATES = 12'h044;
   localparam logic [11:0] CNT_BUFFER_FAULTS = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h4d46_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4d46_0102;
   localparam int STATE_DOWN = 0;
   localparam int STATE_INIT_REQ = 1;
   localparam int STATE_INIT_RESP = 2;
@@ -620,8 +623,8 @@
 
   // E3: a stuck column or a stuck word in a receive macro during traffic on a clean channel.
   // Every delivered flit that meets the fault leaves marked bad and counts as a buffer fault,
-  // and memory BIST names the macro. A stuck column stops delivery after one request, and the
-  // retries come from the partner's timer alone and fail again. A stuck word fails only the
+  // and memory BIST names the macro. A stuck column stops delivery: every retry fails again, and
+  // the port asks again once the retry has arrived, never more often than retries fail. A stuck word fails only the
   // flits stored in its slot, and whether delivery stops then depends on the traffic, so only
   // the failures and the request after them are checked. The block cannot repair a macro, so
   // the fault is removed after BIST, as a repair would, before the link is initialized again.
@@ -673,8 +676,9 @@
     moved = int'(delivered[TO_FABRIC] - stopped);
     note($sformatf("%s in receive macro %0d: %0d flits marked bad, %0d corrupted, %0d requests from the port since the fault; %0d partner timeouts in two timer periods",
                    what, macro, sink.bad_flits - bad_before, sink.corrupted_bad_flits - corrupted, port_requests(first, -1), partner.timeouts - timeouts));
-    if (column && (moved != 0 || sink.bad_flits == bad || partner.timeouts < timeouts + 2 || port_requests(first, -1) != requests || requests != 1)) begin
-      fail($sformatf("%s: delivery does not stop: in two timer periods %0d flits delivered good, %0d marked bad, %0d partner timeouts, %0d requests from the port, after %0d requests before",
+    if (column && (moved != 0 || sink.bad_flits == bad || requests == 0 || port_requests(first, -1) == requests
+                   || port_requests(first, -1) - requests > sink.bad_flits - bad)) begin
+      fail($sformatf("%s: in two timer periods %0d flits delivered good, %0d marked bad, %0d partner timeouts and %0d requests from the port, after %0d requests before; expected no delivery and a request for each failed retry at most",
                      what, moved, sink.bad_flits - bad, partner.timeouts - timeouts, port_requests(first, -1) - requests, requests));
     end
     if (!column && (misti_tb_fault_pkg::rx_word_reads == 0 || sink.corrupted_bad_flits == corrupted || requests == 0)) begin
@@ -682,11 +686,14 @@
                      what, misti_tb_fault_pkg::rx_word_reads, sink.corrupted_bad_flits - corrupted, requests));
     end
 
-    // the partner's timer is stopped, so that the count holds still once the last retry is judged
+    // The partner's timer is stopped and the port's flits are lost, so that no retry follows and
+    // the count holds still once the last retry is judged.
     partner.replay_timeout = 0;
+    partner.receive_channel.drop_percent = 100;
     link_cycles(200);
     read_buffer_faults(faults_after);
     read_reg(LINK_STATUS, status);
+    partner.receive_channel.drop_percent = 0;
     if (faults_before < 0 || faults_after == faults_before || faults_after - faults_before != sink.corrupted_bad_flits - corrupted ||
         status[21] != 1'b1 || status[1:0] != STATE_RUN) begin
       fail($sformatf("%s: CNT_BUFFER_FAULTS reads %0d after %0d (-1: apb_pslverr) for %0d corrupted flits marked bad, LINK_STATUS 0x%08x",
@@ -731,6 +738,25 @@
     expect_reg(LINK_STATUS, 32'h20_0000, 0, $sformatf("buffer_fault after traffic without the %s", what));
   endtask
 
+  // Receive latency on a clean channel, so that the tests hold for either number of key solvers
+  task automatic receive_latency(output int latency);
+    traffic(0, 1);
+    sink.latency_min = 1000;
+    sink.latency_max = -1;
+    sink.stalled_recently = 1'b0;
+    sink.measure = 1'b1;
+    link_cycles(120);
+    traffic(0, 0);
+    link_cycles(60);
+    sink.measure = 1'b0;
+    if (sink.latency_max < 0 || sink.latency_min != sink.latency_max) begin
+      fail($sformatf("receive latency not fixed (%0d to %0d)", sink.latency_min, sink.latency_max));
+    end else if (sink.latency_max != 9 && sink.latency_max != 10) begin
+      fail($sformatf("receive latency %0d cycles, neither 9 nor 10", sink.latency_max));
+    end
+    latency = sink.latency_max;
+  endtask
+
   // P1: a replay decided in the slot right after a new flit reads slots as they are written
   task automatic replay_after_new_flit();
     longint grant;
@@ -743,23 +769,10 @@
     int start;
     int direct;
     int later;
+    int latency;
     direct = 0;
     later = 0;
-
-    // receive latency, so that the tests hold for either number of key solvers
-    traffic(0, 1);
-    sink.latency_min = 1000;
-    sink.latency_max = -1;
-    sink.measure = 1'b1;
-    link_cycles(120);
-    traffic(0, 0);
-    link_cycles(60);
-    sink.measure = 1'b0;
-    if (sink.latency_max < 0 || sink.latency_min != sink.latency_max) begin
-      fail($sformatf("receive latency not fixed before the P1 rounds (%0d to %0d)", sink.latency_min, sink.latency_max));
-    end else if (sink.latency_max != 9 && sink.latency_max != 10) begin
-      fail($sformatf("receive latency %0d cycles, neither 9 nor 10", sink.latency_max));
-    end
+    receive_latency(latency);
 
     // A clean flit's header reaches the link control with its forwarding decision, in cycle 7
     // after its beat 7 at a latency of 9 and cycle 8 at 10, so latency - 2 in both cases. The
@@ -769,7 +782,7 @@
     // therefore start the replay in cycle 13, and one in cycles 6 and 7 waits for the decision in
     // cycle 14 and starts in cycle 21 behind a null flit. Cycles -2 and -1 are not used, because
     // the replay would then be pending during the new flit's grant.
-    header_lag = sink.latency_max - 2;
+    header_lag = latency - 2;
     link_cycles(100);
     for (int round = 0; round < 8; round++) begin
       // each round moves the partner's slots by one cycle against the port's, so that the
@@ -1197,43 +1210,480 @@
     final_checks("protocol");
   endtask
 
+  // Receive requests
+  localparam int UNCORRECTABLE_PATTERN = 0;
+  localparam int MISCORRECTED_PATTERN = 16;
+
+  // Waits for the rising edge at the end of cycle t
+  task automatic wait_cycle(input longint t);
+    do @(posedge link_clk); while (cycle < t);
+  endtask
+
+  // Cycle in which the next flit from the partner starts. The partner chose that flit in the
+  // middle of the cycle, and chooses the flit of its slot k after it in the middle of cycle
+  // start + 8k.
+  task automatic partner_slot(output longint start);
+    @(posedge link_clk iff (phy_rx_valid && phy_rx_start));
+    start = cycle;
+  endtask
+
+  // Payload flits in partner slots first to first + count - 1 after the flit that started in
+  // cycle start, null flits before and after them
+  task automatic partner_payloads(input longint start, input int first, input int count);
+    wait_cycle(start + 8 * first - 4);
+    partner.payload_every = 1;
+    wait_cycle(start + 8 * (first + count) - 4);
+    partner.payload_every = 0;
+  endtask
+
+  // Damage for a flit that the partner sends in place of a slot, past its channel
+  function automatic flit_t with_pattern(input flit_t flit, input int pattern);
+    logic [15:0] entry;
+    for (int i = 1; i <= int'(partner.send_channel.patterns[pattern][0][7:0]); i++) begin
+      entry = partner.send_channel.patterns[pattern][i];
+      flit[8*entry[15:8] +: 8] ^= entry[7:0];
+    end
+    return flit;
+  endfunction
+
+  function automatic flit_t with_errors(input flit_t flit);
+    for (int c = 0; c < 4; c++) partner.send_channel.add_errors(flit, c, 2);
+    return flit;
+  endfunction
+
+  // Port flits from entry first of the partner's log on that carry a replay request with
+  // acknowledge ack in a header loaded after cycle after. The header register is loaded at edge
+  // 9 of a slot, at the end of the third cycle after phy_tx_start, and it takes a request that is
+  // pending in that cycle.
+  function automatic int requests_after(input int first, input longint after, input int ack);
+    int count;
+    count = 0;
+    for (int i = first; i < partner.port_log.size(); i++) begin
+      if (partner.port_log[i].request && partner.port_log[i].ack == ack && partner.port_log[i].start + 3 > after) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic wait_good(input int unsigned first_id, input int unsigned last_id, input int limit);
+    int waited;
+    bit all_good;
+    waited = 0;
+    do begin
+      all_good = 1'b1;
+      for (int unsigned id = first_id; id <= last_id; id++) if (!sink.good_cycle.exists(id)) all_good = 1'b0;
+      if (!all_good) link_cycles(10);
+      waited += 10;
+    end while (!all_good && waited < limit);
+  endtask
+
+  function automatic int good_count(input int unsigned first_id, input int unsigned last_id);
+    int count;
+    count = 0;
+    for (int unsigned id = first_id; id <= last_id; id++) if (sink.good_cycle.exists(id)) count++;
+    return count;
+  endfunction
+
+  // A flit s that fails or is lost while the episode of a bad null flit is still open, on an
+  // idle link. The null flit's request finds nothing outstanding at the partner, and the
+  // partner's timer is off, so only a request for s brings s and s+1 back.
+  task automatic request_in_open_episode(input int variant);
+    string what;
+    string event_name;
+    longint number;
+    longint start;
+    longint arrival;
+    longint seen;
+    int unsigned id;
+    int first;
+    if (variant == 0) what = "uncorrectable flit in an open episode";
+    else if (variant == 1) what = "miscorrected flit in an open episode";
+    else what = "lost flit in an open episode";
+    if (variant == 2) event_name = "arrived ahead";
+    else event_name = "failed";
+    traffic(0, 0);
+    partner.replay_timeout = 0;
+    link_cycles(100);
+    expect_reg(LINK_STATUS, 32'h7f00, 0, $sformatf("%s: nothing outstanding", what));
+    if (partner.next_seq != partner.acked) fail($sformatf("%s: the partner has flits outstanding", what));
+    number = partner.next_seq;
+    id = generated[TO_FABRIC];
+    first = partner.port_log.size();
+
+    // bad null flit, asked for from s
+    partner_slot(start);
+    partner.inject.push_back(with_pattern(partner.quiet_flit(), UNCORRECTABLE_PATTERN));
+    link_cycles(500);
+    if (port_requests(first, -1) != 1 || port_requests(first, int'(number % 256)) != 1) begin
+      fail($sformatf("%s: %0d replay requests after the bad null flit, %0d of them from %0d; expected one", what,
+                     port_requests(first, -1), port_requests(first, int'(number % 256)), number % 256));
+    end
+
+    // s, then s+1 in the next slot
+    if (variant == 0) partner.send_channel.plan(misti_tb_channel::PATTERN, UNCORRECTABLE_PATTERN);
+    else if (variant == 1) partner.send_channel.plan(misti_tb_channel::PATTERN, MISCORRECTED_PATTERN);
+    else partner.send_channel.plan(misti_tb_channel::LOSE);
+    partner.send_channel.plan(misti_tb_channel::NONE);
+    partner_slot(start);
+    partner_payloads(start, 1, 2);
+    arrival = variant == 2 ? start + 23 : start + 15;
+    seen = variant == 2 ? number + 1 : number;
+    wait_good(id, id + 1, 3000);
+
+    if (requests_after(first, arrival, int'(number % 256)) == 0) begin
+      fail($sformatf("%s: no replay request from %0d after flit %0d %s in cycle %0d", what, number % 256, seen % 256, event_name, arrival));
+    end
+    if (good_count(id, id + 1) != 2) begin
+      fail($sformatf("%s: %0d of flits %0d and %0d delivered good within 3000 cycles, with the partner's timer off", what,
+                     good_count(id, id + 1), number % 256, (number + 1) % 256));
+    end
+    partner.replay_timeout = 1500;
+    drain(3000);
+  endtask
+
+  // Flits held by a low fab_rx_ready fill the receive buffer, the next one is dropped and asks
+  // for a replay, and the replayed copies arrive as duplicates. The first held flit then fails
+  // and rolls back, and only a new request brings the flits back, the partner's timer being off.
+  task automatic request_after_held_rollback();
+    string what;
+    longint number;
+    longint start;
+    longint rolled;
+    int unsigned id;
+    int first;
+    int waited;
+    what = "rollback of held flits";
+    traffic(0, 0);
+    partner.replay_timeout = 0;
+    link_cycles(100);
+    number = partner.next_seq;
+    id = generated[TO_FABRIC];
+    first = partner.port_log.size();
+    sink.hold_low = 1'b1;
+    link_cycles(20);
+
+    // s miscorrected and s+1 to s+8 clean, back to back
+    partner.send_channel.plan(misti_tb_channel::PATTERN, MISCORRECTED_PATTERN);
+    repeat (8) partner.send_channel.plan(misti_tb_channel::NONE);
+    partner_slot(start);
+    partner_payloads(start, 1, 9);
+    link_cycles(300);
+    if (port_requests(first, int'(number % 256)) == 0) fail($sformatf("%s: flit %0d dropped without a replay request", what, (number + 8) % 256));
+
+    sink.hold_low = 1'b0;
+    waited = 0;
+    while (!sink.bad_cycle.exists(id) && waited < 200) begin
+      link_cycles(1);
+      waited++;
+    end
+    rolled = sink.bad_cycle.exists(id) ? sink.bad_cycle[id] : cycle;
+    if (!sink.bad_cycle.exists(id)) fail($sformatf("%s: flit %0d not delivered with fab_rx_bad", what, number % 256));
+    wait_good(id, id + 8, 3000);
+
+    if (requests_after(first, rolled - 1, int'(number % 256)) == 0) begin
+      fail($sformatf("%s: no replay request from %0d after flit %0d left marked bad in cycle %0d", what, number % 256, number % 256, rolled));
+    end
+    if (good_count(id, id + 8) != 9) begin
+      fail($sformatf("%s: %0d of flits %0d to %0d delivered good within 3000 cycles of the rollback, with the partner's timer off", what,
+                     good_count(id, id + 8), number % 256, (number + 8) % 256));
+    end
+    partner.replay_timeout = 1500;
+    drain(3000);
+  endtask
+
+  // The partner restarts and its first null flit after that arrives bad while the port is in
+  // INIT_RESP. That episode's request leaves with the first ordinary flit and finds nothing to
+  // replay. The first bad flit in RUN must get a request of its own.
+  task automatic request_after_init_episode();
+    string what;
+    longint start;
+    int unsigned id;
+    int first;
+    int index;
+    what = "bad flit in RUN after one in INIT_RESP";
+    traffic(0, 0);
+    partner.replay_timeout = 0;
+    link_cycles(100);
+    first = partner.port_log.size();
+
+    // three errors in every codeword of the partner's first null flit
+    partner.restart_link();
+    fork
+      wait (int'(partner.state) == STATE_RUN);
+      link_cycles(1000);
+    join_any
+    disable fork;
+    partner.send_channel.errors_once = 3;
+    wait_run(2000, what);
+    link_cycles(100);
+    index = first;
+    while (index < partner.port_log.size() && partner.port_log[index].flit_type != TYPE_INIT_RESPONSE) index++;
+    while (index < partner.port_log.size() && partner.port_log[index].flit_type != TYPE_NULL) index++;
+    if (index == partner.port_log.size()) index = -1;
+    if (index < 0 || !partner.port_log[index].request || partner.port_log[index].ack != 0) begin
+      fail($sformatf("%s: the port's first null flit after INIT_RESP carries no replay request from 0", what));
+    end
+
+    // payload 0 uncorrectable
+    id = generated[TO_FABRIC];
+    partner.send_channel.plan(misti_tb_channel::PATTERN, UNCORRECTABLE_PATTERN);
+    partner_slot(start);
+    partner_payloads(start, 1, 1);
+    wait_good(id, id, 3000);
+    if (requests_after(first, start + 15, 0) == 0) begin
+      fail($sformatf("%s: no replay request from 0 after flit 0 failed in cycle %0d", what, start + 15));
+    end
+    if (!sink.good_cycle.exists(id)) fail($sformatf("%s: flit 0 not delivered good within 3000 cycles, with the partner's timer off", what));
+    partner.replay_timeout = 1500;
+    drain(3000);
+  endtask
+
+  // Episode 1's request waits while phy_tx_ready is low. Payload s then commits and closes it,
+  // and s+1 opens episode 2: rolled back after a miscorrection, lost so that s+2 arrives ahead,
+  // or clean with a bad CRC field. The PHY grant returns so that the port's first header is
+  // loaded offset cycles after the cycle in which episode 2 opens. A later header must carry
+  // episode 2's request, and the partner's timer is off.
+  task automatic second_request(input int variant, input int offset, input int latency);
+    string what;
+    longint number;
+    longint start;
+    longint arrival;
+    longint opened;
+    longint header;
+    int unsigned id;
+    int unsigned last;
+    int first;
+    if (variant == 0) what = "rollback";
+    else if (variant == 1) what = "flit ahead";
+    else what = "arrival CRC failure";
+    what = $sformatf("episode 2 from a %s, header offset %0d", what, offset);
+    traffic(0, 0);
+    partner.replay_timeout = 0;
+    partner.ready_low = 1'b1;
+    link_cycles(40);
+    number = partner.next_seq;
+    id = generated[TO_FABRIC];
+    last = variant == 1 ? id + 2 : id + 1;
+    first = partner.port_log.size();
+
+    // slot 1 a null flit with an uncorrectable codeword, slots 2 to 7 clean null flits, slot 8
+    // payload s and slot 9 s+1, followed by s+2 in slot 10 when s+1 is lost
+    partner.send_channel.plan(misti_tb_channel::NONE);
+    if (variant == 0) begin
+      partner.send_channel.plan(misti_tb_channel::PATTERN, MISCORRECTED_PATTERN);
+    end else if (variant == 1) begin
+      partner.send_channel.plan(misti_tb_channel::LOSE);
+      partner.send_channel.plan(misti_tb_channel::NONE);
+    end else begin
+      partner.send_channel.plan(misti_tb_channel::CRC_ONLY);
+    end
+    partner_slot(start);
+    partner.inject.push_back(with_pattern(partner.quiet_flit(), UNCORRECTABLE_PATTERN));
+
+    // A rollback opens its episode in the cycle before fab_rx_bad, and a clean flit in the cycle
+    // of its forwarding decision, 3 cycles before its beat 0 would reach the fabric. A grant
+    // sample in cycle c starts a flit in cycle c+8.
+    arrival = variant == 1 ? start + 87 : start + 79;
+    opened = variant == 0 ? arrival + latency + 5 : arrival + latency - 3;
+    fork
+      partner_payloads(start, 8, variant == 1 ? 3 : 2);
+      begin
+        wait_cycle(opened + offset - 12);
+        partner.ready_low = 1'b0;
+      end
+    join
+    wait_good(last, last, 600);
+
+    // the cycles, as seen at the ports
+    if (variant == 0) opened = sink.bad_cycle.exists(id + 1) ? sink.bad_cycle[id + 1] - 1 : -1;
+    else opened = arrivals.exists(last) ? arrivals[last][0].cycle + latency - 3 : -1;
+    header = partner.port_log.size() > first ? partner.port_log[first].start + 3 : -1;
+    if (opened < 0 || header < 0) begin
+      fail($sformatf("%s: flit %0d never reached the port or the fabric, or the port sent nothing", what, (last - id + number) % 256));
+    end else if (header - opened != offset) begin
+      fail($sformatf("%s: the port's first header is loaded %0d cycles after episode 2 opens", what, header - opened));
+    end else if (requests_after(first, opened, int'((number + 1) % 256)) == 0) begin
+      fail($sformatf("%s: episode 2 opened in cycle %0d and the first header was loaded in cycle %0d, but no later header carries a replay request from %0d",
+                     what, opened, header, (number + 1) % 256));
+    end
+    if (!sink.good_cycle.exists(last)) begin
+      fail($sformatf("%s: flit %0d not delivered good within 600 cycles, with the partner's timer off", what, (number + last - id) % 256));
+    end
+    link_cycles(100);
+  endtask
+
+  // A copy of g with symbol errors whose verdict follows the rollback of g+1 is a duplicate
+  // like any other. It follows g+1 and a null flit while fab_rx_ready is low (with or without
+  // errors), or, with ready high, a copy of g+1 or of g follows g+1 in the next slot and is
+  // decided on the edge of the rollback.
+  task automatic duplicate_behind_rollback(input bit held, input bit errors, input bit copy_newer);
+    string what;
+    longint number;
+    longint start;
+    int unsigned id;
+    flit_t copy;
+    if (copy_newer) what = "copy of g+1";
+    else what = "copy of g";
+    if (errors) what = {what, " with symbol errors"};
+    else what = {what, " without symbol errors"};
+    if (held) what = {what, " behind a held rollback"};
+    else what = {what, " decided on the rollback edge"};
+    traffic(0, 0);
+    link_cycles(100);
+
+    // g delivered good
+    number = partner.next_seq;
+    id = generated[TO_FABRIC];
+    partner_slot(start);
+    partner_payloads(start, 1, 1);
+    link_cycles(60);
+    if (!sink.good_cycle.exists(id)) fail($sformatf("%s: flit %0d not delivered good", what, number % 256));
+    snapshot();
+    sink.hold_low = held;
+    link_cycles(20);
+
+    // g+1 miscorrected, then the copy, after a null flit when held
+    copy = partner.copy_flit(copy_newer ? number + 1 : number, copy_newer ? id + 1 : id);
+    if (errors) copy = with_errors(copy);
+    partner.send_channel.plan(misti_tb_channel::PATTERN, MISCORRECTED_PATTERN);
+    partner_slot(start);
+    partner_payloads(start, 1, 1);
+    if (held) wait_cycle(start + 20);
+    partner.inject.push_back(copy);
+    link_cycles(100);
+    sink.hold_low = 1'b0;
+    wait_good(id + 1, id + 1, 1000);
+    link_cycles(100);
+    if (!sink.good_cycle.exists(id + 1)) fail($sformatf("%s: flit %0d not delivered good", what, (number + 1) % 256));
+    expect_delta(CNT_DUPLICATES, 1, what);
+  endtask
+
+  task automatic request_recovery();
+    int latency;
+    if (partner.send_channel.pattern_class(UNCORRECTABLE_PATTERN) != misti_tb_channel::CLASS_UNCORRECTABLE ||
+        partner.send_channel.pattern_class(MISCORRECTED_PATTERN) != misti_tb_channel::CLASS_MISCORRECTED) begin
+      fail("stored error patterns 0 and 16 are not an uncorrectable and a miscorrected one");
+    end
+    for (int variant = 0; variant < 3; variant++) request_in_open_episode(variant);
+    request_after_held_rollback();
+    request_after_init_episode();
+    receive_latency(latency);
+    for (int variant = 0; variant < 3; variant++) begin
+      for (int offset = -4; offset <= 2; offset++) second_request(variant, offset, latency);
+    end
+    partner.replay_timeout = 1500;
+    drain(2000);
+    duplicate_behind_rollback(1'b1, 1'b1, 1'b0);
+    duplicate_behind_rollback(1'b1, 1'b0, 1'b0);
+    duplicate_behind_rollback(1'b0, 1'b1, 1'b1);
+    duplicate_behind_rollback(1'b0, 1'b1, 1'b0);
+    drain(2000);
+  endtask
+
+  // Transmit slots of the port in the log from entry first on: those that start from cycle
+  // window_start to window_end, the replayed flits among them, and replay starts in every slice
+  // of slice cycles. A replayed flit has a number that was sent before, and a replay starts
+  // where a number does not follow the one before it.
+  task automatic check_replays(input int first, input longint window_start, input longint window_end, input int slice);
+    longint number;
+    longint previous;
+    longint highest;
+    longint last_start;
+    longint gap;
+    int slots;
+    int replayed;
+    int nulls;
+    int starts;
+    int slice_starts [];
+    bit known;
+    bit in_window;
+    slice_starts = new[int'((window_end - window_start) / slice)];
+    slots = 0;
+    replayed = 0;
+    nulls = 0;
+    starts = 0;
+    known = 1'b0;
+    previous = 0;
+    highest = 0;
+    last_start = window_start;
+    gap = 0;
+    for (int i = first; i < partner.port_log.size(); i++) begin
+      in_window = partner.port_log[i].start >= window_start && partner.port_log[i].start < window_end;
+      if (in_window) slots++;
+      if (partner.port_log[i].flit_type != TYPE_PAYLOAD) begin
+        if (in_window) nulls++;
+        continue;
+      end
+      number = known ? partner.unwrap(previous, partner.port_log[i].seq) : longint'(partner.port_log[i].seq);
+      if (known && number <= highest && in_window) replayed++;
+      if (known && number <= previous && in_window) begin
+        starts++;
+        if (partner.port_log[i].start - last_start > gap) gap = partner.port_log[i].start - last_start;
+        last_start = partner.port_log[i].start;
+        if ((partner.port_log[i].start - window_start) / slice < slice_starts.size()) slice_starts[(partner.port_log[i].start - window_start) / slice]++;
+      end
+      if (!known || number > highest) highest = number;
+      previous = number;
+      known = 1'b1;
+    end
+    if (window_end - last_start > gap) gap = window_end - last_start;
+    note($sformatf("full-load window: %0d transmit slots, %0d replayed (%0.1f%%), %0d new, %0d null; %0d replay starts, at most %0d cycles apart",
+                   slots, replayed, 100.0 * replayed / (slots > 0 ? slots : 1), slots - replayed - nulls, nulls, starts, gap));
+    foreach (slice_starts[k]) begin
+      if (slice_starts[k] == 0) fail($sformatf("full-load window: no replay starts in cycles %0d to %0d", window_start + k * slice, window_start + (k + 1) * slice - 1));
+    end
+  endtask
+
   // Runs
   task automatic run_workload();
     real rate [2];
     real slower;
+    longint window_start;
+    int first;
+    int starts;
+    int nulls;
     bring_up();
     partner.send_channel.errors_per_codeword = 2;
     traffic(1, 1);
     link_cycles(400);
 
+    // Transmitter replaying as well: requests every 24 flits, acknowledges 12 behind. The window
+    // opens once replays have started, so that it holds full load alone for the power analysis.
+    first = partner.port_log.size();
+    partner.ack_lag = 12;
+    partner.request_every = 24;
+    starts = partner.replay_starts_seen;
+    for (int waited = 0; waited < 2000 && partner.replay_starts_seen < starts + 2; waited++) link_cycles(1);
+    checks.expect_continuous = 1'b1;
+    nulls = partner.sent_null;
+    window_start = cycle;
+    $display("FIGURE full_load_start_ns %0d", longint'($realtime));
+    link_cycles(6000);
+    checks.expect_continuous = 1'b0;
+    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
+    if (partner.replay_starts_seen < 5) fail($sformatf("only %0d replays seen under full load", partner.replay_starts_seen));
+    if (partner.sent_null != nulls) fail($sformatf("partner sent %0d null flits in the full-load window", partner.sent_null - nulls));
+    check_replays(first, window_start, cycle, 500);
+    partner.request_every = 0;
+    partner.ack_lag = 0;
+    link_cycles(600);
+
     // sustained window with no replay in either direction
     checks.expect_continuous = 1'b1;
     sink.stalled_recently = 1'b0;
     sink.measure = 1'b1;
     tx_measure = 1'b1;
     open_window();
-    $display("FIGURE full_load_start_ns %0d", longint'($realtime));
     link_cycles(3000);
     window_open = 1'b0;
     sink.measure = 1'b0;
     tx_measure = 1'b0;
+    checks.expect_continuous = 1'b0;
     rate[TO_PARTNER] = window_rate(TO_PARTNER);
     rate[TO_FABRIC] = window_rate(TO_FABRIC);
     note($sformatf("cycles per flit: %0.3f to the partner, %0.3f to the fabric", rate[TO_PARTNER], rate[TO_FABRIC]));
     if (sink.latency_max != sink.latency_min) fail($sformatf("receive latency varies from %0d to %0d cycles", sink.latency_min, sink.latency_max));
     note($sformatf("transmit latency from fab_tx beat 0 to phy_tx_start: %0d to %0d cycles", tx_latency_min, tx_latency_max));
     if (tx_latency_max != tx_latency_min || tx_latency_max < 0) fail("transmit latency is not fixed");
-
-    // transmitter replaying as well: requests every 24 flits, acknowledges 12 behind
-    partner.ack_lag = 12;
-    partner.request_every = 24;
-    checks.expect_continuous = 1'b1;
-    link_cycles(3000);
-    checks.expect_continuous = 1'b0;
-    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
-    if (partner.replay_starts_seen < 5) fail($sformatf("only %0d replays seen under full load", partner.replay_starts_seen));
-    partner.request_every = 0;
-    partner.ack_lag = 0;
     partner.send_channel.errors_per_codeword = 0;
     drain(3000);
 
@@ -1463,6 +1913,7 @@
     if (sink.bad_flits < 16) fail($sformatf("%0d flits marked bad, expected one at least for each of 16 root-count errors", sink.bad_flits));
     stored_bit_flip(1'b0, 1, 50, "flip in a clean flit");
     expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), -1, 20, 0, partner.requests_sent, 0, 0, 0, -1}, "rollback");
+    request_recovery();
     final_checks("rollback");
   endtask
 
--- a/tb/misti_tb_fabric_sink.sv
+++ b/tb/misti_tb_fabric_sink.sv
@@ -28,6 +28,7 @@
   int abandoned = 0;
   bit bad_ids [int unsigned];
   longint good_cycle [int unsigned];
+  longint bad_cycle [int unsigned];
   bit measure = 1'b0;
   int latency_max = -1;
   int latency_min = 1000;
@@ -116,6 +117,7 @@
     if (flagged) begin
       bad_flits++;
       bad_ids[id] = 1'b1;
+      if (!bad_cycle.exists(id)) bad_cycle[id] = cycle;
       if (payload_direction(collected) != TO_FABRIC || collected != payload(id, TO_FABRIC)) corrupted_bad_flits++;
       return;
     end
--- a/tb/misti_tb_partner.sv
+++ b/tb/misti_tb_partner.sv
@@ -28,6 +28,7 @@
   int request_every = 0;
   int replay_timeout = 1500;
   int ready_pause_percent = 0;
+  bit ready_low = 1'b0;
   bit expect_clean = 1'b1;
   bit check_acks = 1'b1;
   bit bench_mode = 1'b1;
@@ -283,6 +284,15 @@
     return encode(payload(id, DIRECTION), head);
   endfunction
 
+  // Payload flit number again, as sent before with body id, and with the acknowledge last sent
+  function automatic flit_t copy_flit(longint number, int unsigned id);
+    logic [63:0] head;
+    head = header(TYPE_PAYLOAD, int'(number % 256), int'(max_ack_sent % 256), 1'b0);
+    head[31:24] = own_tag;
+    head[39:32] = partner_tag;
+    return encode(payload(id, DIRECTION), head);
+  endfunction
+
   // A null flit with the acknowledge last sent, which changes nothing at the port
   function automatic flit_t quiet_flit();
     logic [63:0] head;
@@ -407,7 +417,7 @@
         rx_ready = 1'b0;
         repeat ($urandom_range(12, 1)) @(negedge clk);
       end
-      rx_ready = 1'b1;
+      rx_ready = !ready_low;
     end
   end
 
