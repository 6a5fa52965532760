diff --git a/model/link.py b/model/link.py
index c488b4c..768caac 100644
--- a/model/link.py
+++ b/model/link.py
@@ -133,9 +133,11 @@ class LinkChecker:
                 self.waiting_request = None
             return Outcome(True, "accept", ack=ack, credits=credits)
         if distance < HALF:
-            self.counters.seq_errors += 1
+            # In replay wait this is a flit that was in flight behind the one
+            # asked for, so it is no sequence error
             if self.waiting:
                 return Outcome(True, "ahead", ack=ack, credits=credits)
+            self.counters.seq_errors += 1
             self.waiting = True
             self._request()
             return Outcome(True, "ahead", request=self.expected, ack=ack, credits=credits)
diff --git a/model/test_model.py b/model/test_model.py
index bd51527..9ae2ac3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,7 +4,8 @@ import random
 import unittest
 
 from . import crc
-from .cases import crc_vectors, directed_stream, expected_outcome, check_buffer
+from .cases import (EVENT_COUNTER, REG_SEQ_ERRORS, crc_vectors, directed_stream,
+                    expected_outcome, check_buffer)
 from .flit import (SECTORS, Control, Flit, build_flit, flit_from_lanes,
                    header_fields, header_sector, lane_words, make_packet,
                    pack_desc_credits, unpack_desc_credits)
@@ -195,6 +196,24 @@ class LinkTest(unittest.TestCase):
             self.assertEqual(self.link.check(flit).kind, "accept")
         self.assertEqual(self.link.accept_seq, 2)
 
+    def test_flits_in_flight_behind_a_bad_flit_count_no_sequence_error(self):
+        self.link.check(self.data() ^ 1)
+        for _ in range(5):
+            self.assertEqual(self.link.check(self.data()).kind, "ahead")
+        counters = self.link.counters
+        self.assertEqual((counters.crc_errors, counters.seq_errors, counters.replay_requests), (1, 0, 1))
+        for seq in range(6):
+            self.assertEqual(self.link.check(self.tx.resend(seq)).kind, "accept")
+        self.assertEqual(self.link.counters.seq_errors, 0)
+
+    def test_lost_flit_counts_one_sequence_error(self):
+        self.data()
+        outcomes = [self.link.check(self.data()) for _ in range(4)]
+        self.assertEqual([o.kind for o in outcomes], ["ahead"] * 4)
+        self.assertEqual([o.request for o in outcomes], [0, None, None, None])
+        counters = self.link.counters
+        self.assertEqual((counters.crc_errors, counters.seq_errors, counters.replay_requests), (0, 1, 1))
+
     def test_waiting_request_is_withdrawn(self):
         # "Protocol model check", counterexample 1: a bad null flit, then data flit 0
         self.assertEqual(self.link.check(self.tx.null_flit() ^ 1).request, 0)
@@ -467,6 +486,12 @@ class CasesTest(unittest.TestCase):
         tags = [sectors[0] >> 41 for _, sectors in packets]
         self.assertEqual(len(tags), len(set(tags)))
 
