--- a/rtl/misti_apb_slave.sv
+++ b/rtl/misti_apb_slave.sv
@@ -26,7 +26,7 @@
   input  logic [31:0] response_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_0102;
 
   localparam logic [4:0] INDEX_CTRL = 5'd1;
   localparam logic [4:0] INDEX_REPLAY_TIMEOUT = 5'd2;
--- a/rtl/misti_rx_control.sv
+++ b/rtl/misti_rx_control.sv
@@ -101,6 +101,7 @@
   localparam logic [1:0] STATE_DOWN = 2'd0;
   localparam logic [1:0] STATE_INIT_RESP = 2'd2;
   localparam logic [1:0] STATE_RUN = 2'd3;
+  localparam logic [1:0] TYPE_NULL = 2'd0;
   localparam logic [1:0] TYPE_PAYLOAD = 2'd1;
 
   logic flush;
@@ -368,7 +369,7 @@
   always_ff @(posedge clk) begin
     if (stage) begin
       staged_record_q <= decided_record;
-      staged_poison_q <= rollback;
+      staged_poison_q <= rollback & forward;
       staged_peer_enable_q <= ~pend_clean_q & ~stale;
     end
   end
@@ -455,16 +456,16 @@
   always_ff @(posedge clk) begin
     if (start || engine_resolve || rollback || cancel_peer || flush) begin
       if (queue_start) begin
-        engine_poison_q <= head_poison | rollback;
+        engine_poison_q <= head_poison | (rollback & head_record.deliver);
         engine_peer_enable_q <= head_peer_enable & ~cancel_peer;
       end else if (bypass_start) begin
         engine_poison_q <= 1'b0;
         engine_peer_enable_q <= 1'b0;
       end else if (engine_resolve) begin
-        engine_poison_q <= rollback;
+        engine_poison_q <= rollback & forward;
         engine_peer_enable_q <= ~pend_clean_q & ~stale;
       end else begin
-        engine_poison_q <= engine_poison_q | rollback | flush;
+        engine_poison_q <= engine_poison_q | (rollback & engine_deliver_q) | flush;
         engine_peer_enable_q <= engine_peer_enable_q & ~cancel_peer & ~flush;
       end
     end
@@ -510,7 +511,7 @@
 
   always_ff @(posedge clk) begin
     if (engine_end) begin
-      verdict_poison_q <= engine_poison_q | rollback | flush;
+      verdict_poison_q <= engine_poison_q | (rollback & engine_deliver_q) | flush;
       verdict_peer_enable_q <= engine_peer_enable_q & ~cancel_peer & ~flush;
     end else if (cancel_peer || flush) begin
       verdict_poison_q <= verdict_poison_q | flush;
