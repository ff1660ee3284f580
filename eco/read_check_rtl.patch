diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index ce6d0f7..489f235 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -91,6 +91,11 @@ def classify(rng, errors):
         details.append(model.rs_decode(model.codeword_symbols(damaged, codeword)))
     crc_ok = model.crc64_final(corrected[0:model.CRC_BYTE]) == \
         int.from_bytes(corrected[model.CRC_BYTE:model.CHECK_BYTE], "big")
+
+    # A pattern keeps its class under the read check of a delivered flit and the linear verdict
+    read_verdict = model.check_verdict(damaged, damaged[0:model.PAYLOAD_BYTES])
+    linear_verdict = model.check_verdict(damaged)
+    assert read_verdict == linear_verdict and read_verdict[0] == good
     return good, statuses, details, crc_ok
 
 
diff --git a/model/misti_model.py b/model/misti_model.py
index 5ecc1f5..8b95845 100644
--- a/model/misti_model.py
+++ b/model/misti_model.py
@@ -202,6 +202,76 @@ def decode_flit(received):
     return good, bytes(corrected), statuses
 
 
+# Read check of a delivered flit. L(x) is the CRC register reached from zero over a whole flit
+# with its check bytes taken as zero. It is linear, and the hardware splits it into the share of
+# beats 0 to 6 (the residue tree) and the share of beat 7 (the record's term).
+def advance(state, bits):
+    for _ in range(bits):
+        if state & (1 << 63):
+            state = ((state << 1) ^ CRC_POLY) & CRC_MASK
+        else:
+            state = (state << 1) & CRC_MASK
+    return state
+
+
+READ_CHECK_CONSTANT = advance(CRC_MASK, 8 * FLIT_BYTES) ^ advance(CRC_MASK, 192)
+GOOD_RESIDUE = advance(CRC_MASK, 192)
+
+
+def crc_share(flit, first=0, end=CHECK_BYTE):
+    """L of the bytes first to end-1 of a flit, every other byte taken as zero."""
+    masked = bytes(first) + bytes(flit[first:end]) + bytes(FLIT_BYTES - end)
+    return crc64(masked, 0)
+
+
+def arrival_residue(received):
+    """Residue of the arrival CRC, zero exactly when the received flit passes."""
+    return crc64(bytes(received[0:CHECK_BYTE]) + bytes(FLIT_BYTES - CHECK_BYTE)) ^ GOOD_RESIDUE
+
+
+def record_term(received, corrected, delivered):
+    """The decode record's CRC term: beat 7's error share plus, for a delivered flit, beat 7's
+    received share and the constant, and for any other flit the arrival residue."""
+    error = bytes(a ^ b for a, b in zip(received, corrected))
+    error_share = crc_share(error, PAYLOAD_BYTES)
+    if delivered:
+        return READ_CHECK_CONSTANT ^ crc_share(received, PAYLOAD_BYTES) ^ error_share
+    return arrival_residue(received) ^ error_share
+
+
+def check_verdict(received, read_payload=None, linear_term=False):
+    """Verdict of a flit as the hardware forms it: (good, counted as).
+
+    read_payload is the 224 bytes of beats 0 to 6 as read from the receive buffer for a
+    delivered flit, None for a flit that is not delivered. The tree takes the corrected beats
+    as read, or the error pattern alone. Counted as is 'good', 'uncorrectable', 'crc' or
+    'buffer' (a clean flit whose read check failed). linear_term gives a delivered flit the
+    term of a flit that is not delivered, as a check that the constant matters.
+    """
+    statuses = []
+    corrected = bytearray(received)
+    for codeword in range(CODEWORDS):
+        status, symbols, _, _ = rs_decode(codeword_symbols(received, codeword))
+        statuses.append(status)
+        for i in range(SYMBOLS):
+            corrected[4 * i + codeword] = symbols[i]
+    delivered = read_payload is not None
+    error = bytes(a ^ b for a, b in zip(received, corrected))
+    if delivered:
+        tree_input = bytes(a ^ b for a, b in zip(read_payload, error[0:PAYLOAD_BYTES]))
+    else:
+        tree_input = error[0:PAYLOAD_BYTES]
+    tree = crc_share(tree_input + bytes(FLIT_BYTES - PAYLOAD_BYTES), 0, PAYLOAD_BYTES)
+    term = record_term(received, corrected, delivered and not linear_term)
+    if "uncorrectable" in statuses:
+        return False, "uncorrectable"
+    if tree == term:
+        return True, "good"
+    if all(status == "clean" for status in statuses):
+        return False, "buffer"
+    return False, "crc"
+
+
 def beats(flit):
     """The eight 256-bit beats of a flit, byte b of a beat in bits [8b+7:8b]."""
     return [int.from_bytes(flit[32 * k:32 * k + 32], "little") for k in range(8)]