+    def test_directed_stream_counts_its_one_sequence_gap(self):
+        # The other flits ahead of the expected number arrive in replay wait
+        _, events = expected_outcome(directed_stream(random.Random(12)))
+        counters = {value >> 16: value & 0xFFFF for kind, value in events if kind == EVENT_COUNTER}
+        self.assertEqual(counters[REG_SEQ_ERRORS], 1)
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/rxl_flit_check.sv b/rtl/rxl_flit_check.sv
index 6b68fe3..87f47d1 100644
--- a/rtl/rxl_flit_check.sv
+++ b/rtl/rxl_flit_check.sv
@@ -127,8 +127,11 @@ module rxl_flit_check (
   assign sequence_ahead = flit_accept ? ahead_plus_one : ahead;
   assign accept         = good && data_flit && sequence_match;
 
+  // A data flit ahead in replay wait is one that was in flight behind the
+  // flit asked for, so it counts as no sequence error. The request already
+  // holds !waiting, so the term changes the counter's event alone.
   assign crc_error      = checked_valid && !good;
-  assign seq_error      = good && data_flit && sequence_ahead;
+  assign seq_error      = good && data_flit && sequence_ahead && !waiting;
   assign flit_request   = !waiting && (crc_error || seq_error);
 
   // The timer holds the number of cycles since the last request, this one
diff --git a/tb/rxl_tb.sv b/tb/rxl_tb.sv
index d69b8eb..de45748 100644
--- a/tb/rxl_tb.sv
+++ b/tb/rxl_tb.sv
@@ -317,7 +317,8 @@ module rxl_tb;
   int desc_grant_use = DESC_DEPTH;
   int desc_depth = DESC_DEPTH;
 
-  // Vectors run
+  // Vectors run, with the reference model's files from +cases=
+  string cases_dir = "tests/cases";
   bit vectors_mode = 1'b0;
   bit vector_play = 1'b0;
   bit vector_done = 1'b0;
@@ -348,6 +349,7 @@ module rxl_tb;
   int model_timeout = 16;
   int model_crc_errors = 0;
   int model_seq_errors = 0;
+  int model_ahead_waiting = 0;
   int model_requests = 0;
   int model_accepted = 0;
   logic [9:0] model_last_ack = '0;
@@ -562,6 +564,7 @@ module rxl_tb;
     model_idle = 0;
     model_crc_errors = 0;
     model_seq_errors = 0;
+    model_ahead_waiting = 0;
     model_requests = 0;
     model_accepted = 0;
     model_has_ack = 1'b0;
@@ -1100,8 +1103,12 @@ module rxl_tb;
         accept_times.push_back(cycle);
       end
     end else if (distance < 10'd512 || duplicates_ahead) begin
-      model_seq_errors++;
-      if (!model_wait) begin
+      // SEQ_ERRORS counts only the gaps that raise a request. A flit ahead in
+      // replay wait was in flight behind the one asked for.
+      if (model_wait) begin
+        model_ahead_waiting++;
+      end else begin
+        model_seq_errors++;
         model_wait = 1'b1;
         model_request(1'b0, cycle);
       end
@@ -2609,6 +2616,7 @@ module rxl_tb;
 
     stale_totals_phase();
     duplicates_phase();
+    seq_errors_phase();
   endtask
 
   // Receive part of the credit loop: one seven-sector packet on an idle link,
@@ -3211,10 +3219,10 @@ module rxl_tb;
       vector_beats[i] = '0;
       vector_events[i] = '0;
     end
-    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
-    $readmemh("tests/cases/vectors_stream.hex", vector_stream);
-    $readmemh("tests/cases/vectors_beats.hex", vector_beats);
-    $readmemh("tests/cases/vectors_events.hex", vector_events);
+    $readmemh({cases_dir, "/crc_vectors.hex"}, crc_vectors);
+    $readmemh({cases_dir, "/vectors_stream.hex"}, vector_stream);
+    $readmemh({cases_dir, "/vectors_beats.hex"}, vector_beats);
+    $readmemh({cases_dir, "/vectors_events.hex"}, vector_events);
 
     // the bench's CRC against the reference model's
     count = 0;
@@ -3492,6 +3500,69 @@ module rxl_tb;
     expect_register(REG_SEQ_ERRORS, 0, "SEQ_ERRORS");
   endtask
 
+  // SEQ_ERRORS counts the sequence gaps that raise a request. Flit 20 is
+  // corrupted and flits 21 to 25 follow it back to back, so five good data
+  // flits ahead of the expected number arrive in replay wait and none counts.
+  // Then flit 40 is lost and 41 to 44 follow: 41 raises the request and
+  // counts once, 42 to 44 arrive in replay wait. Release 1.0 read 5 and 9.
+  task automatic seq_errors_phase();
+    int waited;
+    int waiting_before;
+    fresh_link(3);
+    release_core();
+    link_up();
+    profile_min = 7;
+    profile_max = 7;
+    data_limit = 20;
+    traffic_on = 1'b1;
+    for (waited = 0; waited < 2000 && model_accepted < 20; waited++) begin
+      wait_cycles(1);
+    end
+    wait_link_quiet();
+
+    // a bad flit and five in flight behind it
+    waiting_before = model_ahead_waiting;
+    inject_bit = 700;
+    inject_pending = 1'b1;
+    data_limit = 26;
+    for (waited = 0; waited < 2000 && model_accepted < 26; waited++) begin
+      wait_cycles(1);
+    end
+    wait_link_quiet();
+    if (model_ahead_waiting - waiting_before != 5) begin
+      fail($sformatf("%0d good data flits ahead arrived in replay wait after bad flit 20, the case needs 5",
+                     model_ahead_waiting - waiting_before));
+    end
+    expect_counters(1, 0, 2, 26);
+
+    // a lost flit, then four more
+    data_limit = 40;
+    for (waited = 0; waited < 2000 && model_accepted < 40; waited++) begin
+      wait_cycles(1);
+    end
+    wait_link_quiet();
+    waiting_before = model_ahead_waiting;
+    drop_pending = 1'b1;
+    data_limit = 45;
+    for (waited = 0; waited < 2000 && model_accepted < 45; waited++) begin
+      wait_cycles(1);
+    end
+    wait_link_quiet();
+    if (model_ahead_waiting - waiting_before != 3) begin
+      fail($sformatf("%0d good data flits ahead arrived in replay wait after lost flit 40, the case needs 3",
+                     model_ahead_waiting - waiting_before));
+    end
+    expect_counters(1, 1, 3, 45);
+    $display("sequence errors: %0d flits ahead arrived in replay wait, %0d gap outside it", model_ahead_waiting, model_seq_errors);
+
+    data_limit = -1;
+    profile_max = 63;
+    drain(3000);
+    stop_far_end();
+    end_checks(1'b1);
+    expect_overflows(0, 0, 0, 0);
+  endtask
+
   // A data flit sent while the link trains again after a partial marker is
   // lost, and only the request that ends the training brings it back: the
   // re-request timer is off and the far end is idle after it.
@@ -3637,10 +3708,10 @@ module rxl_tb;
 
   // Main
 
-  localparam string RUN_NAMES [18] = '{"workload", "replay_latency", "skew", "idle", "short_packets", "replay",
+  localparam string RUN_NAMES [19] = '{"workload", "replay_latency", "skew", "idle", "short_packets", "replay",
                                        "credits", "realign", "core_reset", "ring_reset", "ring", "vectors",
                                        "blocked_channels", "stale_totals", "duplicates", "training_gap",
-                                       "marker_spacing", "credit_loop"};
+                                       "marker_spacing", "credit_loop", "seq_errors"};
   bit run_started = 1'b0;
 
   task automatic finish_run();
@@ -3673,6 +3744,7 @@ module rxl_tb;
     duplicates_ahead = $test$plusargs("duplicates_ahead");
     ignore_training_request = $test$plusargs("ignore_training_request");
     void'($value$plusargs("training_spacing=%d", training_spacing));
+    void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("return_delay=%d", loop_return));
     if ($value$plusargs("replay_buffer=%d", replay_buffer) && (replay_buffer < 1 || replay_buffer > 511)) begin
       fail($sformatf("+replay_buffer=%0d, the far end keeps 1 to 511 flits", replay_buffer));
@@ -3842,6 +3914,16 @@ module rxl_tb;
     end
   end
 
+  initial begin : seq_errors_run
+    wait (run_started);
+    if (test_name == "seq_errors") begin
+      power_on();
+      read_depth();
+      seq_errors_phase();
+      finish_run();
+    end
+  end
+
   initial begin : training_gap_run
     wait (run_started);
     if (test_name == "training_gap") begin
diff --git a/tests/cases/vectors_events.hex b/tests/cases/vectors_events.hex
index d9b4d2c..4b0c4bd 100644
--- a/tests/cases/vectors_events.hex
+++ b/tests/cases/vectors_events.hex
@@ -207,6 +207,6 @@
 0200000000000058
 0300608a5c62a0ac
 0400000000100016
-0400000000110008
+0400000000110001
 0400000000120017
 040000000017003d