@@ -548,12 +549,32 @@
   assign crc_fail_verdict = verdict_valid & verdict_crc_fail & (verdict_corrected != 3'd0);
   assign buffer_fault_verdict = verdict_valid & verdict_crc_fail & (verdict_corrected == 3'd0);
 
-  // expected numbers and replay episodes
+  // expected numbers, replay episodes and the request flag
   logic episode_q;
   logic request_pending_q;
-  logic episode_open;
-
-  assign episode_open = (open_decided | open_verdict) & ~(episode_q & ~commit);
+  logic request_set_last_q;
+  logic answer_wait_q;
+  logic episode_busy;
+  logic answer_seen;
+  logic request_set;
+  logic request_clear;
+
+  // The partner has answered the last request once the flit that it asked for arrives, or a
+  // good null flit shows that it has nothing to replay. Only then may a further failure in the
+  // same episode ask again, so a burst of failures restarts the partner's replay at most once
+  // for each answer.
+  assign episode_busy = episode_q & ~commit;
+  assign answer_seen = decide & accepting & ~request_pending_q
+                     & ((is_payload & (header_seq == expected_q)) | (clean_good & ~stale & (header_type == TYPE_NULL)));
+
+  // A flit dropped for lack of a slot asks only when no episode is open, because under long
+  // back-pressure the partner's replays are dropped again and would restart it at each arrival.
+  assign request_set = ((open_verdict | (open_decided & pend_has_slot_q)) & (~episode_busy | ~answer_wait_q | answer_seen))
+                     | (open_decided & ~pend_has_slot_q & ~episode_busy);
+
+  // The header loaded in the previous cycle read the flag before that cycle's set, so its
+  // tx_request_sent must not clear a request that arrived in the same cycle.
+  assign request_clear = tx_request_sent & ~request_set_last_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
@@ -561,12 +582,16 @@
       expected_spec_q <= 8'd0;
       episode_q <= 1'b0;
       request_pending_q <= 1'b0;
+      request_set_last_q <= 1'b0;
+      answer_wait_q <= 1'b0;
     end else begin
       if (commit) expected_q <= expected_q + 8'd1;
       if (rollback) expected_spec_q <= expected_q;
       else if (decide && forward) expected_spec_q <= expected_spec_q + 8'd1;
-      episode_q <= (episode_q & ~commit) | open_decided | open_verdict;
-      request_pending_q <= (request_pending_q & ~tx_request_sent) | episode_open;
+      episode_q <= episode_busy | open_decided | open_verdict;
+      request_pending_q <= (request_pending_q & ~request_clear) | request_set;
+      request_set_last_q <= request_set;
+      answer_wait_q <= request_set | (answer_wait_q & ~answer_seen);
     end
   end
 
--- a/rtl/misti_rx_record_queue.sv
+++ b/rtl/misti_rx_record_queue.sv
@@ -2,7 +2,7 @@
 // The head feeds the main root bank load and the read engine straight from flops, and the
 // seven entries behind it are written in place and moved into the head on a pop. The poison
 // and peer enable flags sit beside the records, because a rollback marks every waiting record
-// and a newer acknowledge cancels every waiting one in a single cycle.
+// that is delivered and a newer acknowledge cancels every waiting one in a single cycle.
 module misti_rx_record_queue
   import misti_rx_pkg::*;
 (
@@ -63,13 +63,13 @@
   always_ff @(posedge clk) begin
     if (head_from_body || head_from_push || poison_all || cancel_peer) begin
       if (head_from_body) begin
-        head_poison_q <= poison_q[read_pointer_q] | poison_all;
+        head_poison_q <= poison_q[read_pointer_q] | (poison_all & entry_q[read_pointer_q].deliver);
         head_peer_enable_q <= peer_enable_q[read_pointer_q] & ~cancel_peer;
       end else if (head_from_push) begin
-        head_poison_q <= push_poison | poison_all;
+        head_poison_q <= push_poison | (poison_all & push_record.deliver);
         head_peer_enable_q <= push_peer_enable & ~cancel_peer;
       end else begin
-        head_poison_q <= head_poison_q | poison_all;
+        head_poison_q <= head_poison_q | (poison_all & head_q.deliver);
         head_peer_enable_q <= head_peer_enable_q & ~cancel_peer;
       end
     end
@@ -94,7 +94,7 @@
 
     always_ff @(posedge clk) begin
       if (write_here || poison_all || cancel_peer) begin
-        poison_q[e] <= write_here ? push_poison | poison_all : poison_q[e] | poison_all;
+        poison_q[e] <= write_here ? push_poison | (poison_all & push_record.deliver) : poison_q[e] | (poison_all & entry_q[e].deliver);
         peer_enable_q[e] <= write_here ? push_peer_enable & ~cancel_peer : peer_enable_q[e] & ~cancel_peer;
       end
     end
--- a/model/murphi/receive_pipeline.m
+++ b/model/murphi/receive_pipeline.m
@@ -17,6 +17,27 @@
   -- true commits a clean forwarded flit at its decision, as in release 1.0
   CLEAN_COMMIT_AT_DECISION: false;
 
+  -- true adds replay episodes, the request flag and the transmit side's header loads, and
+  -- leaves out stale flits and the partner's acknowledges and requests, which never touch them
+  REPLAY_REQUESTS: false;
+
+  -- true asks for replay only while no episode is open, as in release 1.1
+  EPISODE_REQUEST: false;
+
+  -- true lets every failure of a flit with a slot ask for replay without waiting for the
+  -- partner's answer, as first written for release 1.2
+  EVERY_FAILURE_REQUESTS: false;
+
+  -- true lets the flag sent in a header clear a request set in the cycle of that header's
+  -- load, as in release 1.1
+  CLEAR_ON_SENT: false;
+
+  -- true lets every flit dropped for lack of a slot ask for replay
+  DROP_ALWAYS_REQUESTS: false;
+
+  -- true asks for replay on a duplicate as on a flit ahead, as first written
+  DUPLICATE_REQUESTS: false;
+
 type
   index_t: 0..RECORDS-1;
   fill_t: 0..RECORDS;
@@ -29,6 +50,19 @@
   class_t: enum { WAITING, FORWARD, DUPLICATE, AHEAD, NOT_PAYLOAD, KNOWN_BAD, STALE };
   ack_state_t: enum { ACK_WAIT, ACK_TAKEN, ACK_CANCELLED };
 
+  -- what a decision or verdict means for the replay request
+  failure_t: enum { NO_FAILURE, FAILED, FOUND_AHEAD, FOUND_DUPLICATE };
+
+  -- events of one edge for the episode and the request flag
+  events_t: record
+    failure: boolean;
+    dropped_failure: boolean;
+    duplicate: boolean;
+    dropped_duplicate: boolean;
+    commit: boolean;
+    answer: boolean;
+  end;
+
   -- one decode record; read counts edges since beat 0 was sampled, 9 is the verdict
   record_t: record
     payload: boolean;
@@ -48,13 +82,18 @@
     committed: boolean;
   end;
 
-  -- header of a flit that found no free buffer slot
+  -- header of a flit that found no free buffer slot. Only a clean one is decided on: a
+  -- failed arrival CRC, or a payload flit classified against the speculative number. The
+  -- number of every payload flit is kept for the answer to a request.
   dropped_t: record
     valid: boolean;
     age: 0..6;
     ack: ack_t;
     request: boolean;
     usable: boolean;
+    crc_failed: boolean;
+    payload: boolean;
+    seq: seq_t;
   end;
 
   arrival_t: enum { NO_FLIT, NULL_FLIT, PAYLOAD_FLIT, STALE_NULL, STALE_PAYLOAD };
@@ -73,6 +112,20 @@
   gap: gap_t;
   delivered_next: seq_t;
 
+  -- replay episode and request flag; clear_next is set when the transmit side's sent flag
+  -- clears the request on the next edge
+  episode: boolean;
+  request_pending: boolean;
+  clear_next: boolean;
+  answer_wait: boolean;
+
+  -- A request-setting event leaves a request owed until a header loaded after it carries the
+  -- flag. answer_due records a carried request whose answer has not arrived, and
+  -- dropped_asked a request from a dropped flit since the last commit.
+  owed: boolean;
+  answer_due: boolean;
+  dropped_asked: boolean;
+
 function seq_diff(a: seq_t; b: seq_t): seq_t;
 begin
   return (a + SEQ_COUNT - b) % SEQ_COUNT;
@@ -119,6 +172,47 @@
          & (r.class != FORWARD | r.read = 9 | (r.clean & CLEAN_COMMIT_AT_DECISION));
 end;
 
+-- events of a decision or verdict, by whether the flit holds a buffer slot
+
+procedure note_failure(f: failure_t; has_slot: boolean; var ev: events_t);
+begin
+  if f = FAILED | f = FOUND_AHEAD then
+    if has_slot then
+      ev.failure := true;
+    else
+      ev.dropped_failure := true;
+    end;
+  elsif f = FOUND_DUPLICATE then
+    if has_slot then
+      ev.duplicate := true;
+    else
+      ev.dropped_duplicate := true;
+    end;
+  end;
+end;
+
+-- a flit decided at edge 6 without a read: a clean one
+function decided_failure(r: record_t): failure_t;
+begin
+  if !r.good then
+    return FAILED;
+  elsif r.class = AHEAD then
+    return FOUND_AHEAD;
+  elsif r.class = DUPLICATE then
+    return FOUND_DUPLICATE;
+  end;
+  return NO_FAILURE;
+end;
+
+-- the verdict of a flit with errors that was not forwarded
+function verdict_failure(r: record_t): failure_t;
+begin
+  if r.class = FORWARD then
+    return NO_FAILURE;
+  end;
+  return decided_failure(r);
+end;
+
 -- Sequence numbers and acknowledges are kept relative to the committed number and to
 -- the newest acknowledge taken, which are therefore always 0, so that states that differ
 -- only by an offset merge.
@@ -130,6 +224,9 @@
       queue[i].seq := seq_diff(queue[i].seq, 1);
     end;
   end;
+  if dropped.valid & REPLAY_REQUESTS & dropped.payload then
+    dropped.seq := seq_diff(dropped.seq, 1);
+  end;
   expected_spec := seq_diff(expected_spec, 1);
   sender_seq := seq_diff(sender_seq, 1);
   delivered_next := seq_diff(delivered_next, 1);
@@ -185,7 +282,7 @@
 
 -- commit in arrival order
 
-procedure commit_ready();
+procedure commit_ready(var ev: events_t);
 var stop: boolean;
 begin
   stop := false;
@@ -197,8 +294,10 @@
           if queue[i].good & !queue[i].marked then
             assert queue[i].seq = 0 "commit out of order";
             renumber_seq();
-          elsif !queue[i].good then
+            ev.commit := true;
+          elsif !queue[i].good & !queue[i].marked then
             -- rollback: every younger forwarded flit leaves marked bad
+            ev.failure := true;
             expected_spec := 0;
             for j: index_t do
               if j > i & j < fill & queue[j].class = FORWARD then
@@ -232,18 +331,89 @@
   settle_header(i);
 end;
 
+-- A flit that fails or is found ahead opens an episode and asks for replay, and a duplicate
+-- does neither. A flit with a slot asks when no episode is open or when the partner has
+-- answered the last request, and a flit dropped for lack of a slot asks only when no episode
+-- is open. A commit on the same edge counts as no episode. The transmit side may load a header
+-- on any edge, and that header carries the flag as it was before the edge.
+
+procedure request_edge(ev: events_t; load: boolean);
+var open_gate: boolean;
+    answered: boolean;
+    failure: boolean;
+    dropped_failure: boolean;
+    request_set: boolean;
+    dropped_set: boolean;
+    carried: boolean;
+    covered: boolean;
+begin
+  failure := ev.failure | (ev.duplicate & DUPLICATE_REQUESTS);
+  dropped_failure := ev.dropped_failure | (ev.dropped_duplicate & DUPLICATE_REQUESTS);
+  open_gate := !episode | ev.commit;
+  answered := !answer_wait | ev.answer | EVERY_FAILURE_REQUESTS;
+  if EPISODE_REQUEST then
+    request_set := (failure | dropped_failure) & open_gate;
+    dropped_set := dropped_failure & open_gate;
+  else
+    dropped_set := dropped_failure & (open_gate | DROP_ALWAYS_REQUESTS);
+    request_set := (failure & (open_gate | answered)) | dropped_set;
+  end;
+
+  -- a duplicate never sets the flag
+  assert !request_set | ev.failure | ev.dropped_failure "duplicate asks for replay";
+
+  -- at most one request from dropped flits between commits
+  if ev.commit then
+    dropped_asked := false;
+  end;
+  if dropped_set then
+    assert !dropped_asked "dropped flits ask for replay twice without a commit";
+    dropped_asked := true;
+  end;
+
+  -- no restart without an answer
+  carried := load & request_pending;
+  assert !request_set | open_gate | ev.answer | !(answer_due | carried)
+    "replay requested again in an episode before the last request was answered";
+
+  -- A set request stays owed until a later header carries it. An event on the edge of a
+  -- header load, or while a carried request waits for its answer, owes nothing more, because
+  -- that replay starts at or before the failed number.
+  covered := carried | (answer_due & !ev.answer);
+  owed := ((ev.failure | (ev.dropped_failure & open_gate)) & !covered) | request_set
+          | (owed & !carried);
+  answer_due := carried | (answer_due & !ev.answer);
+
+  -- flag, answer wait and episode
+  if clear_next then
+    request_pending := false;
+  end;
+  request_pending := request_pending | request_set;
+  clear_next := carried & (CLEAR_ON_SENT | !request_set);
+  answer_wait := request_set | (answer_wait & !ev.answer);
+  episode := (episode & !ev.commit) | failure | dropped_failure;
+end;
+
 -- One clock edge. Classification runs before the commits of the same edge, so a flit
 -- forwarded on the edge of a rollback is marked by it, as the registers behave. A clean flit
 -- is judged by its arrival CRC on the edge of its forwarding decision (edge 6 with four
 -- solvers), where its header is taken, and a forwarded one commits with its read verdict.
 
 procedure clock_edge(arrival: arrival_t; clean: boolean; good: boolean; request: boolean;
-                     new_ack: boolean; ready: boolean; read_fault: boolean);
+                     new_ack: boolean; ready: boolean; read_fault: boolean; load: boolean);
 var blocked: boolean;
     behind: seq_t;
     stale: boolean;
     header_ack: ack_t;
+    ev: events_t;
+    dropped_failure: failure_t;
 begin
+  ev.failure := false;
+  ev.dropped_failure := false;
+  ev.duplicate := false;
+  ev.dropped_duplicate := false;
+  ev.commit := false;
+  ev.answer := false;
 
   -- edge 6, clean verdict and forwarding decision of each record
   for i: index_t do
@@ -270,7 +440,49 @@
             queue[i].class := AHEAD;
           end;
         end;
+        if queue[i].clean then
+          note_failure(decided_failure(queue[i]), true, ev);
+        end;
+
+        -- The flit numbered as committed, or a good null flit, answers a request once the
+        -- flag has been sent.
+        if REPLAY_REQUESTS & !request_pending & !queue[i].stale
+           & (queue[i].payload -> queue[i].seq = 0)
+           & (!queue[i].payload -> queue[i].clean & queue[i].good) then
+          ev.answer := true;
+        end;
+      end;
+    end;
+  end;
+
+  -- edge 6 of a dropped flit, against the same speculative number
+  if dropped.valid & dropped.age < 6 then
+    dropped.age := dropped.age + 1;
+    if dropped.age = 6 then
+      dropped_failure := NO_FAILURE;
+      if !REPLAY_REQUESTS then
+        -- nothing to decide
+      elsif dropped.crc_failed then
+        dropped_failure := FAILED;
+      elsif dropped.usable & dropped.payload then
+        behind := seq_diff(expected_spec, dropped.seq);
+        if behind >= 1 & behind <= SEQ_COUNT / 2 then
+          dropped_failure := FOUND_DUPLICATE;
+        else
+          dropped_failure := FOUND_AHEAD;
+        end;
+      end;
+      note_failure(dropped_failure, false, ev);
+      if REPLAY_REQUESTS & !request_pending
+         & (dropped.payload -> dropped.seq = 0)
+         & (!dropped.payload -> dropped.usable) then
+        ev.answer := true;
+      end;
+      if dropped.usable then
+        take_header(dropped.ack, dropped.request, fill);
       end;
+      undefine dropped;
+      dropped.valid := false;
     end;
   end;
 
@@ -284,6 +496,7 @@
         end;
         if !queue[i].clean then
           verdict(i);
+          note_failure(verdict_failure(queue[i]), true, ev);
         end;
         if queue[i].class = FORWARD & queue[i].good & !queue[i].marked then
           assert !read_fault "flit delivered good after a faulty read";
@@ -294,7 +507,7 @@
       end;
     end;
   end;
-  commit_ready();
+  commit_ready(ev);
 
   -- next read in arrival order, beat 0 sampled at edge 6 at the earliest, 7 edges apart
   if read_spacing > 0 then
@@ -314,17 +527,9 @@
     end;
   end;
 
-  -- header of a dropped flit, taken at edge 6 when clean
-  if dropped.valid then
-    if dropped.age = 6 then
-      if dropped.usable then
-        take_header(dropped.ack, dropped.request, fill);
-      end;
-      undefine dropped;
-      dropped.valid := false;
-    else
-      dropped.age := dropped.age + 1;
-    end;
+  -- replay episode and request flag
+  if REPLAY_REQUESTS then
+    request_edge(ev, load);
   end;
 
   -- arrival: the input register loads beat 7 at edge 1
@@ -352,6 +557,13 @@
       dropped.ack := header_ack;
       dropped.request := request;
       dropped.usable := clean & good & (!stale | IGNORE_TAGS);
+      if REPLAY_REQUESTS then
+        dropped.crc_failed := clean & !good;
+        dropped.payload := arrival = PAYLOAD_FLIT;
+        if dropped.payload then
+          dropped.seq := sender_seq;
+        end;
+      end;
       if arrival = PAYLOAD_FLIT then
         sender_seq := (sender_seq + 1) % SEQ_COUNT;
       end;
@@ -396,49 +608,56 @@
   sender_ack := 0;
   gap := 8;
   delivered_next := 0;
+  episode := false;
+  request_pending := false;
+  clear_next := false;
+  answer_wait := false;
+  owed := false;
+  answer_due := false;
+  dropped_asked := false;
 end;
 
 -- A faulty read is chosen on the edge where a forwarded flit's read ends, and fails its verdict
-ruleset ready: boolean; read_fault: boolean do
+ruleset ready: boolean; read_fault: boolean; load: boolean do
 
   rule "edge, no flit"
-    !read_fault | read_ends()
+    (!read_fault | read_ends()) & (!load | request_pending)
   ==>
   begin
-    clock_edge(NO_FLIT, true, true, false, false, ready, read_fault);
+    clock_edge(NO_FLIT, true, true, false, false, ready, read_fault, load);
   end;
 
   ruleset clean: boolean; good: boolean; request: boolean; new_ack: boolean do
     rule "edge, null flit arrives"
       gap = 8 & (good | !request) & (good | !new_ack) & ack_near(new_ack)
-        & (!read_fault | read_ends())
+        & (!read_fault | read_ends()) & (!load | request_pending) & (!REPLAY_REQUESTS | (!request & !new_ack))
     ==>
     begin
-      clock_edge(NULL_FLIT, clean, good, request, new_ack, ready, read_fault);
+      clock_edge(NULL_FLIT, clean, good, request, new_ack, ready, read_fault, load);
     end;
 
     rule "edge, payload flit arrives"
       gap = 8 & (good | !request) & (good | !new_ack) & ack_near(new_ack) & sender_near()
-        & (!read_fault | read_ends())
+        & (!read_fault | read_ends()) & (!load | request_pending) & (!REPLAY_REQUESTS | (!request & !new_ack))
     ==>
     begin
-      clock_edge(PAYLOAD_FLIT, clean, good, request, new_ack, ready, read_fault);
+      clock_edge(PAYLOAD_FLIT, clean, good, request, new_ack, ready, read_fault, load);
     end;
 
     rule "edge, stale null flit arrives"
-      gap = 8 & !new_ack
-        & (!read_fault | read_ends())
+      gap = 8 & !new_ack & !REPLAY_REQUESTS
+        & (!read_fault | read_ends()) & (!load | request_pending)
     ==>
     begin
-      clock_edge(STALE_NULL, clean, good, request, false, ready, read_fault);
+      clock_edge(STALE_NULL, clean, good, request, false, ready, read_fault, load);
     end;
 
     rule "edge, stale payload flit arrives"
-      gap = 8 & !new_ack
-        & (!read_fault | read_ends())
+      gap = 8 & !new_ack & !REPLAY_REQUESTS
+        & (!read_fault | read_ends()) & (!load | request_pending)
     ==>
     begin
-      clock_edge(STALE_PAYLOAD, clean, good, request, false, ready, read_fault);
+      clock_edge(STALE_PAYLOAD, clean, good, request, false, ready, read_fault, load);
     end;
   end;
 end;
@@ -463,3 +682,6 @@
 
 invariant "speculation returns to the committed number when idle"
   fill = 0 -> expected_spec = 0 & delivered_next = 0;
+
+invariant "an owed replay request waits in the flag"
+  owed -> request_pending;
--- a/model/murphi/run.sh
+++ b/model/murphi/run.sh
@@ -15,8 +15,19 @@
 mkdir -p "$out"
 
 status=0
-for name in link_protocol transmit_pipeline receive_pipeline; do
-    rumur --colour off --threads "$threads" --output "$out/$name.c" "$here/$name.m"
+for name in link_protocol transmit_pipeline receive_pipeline receive_requests; do
+    # The receive model runs a second time with its replay requests, because both at once
+    # take longer than the limit.
+    model=$here/$name.m
+    if [ "$name" = receive_requests ]; then
+        model=$out/$name.m
+        sed 's/^  REPLAY_REQUESTS: false;/  REPLAY_REQUESTS: true;/' "$here/receive_pipeline.m" > "$model"
+        if ! grep -q '^  REPLAY_REQUESTS: true;' "$model"; then
+            echo "$name: REPLAY_REQUESTS not found in receive_pipeline.m" >&2
+            exit 1
+        fi
+    fi
+    rumur --colour off --threads "$threads" --output "$out/$name.c" "$model"
     cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
 
     # The verifier's exit code is 0 only when it finds no error.