@@ -262,10 +332,98 @@ def selftest(trials):
     for count in range(4):
         summary = ", ".join("%s %d" % item for item in sorted(outcome[count].items()))
         print("errors %d per codeword: %s" % (count, summary))
+
+    failures += read_check_selftest(rng, trials // 4)
     print("selftest %s" % ("FAIL" if failures else "PASS"))
     return failures == 0
 
 
+def read_check_selftest(rng, trials):
+    """Read check against a plain CRC of the corrected bytes as read, and against faults."""
+    failures = 0
+    counts = {}
+
+    def fail(message):
+        nonlocal failures
+        print("FAIL read check: " + message)
+        failures += 1
+
+    def count(key):
+        counts[key] = counts.get(key, 0) + 1
+
+    for trial in range(trials):
+        payload = bytes(rng.randrange(256) for _ in range(PAYLOAD_BYTES))
+        flit = build_flit(payload, header_bytes(TYPE_PAYLOAD, rng.randrange(256), rng.randrange(256)))
+        damaged = flit
+        if trial % 2:
+            for codeword in range(CODEWORDS):
+                damaged = random_error(rng, damaged, codeword, rng.randrange(3))
+        clean = damaged == flit
+        good, _, _ = decode_flit(damaged)
+        read = bytearray(damaged[0:PAYLOAD_BYTES])
+
+        # fault-free read: both verdicts agree with the plain decode
+        if check_verdict(damaged, bytes(read)) != (True, "good") or check_verdict(damaged) != (True, "good"):
+            fail("fault-free flit judged bad")
+        if not good:
+            fail("plain decode judged a correctable flit bad")
+        if check_verdict(damaged, bytes(read), linear_term=True)[0]:
+            fail("delivered flit passes without the constant")
+
+        # one flipped bit, a corrupted 64-bit word, a stuck column over a random set of beats
+        kind = trial % 3
+        faulty = bytearray(read)
+        if kind == 0:
+            bit = rng.randrange(8 * PAYLOAD_BYTES)
+            faulty[bit // 8] ^= 1 << (bit % 8)
+        elif kind == 1:
+            word = rng.randrange(PAYLOAD_BYTES // 8)
+            for b in range(8):
+                faulty[8 * word + b] ^= rng.randrange(256)
+            if faulty == read:
+                faulty[8 * word] ^= 1
+        else:
+            macro = rng.randrange(4)
+            bit = rng.randrange(64)
+            beat_set = rng.randrange(1, 128)
+            for beat in range(7):
+                if beat_set & (1 << beat):
+                    faulty[32 * beat + 8 * macro + bit // 8] ^= 1 << (bit % 8)
+        verdict = check_verdict(damaged, bytes(faulty))
+        expected = "buffer" if clean else "crc"
+        if verdict != (False, expected):
+            fail("read fault of kind %d on a %s flit judged %s" % (kind, "clean" if not clean else "corrected",
+                                                                    verdict[1]))
+        count(verdict[1])
+
+        # a flit that is not delivered ignores the buffer, as in release 1.0
+        if check_verdict(damaged) != (True, "good"):
+            fail("linear verdict changed")
+
+        # the verdict equals a plain CRC of the corrected bytes as read
+        _, corrected, _ = decode_flit(damaged)
+        as_read = bytearray(corrected)
+        for i in range(PAYLOAD_BYTES):
+            as_read[i] ^= faulty[i] ^ read[i]
+        plain = crc64_final(as_read[0:CRC_BYTE]) == int.from_bytes(as_read[CRC_BYTE:CHECK_BYTE], "big")
+        if plain != verdict[0]:
+            fail("verdict differs from a plain CRC of the flit as read")
+
+    # a stuck column is found over every set of beats; its residue does not depend on the bit
+    for macro in range(4):
+        for beat_set in range(1, 128):
+            pattern = bytearray(FLIT_BYTES)
+            for beat in range(7):
+                if beat_set & (1 << beat):
+                    pattern[32 * beat + 8 * macro] ^= 0x80
+            if crc_share(pattern, 0, PAYLOAD_BYTES) == 0:
+                fail("column fault in macro %d over beats %02x is not detected" % (macro, beat_set))
+
+    print("read check: constant %016x, faults counted as %s" % (
+        READ_CHECK_CONSTANT, ", ".join("%s %d" % item for item in sorted(counts.items()))))
+    return failures
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--selftest", action="store_true", help="check CRC and RS decode")
diff --git a/model/murphi/receive_pipeline.m b/model/murphi/receive_pipeline.m
index fed7b8d..6adcd24 100644
--- a/model/murphi/receive_pipeline.m
+++ b/model/murphi/receive_pipeline.m
@@ -11,6 +11,12 @@ const
   -- true takes a stale flit like a current one, as without link tags
   IGNORE_TAGS: false;
 
+  -- false ignores a faulty buffer read in the verdict, as in release 1.0
+  READ_CHECK: true;
+
+  -- true commits a clean forwarded flit at its decision, as in release 1.0
+  CLEAN_COMMIT_AT_DECISION: false;
+
 type
   index_t: 0..RECORDS-1;
   fill_t: 0..RECORDS;
@@ -94,6 +100,25 @@ begin
   return r.class = FORWARD | !r.clean;
 end;
 
+-- a forwarded flit's read reaches its verdict on this edge
+function read_ends(): boolean;
+begin
+  for i: index_t do
+    if i < fill & queue[i].reading & queue[i].read = 8 & queue[i].class = FORWARD then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
+-- A forwarded flit commits with its read verdict, a clean one too. Its header was taken
+-- earlier when it was clean.
+function verdict_known(r: record_t): boolean;
+begin
+  return r.judged & r.class != WAITING
+         & (r.class != FORWARD | r.read = 9 | (r.clean & CLEAN_COMMIT_AT_DECISION));
+end;
+
 -- Sequence numbers and acknowledges are kept relative to the committed number and to
 -- the newest acknowledge taken, which are therefore always 0, so that states that differ
 -- only by an offset merge.
@@ -166,7 +191,7 @@ begin
   stop := false;
   for i: index_t do
     if !stop & i < fill & !queue[i].committed then
-      if queue[i].judged & queue[i].class != WAITING then
+      if verdict_known(queue[i]) then
         queue[i].committed := true;
         if queue[i].class = FORWARD then
           if queue[i].good & !queue[i].marked then
@@ -210,10 +235,10 @@ end;
 -- One clock edge. Classification runs before the commits of the same edge, so a flit
 -- forwarded on the edge of a rollback is marked by it, as the registers behave. A clean flit
 -- is judged by its arrival CRC on the edge of its forwarding decision (edge 6 with four
--- solvers), where its header is taken.
+-- solvers), where its header is taken, and a forwarded one commits with its read verdict.
 
 procedure clock_edge(arrival: arrival_t; clean: boolean; good: boolean; request: boolean;
-                     new_ack: boolean; ready: boolean);
+                     new_ack: boolean; ready: boolean; read_fault: boolean);
 var blocked: boolean;
     behind: seq_t;
     stale: boolean;
@@ -254,10 +279,14 @@ begin
     if i < fill & queue[i].reading & queue[i].read < 9 then
       queue[i].read := queue[i].read + 1;
       if queue[i].read = 9 then
+        if queue[i].class = FORWARD & read_fault & READ_CHECK then
+          queue[i].good := false;
+        end;
         if !queue[i].clean then
           verdict(i);
         end;
         if queue[i].class = FORWARD & queue[i].good & !queue[i].marked then
+          assert !read_fault "flit delivered good after a faulty read";
           assert !queue[i].stale "stale flit delivered";
           assert queue[i].seq = delivered_next "good flit delivered out of order or twice";
           delivered_next := (delivered_next + 1) % SEQ_COUNT;
@@ -369,42 +398,47 @@ begin
   delivered_next := 0;
 end;
 
-ruleset ready: boolean do
+-- A faulty read is chosen on the edge where a forwarded flit's read ends, and fails its verdict
+ruleset ready: boolean; read_fault: boolean do
 
   rule "edge, no flit"
-    true
+    !read_fault | read_ends()
   ==>
   begin
-    clock_edge(NO_FLIT, true, true, false, false, ready);
+    clock_edge(NO_FLIT, true, true, false, false, ready, read_fault);
   end;
 
   ruleset clean: boolean; good: boolean; request: boolean; new_ack: boolean do
     rule "edge, null flit arrives"
       gap = 8 & (good | !request) & (good | !new_ack) & ack_near(new_ack)
+        & (!read_fault | read_ends())
     ==>
     begin
-      clock_edge(NULL_FLIT, clean, good, request, new_ack, ready);
+      clock_edge(NULL_FLIT, clean, good, request, new_ack, ready, read_fault);
     end;
 
     rule "edge, payload flit arrives"
       gap = 8 & (good | !request) & (good | !new_ack) & ack_near(new_ack) & sender_near()
+        & (!read_fault | read_ends())
     ==>
     begin
-      clock_edge(PAYLOAD_FLIT, clean, good, request, new_ack, ready);
+      clock_edge(PAYLOAD_FLIT, clean, good, request, new_ack, ready, read_fault);
     end;
 
     rule "edge, stale null flit arrives"
       gap = 8 & !new_ack
+        & (!read_fault | read_ends())
     ==>
     begin
-      clock_edge(STALE_NULL, clean, good, request, false, ready);
+      clock_edge(STALE_NULL, clean, good, request, false, ready, read_fault);
     end;
 
     rule "edge, stale payload flit arrives"
       gap = 8 & !new_ack
+        & (!read_fault | read_ends())
     ==>
     begin
-      clock_edge(STALE_PAYLOAD, clean, good, request, false, ready);
+      clock_edge(STALE_PAYLOAD, clean, good, request, false, ready, read_fault);
     end;
   end;
 end;
diff --git a/rtl/misti_apb_slave.sv b/rtl/misti_apb_slave.sv
index 7b246ed..8393240 100644
--- a/rtl/misti_apb_slave.sv
+++ b/rtl/misti_apb_slave.sv
@@ -26,7 +26,7 @@ module misti_apb_slave (
   input  logic [31:0] response_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_0101;
 
   localparam logic [4:0] INDEX_CTRL = 5'd1;
   localparam logic [4:0] INDEX_REPLAY_TIMEOUT = 5'd2;
@@ -44,7 +44,7 @@ module misti_apb_slave (
   assign is_id = word == 10'd0;
   assign is_link_write = word == 10'd1 || word == 10'd2 || word == 10'd4;
   assign is_link_read = word == 10'd1 || word == 10'd2 || word == 10'd3 || word == 10'd4 || word == 10'd5
-                        || (word >= 10'd8 && word <= 10'd17);
+                        || (word >= 10'd8 && word <= 10'd18);
 
   logic access_waiting_q;
   logic pready_q;
diff --git a/rtl/misti_fec.sv b/rtl/misti_fec.sv
index 1596b57..2f4ea74 100644
--- a/rtl/misti_fec.sv
+++ b/rtl/misti_fec.sv
@@ -99,6 +99,7 @@ module misti_fec #(
   logic [2:0]  event_corrected;
   logic        event_uncorrectable;
   logic        event_crc_fail;
+  logic        event_buffer_fault;
   logic        event_replay;
   logic        event_timeout;
   logic        event_dropped;
@@ -198,6 +199,7 @@ module misti_fec #(
     .event_corrected    (event_corrected),
     .event_uncorrectable(event_uncorrectable),
     .event_crc_fail     (event_crc_fail),
+    .event_buffer_fault (event_buffer_fault),
     .event_dropped      (event_dropped),
     .event_duplicate    (event_duplicate),
     .bist_mode          (bist_mode),
@@ -234,6 +236,7 @@ module misti_fec #(
     .event_corrected    (event_corrected),
     .event_uncorrectable(event_uncorrectable),
     .event_crc_fail     (event_crc_fail),
+    .event_buffer_fault (event_buffer_fault),
     .event_replay       (event_replay),
     .event_timeout      (event_timeout),
     .event_dropped      (event_dropped),
diff --git a/rtl/misti_link_registers.sv b/rtl/misti_link_registers.sv
index a99a4ee..9b43e79 100644
--- a/rtl/misti_link_registers.sv
+++ b/rtl/misti_link_registers.sv
@@ -27,6 +27,7 @@ module misti_link_registers (
   input  logic [2:0]  event_corrected,
   input  logic        event_uncorrectable,
   input  logic        event_crc_fail,
+  input  logic        event_buffer_fault,
   input  logic        event_replay,
   input  logic        event_timeout,
   input  logic        event_dropped,
@@ -41,7 +42,7 @@ module misti_link_registers (
   input  logic [11:0] bist_fail
 );
 
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
 
   // Ready flag
   logic [5:0] settle_q;
@@ -148,15 +149,28 @@ module misti_link_registers (
       event_q <= '0;
       corrected_q <= 3'd0;
     end else begin
-      event_q <= {event_duplicate, event_link_restart, event_dropped, event_timeout, event_replay,
-                  event_crc_fail, event_uncorrectable, event_corrected != 3'd0, event_rx_flit,
-                  event_tx_flit};
+      event_q <= {event_buffer_fault, event_duplicate, event_link_restart, event_dropped, event_timeout,
+                  event_replay, event_crc_fail, event_uncorrectable, event_corrected != 3'd0,
+                  event_rx_flit, event_tx_flit};
       if (event_corrected != 3'd0) begin
         corrected_q <= event_corrected;
       end
     end
   end
 
+  // Sticky receive-buffer fault, cleared when a BIST run starts
+  logic buffer_fault_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      buffer_fault_q <= 1'b0;
+    end else if (bist_busy) begin
+      buffer_fault_q <= 1'b0;
+    end else if (event_q[10]) begin
+      buffer_fault_q <= 1'b1;
+    end
+  end
+
   // Event counters, in address order from CNT_TX_FLITS
   logic [31:0] counter_q [COUNTERS];
 
@@ -182,7 +196,7 @@ module misti_link_registers (
     case (capture_index_q)
       5'd1: read_value = {31'd0, enable_q};
       5'd2: read_value = {16'd0, timeout_q};
-      5'd3: read_value = {11'd0, replay_active_q, occupancy_q, 1'b0, outstanding_q, 6'd0, state_q};
+      5'd3: read_value = {10'd0, buffer_fault_q, replay_active_q, occupancy_q, 1'b0, outstanding_q, 6'd0, state_q};
       5'd5: read_value = {4'd0, bist_fail, 12'd0, bist_pass, bist_refused, bist_done, bist_busy};
       5'd8: read_value = counter_q[0];
       5'd9: read_value = counter_q[1];
@@ -194,6 +208,7 @@ module misti_link_registers (
       5'd15: read_value = counter_q[7];
       5'd16: read_value = counter_q[8];
       5'd17: read_value = counter_q[9];
+      5'd18: read_value = counter_q[10];
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/misti_regfile.sv b/rtl/misti_regfile.sv
index 3ccd174..37d9846 100644
--- a/rtl/misti_regfile.sv
+++ b/rtl/misti_regfile.sv
@@ -24,6 +24,7 @@ module misti_regfile (
   input  logic [2:0]  event_corrected,
   input  logic        event_uncorrectable,
   input  logic        event_crc_fail,
+  input  logic        event_buffer_fault,
   input  logic        event_replay,
   input  logic        event_timeout,
   input  logic        event_dropped,
@@ -109,6 +110,7 @@ module misti_regfile (
     .event_corrected    (event_corrected),
     .event_uncorrectable(event_uncorrectable),
     .event_crc_fail     (event_crc_fail),
+    .event_buffer_fault (event_buffer_fault),
     .event_replay       (event_replay),
     .event_timeout      (event_timeout),
     .event_dropped      (event_dropped),
diff --git a/rtl/misti_rx_control.sv b/rtl/misti_rx_control.sv
index a645272..470a891 100644
--- a/rtl/misti_rx_control.sv
+++ b/rtl/misti_rx_control.sv
@@ -38,6 +38,7 @@ module misti_rx_control
   input  logic [63:0]      corrected_header,
   input  logic [3:0][1:0]  roots_beat7,
   input  logic [63:0]      record_crc_term,
+  output logic             record_deliver,
 
   // buffer
   output logic             buffer_write_enable,
@@ -92,6 +93,7 @@ module misti_rx_control
   output logic [2:0]       event_corrected,
   output logic             event_uncorrectable,
   output logic             event_crc_fail,
+  output logic             event_buffer_fault,
   output logic             event_dropped,
   output logic             event_duplicate
 );
@@ -275,6 +277,7 @@ module misti_rx_control
   // flit with errors is still read for its verdict, because a bad flit opens an episode
   // whatever its tags say.
   assign needs_record = pend_has_slot_q & (forward | ~pend_clean_q);
+  assign record_deliver = forward;
   assign report_decided = decide & clean_good & ~stale;
 
   always_comb begin
@@ -524,6 +527,7 @@ module misti_rx_control
   logic duplicate_verdict;
   logic crc_fail_decided;
   logic crc_fail_verdict;
+  logic buffer_fault_verdict;
 
   assign verdict_good = ~verdict_bad;
   assign commit = verdict_valid & verdict_deliver_q & ~verdict_poison_q & verdict_good;
@@ -538,7 +542,11 @@ module misti_rx_control
   assign duplicate_verdict = verdict_valid & accepting & ~verdict_poison_q & ~verdict_deliver_q & verdict_good
                            & (verdict_kind_q == KIND_DUPLICATE);
   assign crc_fail_decided = decide & clean_bad;
-  assign crc_fail_verdict = verdict_valid & verdict_crc_fail;
+
+  // A read-check failure with nothing corrected can only come from the receive buffer, since
+  // only a clean flit that is delivered has a record without errors.
+  assign crc_fail_verdict = verdict_valid & verdict_crc_fail & (verdict_corrected != 3'd0);
+  assign buffer_fault_verdict = verdict_valid & verdict_crc_fail & (verdict_corrected == 3'd0);
 
   // expected numbers and replay episodes
   logic episode_q;
@@ -656,6 +664,7 @@ module misti_rx_control
   logic       crc_fail_carry_q;
   logic       duplicate_q;
   logic       duplicate_carry_q;
+  logic       buffer_fault_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -667,6 +676,7 @@ module misti_rx_control
       crc_fail_carry_q <= 1'b0;
       duplicate_q <= 1'b0;
       duplicate_carry_q <= 1'b0;
+      buffer_fault_q <= 1'b0;
     end else begin
       rx_flit_q <= commit;
       corrected_q <= verdict_valid ? verdict_corrected : 3'd0;
@@ -678,6 +688,7 @@ module misti_rx_control
       duplicate_q <= duplicate_decided | duplicate_verdict | duplicate_carry_q;
       duplicate_carry_q <= (duplicate_decided & duplicate_verdict)
                          | (duplicate_carry_q & (duplicate_decided | duplicate_verdict));
+      buffer_fault_q <= buffer_fault_verdict;
     end
   end
 
@@ -685,6 +696,7 @@ module misti_rx_control
   assign event_corrected = corrected_q;
   assign event_uncorrectable = uncorrectable_q;
   assign event_crc_fail = crc_fail_q;
+  assign event_buffer_fault = buffer_fault_q;
   assign event_dropped = dropped_q;
   assign event_duplicate = duplicate_q;
 
diff --git a/rtl/misti_rx_correct.sv b/rtl/misti_rx_correct.sv
index a53192d..e66b446 100644
--- a/rtl/misti_rx_correct.sv
+++ b/rtl/misti_rx_correct.sv
@@ -1,9 +1,11 @@
 // Correction of buffered beats, CRC verdict and the fabric receive output.
-// Each beat read from the buffer is XORed with the main bank's error pattern. The CRC verdict
-// uses linearity: the error pattern's own residue is accumulated as the beats pass and added
-// to the record's CRC term, which already holds the arrival residue and beat 7's share, so a
-// zero sum means the corrected flit passes. The root counts of all eight beats must match the
-// number of errors the solve expected. The verdict is ready when beat 6 is in the output stage.
+// Each beat read from the buffer is XORed with the main bank's error pattern. For a delivered
+// flit the residue sums the shares of the error pattern and of the beat as read, which by
+// linearity is the share of the corrected beat, and the record's CRC term holds beat 7's
+// corrected share and the CRC's constant, so a zero sum means the flit as read passes. Any other
+// flit is judged by linearity on the error pattern alone, with the arrival residue and beat 7's
+// error share in the term. The root counts of all eight beats must match the number of errors
+// the solve expected. The verdict is ready when beat 6 is in the output stage.
 module misti_rx_correct
   import misti_rx_pkg::*;
 (
@@ -12,6 +14,8 @@ module misti_rx_correct
 
   // beat 7 share of the record's CRC term
   input  logic [63:0]      arrival_residue,
+  input  logic [63:0]      beat7_share,
+  input  logic             record_deliver,
   input  logic [255:0]     error_beat7,
   output logic [63:0]      record_crc_term,
 
@@ -49,18 +53,21 @@ module misti_rx_correct
   localparam logic [63:0][63:0] HEADER_STEP = crc_advance_rows(256);
   localparam logic [63:0][63:0] FIELD_STEP = crc_advance_rows(192);
 
-  assign record_crc_term = arrival_residue
+  assign record_crc_term = (record_deliver ? READ_CHECK_CONSTANT ^ beat7_share : arrival_residue)
                          ^ crc_multiply(HEADER_STEP, slice_value(error_beat7[63:0]))
                          ^ crc_multiply(FIELD_STEP, slice_value(error_beat7[127:64]));
 
   // correction
+  logic [255:0] correction;
   logic [255:0] corrected_q;
   logic         corrected_valid_q;
   logic         corrected_first_q;
   logic         corrected_last_q;
 
+  assign correction = read_data ^ error_beat;
+
   always_ff @(posedge clk) begin
-    if (eval_valid && eval_deliver) corrected_q <= read_data ^ error_beat;
+    if (eval_valid && eval_deliver) corrected_q <= correction;
   end
 
   always_ff @(posedge clk) begin
@@ -97,12 +104,19 @@ module misti_rx_correct
     end
   end
 
-  // Error pattern residue. The slice shares are taken one beat further along than the arrival
-  // CRC's, so that after beat 6 the sum already stands where the record's term stands.
+  // Check residue, of the corrected beats as read or of the error pattern alone. The slice
+  // shares are taken one beat further along than the arrival CRC's, so that after beat 6 the
+  // sum already stands where the record's term stands.
+  // The delivery decision of a bypass start comes late in the cycle, too late for a tree behind
+  // it. The read beat therefore has a tree of its own, whose share is registered beside the
+  // error pattern's, and the registered decision gates it into the sum.
   logic             share_valid_q;
   logic             share_first_q;
   logic             share_last_q;
   logic [3:0][63:0] share_q;
+  logic [3:0][63:0] read_share;
+  logic [63:0]      read_share_q;
+  logic             read_deliver_q;
   logic [63:0]      share_sum;
   logic [63:0]      residue_q;
   logic             residue_last_q;
@@ -110,11 +124,20 @@ module misti_rx_correct
   for (genvar s = 0; s < 4; s++) begin : g_slice
     localparam logic [63:0][63:0] SLICE_STEP = crc_advance_rows(512 - 64 * s);
 
+    assign read_share[s] = crc_multiply(SLICE_STEP, slice_value(read_data[64 * s +: 64]));
+
     always_ff @(posedge clk) begin
       if (eval_valid) share_q[s] <= crc_multiply(SLICE_STEP, slice_value(error_beat[64 * s +: 64]));
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (eval_valid) begin
+      read_share_q <= read_share[0] ^ read_share[1] ^ read_share[2] ^ read_share[3];
+      read_deliver_q <= eval_deliver;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       share_valid_q <= 1'b0;
@@ -129,7 +152,7 @@ module misti_rx_correct
     end
   end
 
-  assign share_sum = share_q[0] ^ share_q[1] ^ share_q[2] ^ share_q[3];
+  assign share_sum = share_q[0] ^ share_q[1] ^ share_q[2] ^ share_q[3] ^ (read_share_q & {64{read_deliver_q}});
 
   always_ff @(posedge clk) begin
     if (share_valid_q) residue_q <= share_first_q ? share_sum : crc_multiply(BEAT_STEP, residue_q) ^ share_sum;
diff --git a/rtl/misti_rx_crc.sv b/rtl/misti_rx_crc.sv
index 624fc36..52b95ef 100644
--- a/rtl/misti_rx_crc.sv
+++ b/rtl/misti_rx_crc.sv
@@ -14,7 +14,8 @@ module misti_rx_crc
   input  logic         beat_last,
   input  logic [255:0] beat_data,
   output logic         residue_valid,
-  output logic [63:0]  residue
+  output logic [63:0]  residue,
+  output logic [63:0]  beat7_share
 );
 
   localparam logic [63:0][63:0] BEAT_STEP = crc_advance_rows(256);
@@ -30,6 +31,7 @@ module misti_rx_crc
   logic [63:0]      state_q;
   logic             residue_valid_q;
   logic [63:0]      residue_q;
+  logic [63:0]      beat7_share_q;
 
   // slice shares, check bytes of beat 7 masked
   for (genvar s = 0; s < 4; s++) begin : g_slice
@@ -77,6 +79,11 @@ module misti_rx_crc
     if (share_valid_q && share_last_q) residue_q <= state_next ^ GOOD_RESIDUE;
   end
 
+  // Beat 7's own share, header and CRC field, for the read check's term
+  always_ff @(posedge clk) begin
+    if (share_valid_q && share_last_q) beat7_share_q <= share_sum;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) residue_valid_q <= 1'b0;
     else residue_valid_q <= share_valid_q & share_last_q;
@@ -84,5 +91,6 @@ module misti_rx_crc
 
   assign residue_valid = residue_valid_q;
   assign residue = residue_q;
+  assign beat7_share = beat7_share_q;
 
 endmodule
diff --git a/rtl/misti_rx_path.sv b/rtl/misti_rx_path.sv
index 8ccee45..13f8628 100644
--- a/rtl/misti_rx_path.sv
+++ b/rtl/misti_rx_path.sv
@@ -40,6 +40,7 @@ module misti_rx_path #(
   output logic [2:0]   event_corrected,
   output logic         event_uncorrectable,
   output logic         event_crc_fail,
+  output logic         event_buffer_fault,
   output logic         event_dropped,
   output logic         event_duplicate,
 
@@ -81,6 +82,7 @@ module misti_rx_path #(
   // arrival CRC
   logic        residue_valid;
   logic [63:0] residue;
+  logic [63:0] beat7_share;
 
   misti_rx_crc u_crc (
     .clk           (clk),
@@ -90,7 +92,8 @@ module misti_rx_path #(
     .beat_last     (beat_last),
     .beat_data     (beat_data),
     .residue_valid (residue_valid),
-    .residue       (residue)
+    .residue       (residue),
+    .beat7_share   (beat7_share)
   );
 
   // syndromes and key equation
@@ -170,6 +173,7 @@ module misti_rx_path #(
   logic [3:0]      eval_solve_fail;
   logic [3:0][1:0] eval_roots_beat7;
   logic [63:0]     record_crc_term;
+  logic            record_deliver;
   logic            verdict_valid;
   logic            verdict_bad;
   logic            verdict_crc_fail;
@@ -201,6 +205,7 @@ module misti_rx_path #(
     .corrected_header      (corrected_beat7[63:0]),
     .roots_beat7           (roots_beat7),
     .record_crc_term       (record_crc_term),
+    .record_deliver        (record_deliver),
     .buffer_write_enable   (buffer_write_enable),
     .buffer_write_address  (buffer_write_address),
     .buffer_read_enable    (buffer_read_enable),
@@ -244,6 +249,7 @@ module misti_rx_path #(
     .event_corrected       (event_corrected),
     .event_uncorrectable   (event_uncorrectable),
     .event_crc_fail        (event_crc_fail),
+    .event_buffer_fault    (event_buffer_fault),
     .event_dropped         (event_dropped),
     .event_duplicate       (event_duplicate)
   );
@@ -288,6 +294,8 @@ module misti_rx_path #(
     .clk                   (clk),
     .rst_n                 (rst_n),
     .arrival_residue       (residue),
+    .beat7_share           (beat7_share),
+    .record_deliver        (record_deliver),
     .error_beat7           (error_beat7),
     .record_crc_term       (record_crc_term),
     .eval_valid            (eval_valid),
diff --git a/rtl/misti_rx_pkg.sv b/rtl/misti_rx_pkg.sv
index fc96d05..6e34296 100644
--- a/rtl/misti_rx_pkg.sv
+++ b/rtl/misti_rx_pkg.sv
@@ -66,4 +66,8 @@ package misti_rx_pkg;
     return value;
   endfunction
 
+  // Constant part of a good flit's CRC register: the initial value carried over the whole flit,
+  // and the final XOR that the CRC field feeds back, carried over the field and the check bytes
+  localparam logic [63:0] READ_CHECK_CONSTANT = crc_advance(CRC_INIT, 2048) ^ crc_advance(CRC_XOROUT, 192);
+
 endpackage
