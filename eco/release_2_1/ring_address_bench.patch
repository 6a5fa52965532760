--- a/checks/reset_check_tb.sv
+++ b/checks/reset_check_tb.sv
@@ -10,6 +10,8 @@
   localparam int SETTLE_RING_CYCLES = 16;
   localparam int WATCH_CORE_CYCLES = 400;
   localparam logic [15:0] READ_LANE_MAP0 = 16'h0000;
+  // The command word leaves with its node field one less: node 127
+  localparam logic [15:0] READ_LANE_MAP0_RETURNED = 16'h7F00;
   localparam logic [15:0] LANE_MAP0_DEFAULT = 16'h00E4;
 
   logic core_clk = 1'b0;
@@ -135,7 +137,10 @@
       if (tx_ready === 1'b1 && $isunknown({tx_free_slot, tx_free_desc})) begin
         complain($sformatf("tx_free_slot %h or tx_free_desc %h unknown while tx_ready is high", tx_free_slot, tx_free_desc));
       end
-      if ($isunknown(scan_out)) begin
+      // In a netlist with its chains stitched, scan_out shows the last flop
+      // of each chain, which may be a data flop that no reset sets. It is
+      // read only in shift, so +stitched leaves it out.
+      if (!$test$plusargs("stitched") && $isunknown(scan_out)) begin
         complain($sformatf("scan_out %b unknown", scan_out));
       end
     end
@@ -196,13 +201,16 @@
     read_register(READ_LANE_MAP0);
     read_value = 'x;
     for (int i = 0; i < 5; i++) begin
-      if (ring_out_words[i] === {1'b1, READ_LANE_MAP0} && $isunknown(read_value)) begin
+      if (ring_out_words[i] === {1'b1, READ_LANE_MAP0_RETURNED} && $isunknown(read_value)) begin
         read_value = ring_out_words[i + 1];
       end
     end
     $display("ring read of LANE_MAP0: words %h %h %h %h %h %h", ring_out_words[0], ring_out_words[1],
              ring_out_words[2], ring_out_words[3], ring_out_words[4], ring_out_words[5]);
-    if (read_value !== {1'b1, LANE_MAP0_DEFAULT}) begin
+    if ($isunknown(read_value)) begin
+      complain($sformatf("ring read of LANE_MAP0: command word %h did not come back as %h", READ_LANE_MAP0,
+                         READ_LANE_MAP0_RETURNED));
+    end else if (read_value !== {1'b1, LANE_MAP0_DEFAULT}) begin
       complain($sformatf("ring read of LANE_MAP0 gave %h, not its default %h", read_value[15:0], LANE_MAP0_DEFAULT));
     end
 
--- a/model/ring.py
+++ b/model/ring.py
@@ -0,0 +1,80 @@
+"""Register ring node with positional addressing, word by word."""
+
+NODES = 128
+BLOCK_ID = 0x5258
+DESC_DEPTH = 6
+REG_ID = 0x1F
+COUNTERS = range(0x10, 0x18)
+
+# Writable registers and their stored bits
+WRITABLE = {0x00: 0xFF, 0x01: 0xFF, 0x02: 0xFF, 0x03: 0xFF, 0x04: 0xFF, 0x05: 0x0F, 0x06: 0xFF}
+DEFAULTS = {0x00: 0xE4, 0x01: 0xE4, 0x02: 0xE4, 0x03: 0xE4, 0x04: 0x80, 0x05: DESC_DEPTH, 0x06: 0x10}
+
+
+def command_word(write, node, address):
+    return (int(write) << 15) | ((node % NODES) << 8) | address
+
+
+def node_of(word):
+    return (word >> 8) & 0x7F
+
+
+def passed_command(word, blocks=1):
+    """A command word leaves each block with its node field one less."""
+    return (word & 0x80FF) | (((node_of(word) - blocks) % NODES) << 8)
+
+
+class RingNode:
+    """One block's node. A word of None is an idle ring cycle, which like a
+    reset makes the next valid word a command word."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.registers = dict(DEFAULTS)
+        self.counters = [0] * len(COUNTERS)
+        self.command = None
+
+    def read(self, address):
+        if address in self.registers:
+            return self.registers[address]
+        if address in COUNTERS:
+            return self.counters[address - COUNTERS.start]
+        if address == REG_ID:
+            return BLOCK_ID
+        return None
+
+    def pass_word(self, word):
+        if word is None:
+            self.command = None
+            return None
+        if self.command is None:
+            self.command = word
+            return passed_command(word)
+        command, self.command = self.command, None
+        if node_of(command) != 0:
+            return word
+        address = command & 0xFF
+        if command >> 15:
+            if address in WRITABLE:
+                self.registers[address] = word & WRITABLE[address]
+            return word
+        value = self.read(address)
+        return word if value is None else value
+
+
+class Ring:
+    """Nodes chained ring_out to ring_in, the first fed by the controller."""
+
+    def __init__(self, count):
+        self.nodes = [RingNode() for _ in range(count)]
+
+    def pass_words(self, words):
+        for node in self.nodes:
+            words = [node.pass_word(word) for word in words]
+        return words
+
+    def frame(self, write, node, address, data):
+        command, data = self.pass_words([command_word(write, node, address), data, None])[:2]
+        return command, data
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,6 +10,7 @@
                    header_fields, header_sector, lane_words, make_packet,
                    pack_desc_credits, unpack_desc_credits)
 from .link import LinkChecker, moves_forward
+from .ring import BLOCK_ID, Ring, RingNode, command_word, node_of, passed_command
 from .switch import PacketBuffer, SwitchCredits, beats_by_channel, beats_of, packets_of
 from .transmitter import Transmitter
 
@@ -493,5 +494,59 @@
         self.assertEqual(counters[REG_SEQ_ERRORS], 1)
 
 
+class RingTest(unittest.TestCase):
+    def test_node_zero_is_served_and_leaves_as_node_127(self):
+        node = RingNode()
+        command = command_word(0, 0, 0x1F)
+        self.assertEqual([node.pass_word(w) for w in (command, 0xA5A5, None)], [0x7F1F, BLOCK_ID, None])
+        self.assertEqual(node.pass_word(command_word(1, 0, 0x05)), 0xFF05)
+        self.assertEqual(node.pass_word(0xFFFF), 0xFFFF)
+        self.assertEqual(node.registers[0x05], 0x0F)
+
+    def test_other_nodes_unlisted_addresses_and_lone_commands_pass(self):
+        node = RingNode()
+        for write, number, address in [(1, 1, 0x04), (0, 127, 0x04), (1, 0, 0x20), (0, 0, 0x07)]:
+            command = command_word(write, number, address)
+            self.assertEqual(node.pass_word(command), passed_command(command))
+            self.assertEqual(node.pass_word(0x1234), 0x1234)
+            node.pass_word(None)
+        self.assertEqual(node.pass_word(command_word(1, 0, 0x04)), command_word(1, 127, 0x04))
+        self.assertIsNone(node.pass_word(None))
+        self.assertEqual(node.registers[0x04], 0x80)
+
+    def test_ring_of_twelve_serves_node_k_at_the_kth_node(self):
+        ring = Ring(12)
+        for k in range(12):
+            ring.frame(1, k, 0x00, 0x10 + k)
+        self.assertEqual([n.registers[0x00] for n in ring.nodes], [0x10 + k for k in range(12)])
+        for k in range(12):
+            command, data = ring.frame(0, k, 0x00, 0xA5A5)
+            self.assertEqual((node_of(command), data), ((k - 12) % 128, 0x10 + k))
+        command, data = ring.frame(0, 2, 0x1F, 0)
+        self.assertEqual(node_of(command), 118)
+        for k in (12, 126, 127):
+            command, data = ring.frame(1, k, 0x00, 0x77)
+            self.assertEqual(node_of(command), (k - 12) % 128)
+        self.assertEqual([n.registers[0x00] for n in ring.nodes], [0x10 + k for k in range(12)])
+
+    def test_node_reset_in_mid_traffic_misframes_until_an_idle_cycle(self):
+        # Node 5 takes a data word first after its reset. The data word reads
+        # as a write of REPLAY_TIMEOUT for node 3, which node 8 serves with
+        # the next command word as its data.
+        ring = Ring(12)
+        stream = [command_word(1, 6, 0x04), command_word(1, 3, 0x06), command_word(0, 9, 0x1F), 0x0000,
+                  command_word(0, 1, 0x02), 0x2468, None]
+        for node in ring.nodes[:5]:
+            stream = [node.pass_word(word) for word in stream]
+        ring.nodes[5].reset()
+        returned = stream[1:]
+        for node in ring.nodes[5:]:
+            returned = [node.pass_word(word) for word in returned]
+        self.assertEqual(ring.nodes[8].registers[0x06], 0x1F)
+        self.assertEqual(returned[0], command_word(1, (3 - 7) % 128, 0x06))
+        self.assertEqual(ring.frame(0, 8, 0x06, 0), (command_word(0, 124, 0x06), 0x1F))
+        self.assertEqual(ring.frame(0, 5, 0x04, 0), (command_word(0, 121, 0x04), 0x80))
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tb/rxl_ring_chain_tb.sv
+++ b/tb/rxl_ring_chain_tb.sv
@@ -0,0 +1,430 @@
+// Twelve ring nodes chained ring_out to ring_in, as twelve ports share one ring
+`timescale 1ns / 1ps
+
+module rxl_ring_chain_tb;
+  import rxl_tb_pkg::*;
+
+  localparam int NODES = 12;
+  localparam int MAX_ERRORS = 20;
+  localparam int RESET_NODE = 5;
+
+  logic clk = 1'b0;
+  logic [NODES-1:0] ring_rst_n = '0;
+  logic ring_in_valid = 1'b0;
+  logic [15:0] ring_in_data = '0;
+
+  logic [NODES:0] link_valid;
+  logic [NODES:0][15:0] link_data;
+  logic [NODES-1:0][51:0] registers;
+
+  assign link_valid[0] = ring_in_valid;
+  assign link_data[0] = ring_in_data;
+
+  // Each node with the reset synchronizer that its block puts in front of it
+  for (genvar k = 0; k < NODES; k++) begin : g_node
+    logic reset_n;
+
+    rxl_reset_sync u_reset_sync (
+      .clk       (clk),
+      .rst_in_n  (ring_rst_n[k]),
+      .rst_out_n (reset_n)
+    );
+
+    rxl_ring u_ring (
+      .clk                 (clk),
+      .rst_n               (reset_n),
+      .scan_en             (1'b0),
+      .ring_in_valid       (link_valid[k]),
+      .ring_in_data        (link_data[k]),
+      .ring_out_valid      (link_valid[k + 1]),
+      .ring_out_data       (link_data[k + 1]),
+      .config_request      (1'b0),
+      .config_idle         (),
+      .held_lane_map       (),
+      .held_slot_grant     (),
+      .held_desc_grant     (),
+      .held_replay_timeout (),
+      .snapshot_request    (1'b0),
+      .snapshot            ('0),
+      .snapshot_idle       ()
+    );
+
+    assign registers[k] = {u_ring.lane_map, u_ring.slot_grant, u_ring.desc_grant, u_ring.replay_timeout};
+  end
+
+  // Run state and reporting
+
+  int errors = 0;
+  int cycle = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("ERROR: ring cycle %0d: %s", cycle, message);
+  endfunction
+
+  initial begin : error_limit
+    wait (errors >= MAX_ERRORS);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin : watchdog
+    #200000;
+    $display("ERROR: watchdog: still going after 200 us");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  always #5.0 clk = ~clk;
+
+  // Every link's word as each edge takes it. The log is written at once,
+  // because the simulator takes the index of a nonblocking write to an
+  // associative array after the cycle count has moved on.
+  logic [NODES:0][16:0] link_log [int];
+
+  always @(posedge clk) begin
+    logic [NODES:0][16:0] taken;
+    for (int k = 0; k <= NODES; k++) begin
+      taken[k] = {link_valid[k], link_data[k]};
+    end
+    link_log[cycle] = taken;
+    cycle <= cycle + 1;
+  end
+
+  // Reference chain
+
+  ring_node_model nodes [NODES];
+  logic [16:0] node_out [NODES];
+
+  function automatic logic [51:0] reference_registers(input int k);
+    return {nodes[k].lane_map[3], nodes[k].lane_map[2], nodes[k].lane_map[1], nodes[k].lane_map[0],
+            nodes[k].slot_grant, nodes[k].desc_grant, nodes[k].replay_timeout};
+  endfunction
+
+  function automatic string register_text(input logic [51:0] value);
+    return $sformatf("LANE_MAP %h %h %h %h, SLOT_GRANT %h, DESC_GRANT %h, REPLAY_TIMEOUT %h", value[27:20],
+                     value[35:28], value[43:36], value[51:44], value[19:12], value[11:8], value[7:0]);
+  endfunction
+
+  function automatic logic [7:0] lane_map(input int k, input int j);
+    return registers[k][20 + 8 * j +: 8];
+  endfunction
+
+  function automatic void add_frame(ref logic [17:0] words [$], input bit write, input logic [6:0] node,
+                                    input logic [7:0] address, input logic [15:0] data);
+    words.push_back({2'b11, write, node, address});
+    words.push_back({2'b01, data});
+  endfunction
+
+  // Every node's registers against the reference's
+  task automatic expect_registers(input string when);
+    for (int k = 0; k < NODES; k++) begin
+      if (registers[k] !== reference_registers(k)) begin
+        fail($sformatf("node %0d %s holds %s, expected %s", k, when, register_text(registers[k]),
+                       register_text(reference_registers(k))));
+      end
+    end
+  endtask
+
+  // Ring reset of every node with the ring idle
+  task automatic reset_all();
+    @(posedge clk);
+    #3.1;
+    ring_rst_n = '0;
+    repeat (3) @(posedge clk);
+    #2.2;
+    ring_rst_n = '1;
+    repeat (2) @(posedge clk);
+    for (int k = 0; k < NODES; k++) begin
+      nodes[k].reset();
+      node_out[k] = '0;
+    end
+  endtask
+
+  // Words as the controller sends them: {command, valid, word}, back to back
+  // from the next falling edge. Every word at the end of the ring is checked
+  // against the reference chain. With reset_at above 0, node reset_node's
+  // ring_rst_n falls 3.1 ns after the edge before reset_at and rises three
+  // edges later, so that node is in reset at five edges from reset_at.
+  int stream_first;
+  int stream_lost [$];
+  int stream_misframed [$];
+
+  task automatic ring_stream(input logic [17:0] words [$], input int reset_node, input int reset_at,
+                             input string name);
+    int count;
+    int edges;
+    int matched;
+    int word_index;
+    bit in_reset;
+    logic [16:0] word;
+    logic [16:0] actual;
+    bit framed [int];
+    count = words.size();
+    edges = count + 2 * NODES + 2;
+    stream_lost.delete();
+    stream_misframed.delete();
+    link_log.delete();
+    @(negedge clk);
+    stream_first = cycle;
+    fork
+      begin
+        for (int i = 0; i < count; i++) begin
+          if (i > 0) begin
+            @(negedge clk);
+          end
+          ring_in_valid = words[i][16];
+          ring_in_data = words[i][15:0];
+        end
+        @(negedge clk);
+        ring_in_valid = 1'b0;
+        ring_in_data = 16'h0;
+      end
+      if (reset_at > 0) begin
+        wait (cycle == stream_first + reset_at);
+        #3.1;
+        ring_rst_n[reset_node] = 1'b0;
+        repeat (3) @(posedge clk);
+        #2.2;
+        ring_rst_n[reset_node] = 1'b1;
+      end
+    join
+    wait (cycle >= stream_first + edges + 1);
+
+    // The nodes are stepped from the far end, so each takes the word that
+    // the node before it showed ahead of this edge.
+    matched = 0;
+    for (int e = 0; e < edges; e++) begin
+      for (int k = NODES - 1; k >= 0; k--) begin
+        in_reset = reset_at > 0 && k == reset_node && e >= reset_at && e < reset_at + 5;
+        if (k > 0) begin
+          word = node_out[k - 1];
+        end else begin
+          word = (e < count) ? words[e][16:0] : 17'h0;
+        end
+        node_out[k] = nodes[k].step(in_reset, word);
+        if (k == reset_node) begin
+          framed[e] = nodes[k].framed_command;
+        end
+      end
+      actual = link_log[stream_first + e + 1][NODES];
+      if (actual[16] !== node_out[NODES - 1][16] || (actual[16] && actual[15:0] !== node_out[NODES - 1][15:0])) begin
+        fail($sformatf("%s: ring end shows %h after edge %0d, expected %h", name, actual, e, node_out[NODES - 1]));
+      end else begin
+        matched++;
+      end
+    end
+
+    // Words that left no node, and words that the reset node framed
+    // otherwise than sent
+    if (reset_at > 0) begin
+      for (int i = 0; i < count; i++) begin
+        word_index = i + 2 * reset_node;
+        if (!words[i][16]) begin
+          continue;
+        end
+        if (link_log[stream_first + word_index + 2][reset_node + 1][16] !== 1'b1) begin
+          stream_lost.push_back(i);
+        end else if (framed[word_index] != words[i][17]) begin
+          stream_misframed.push_back(i);
+        end
+      end
+    end
+    $display("%s: %0d ring words, %0d of %0d cycles at the ring end as expected", name, count, matched, edges);
+  endtask
+
+  // A command word comes back 12 nodes less
+  task automatic expect_returned(input logic [17:0] words [$], input int from, input string name);
+    logic [16:0] actual;
+    for (int i = from; i < words.size(); i++) begin
+      if (words[i][17]) begin
+        actual = link_log[stream_first + i + 2 * NODES][NODES];
+        if (actual !== {1'b1, command_after(words[i][15:0], NODES)}) begin
+          fail($sformatf("%s: command word %0d (%h, node %0d) came back as %h, expected node %0d", name, i,
+                         words[i][15:0], words[i][14:8], actual, 7'(words[i][14:8] - 7'(NODES))));
+        end
+      end
+    end
+  endtask
+
+  function automatic logic [15:0] data_back(input int i);
+    return link_log[stream_first + i + 2 * NODES][NODES][15:0];
+  endfunction
+
+  // Phases
+
+  // One frame at a time: a write at node k changes node k alone and a read
+  // at node k returns node k's value. Nodes 12 to 127 reach no node.
+  task automatic single_frames_phase();
+    logic [17:0] words [$];
+    logic [51:0] previous [NODES];
+    logic [6:0] targets [$];
+    logic [15:0] value;
+    targets = '{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11, 7'd12, 7'd126, 7'd127};
+    foreach (targets[t]) begin
+      for (int k = 0; k < NODES; k++) begin
+        previous[k] = registers[k];
+      end
+      value = 16'h0010 + 16'(targets[t]);
+      words.delete();
+      add_frame(words, 1'b1, targets[t], REG_LANE_MAP0, value);
+      ring_stream(words, 0, 0, $sformatf("write for node %0d", targets[t]));
+      expect_returned(words, 0, $sformatf("write for node %0d", targets[t]));
+      if (data_back(1) !== value) begin
+        fail($sformatf("write for node %0d: data word came back as %h", targets[t], data_back(1)));
+      end
+      for (int k = 0; k < NODES; k++) begin
+        if (k == targets[t] && lane_map(k, 0) !== value[7:0]) begin
+          fail($sformatf("write for node %0d: LANE_MAP0 of node %0d is %h, expected %h", targets[t], k,
+                         lane_map(k, 0), value[7:0]));
+        end
+        if (k != targets[t] && registers[k] !== previous[k]) begin
+          fail($sformatf("write for node %0d changed node %0d: %s", targets[t], k, register_text(registers[k])));
+        end
+      end
+    end
+    expect_registers("after a write for each node");
+
+    foreach (targets[t]) begin
+      words.delete();
+      add_frame(words, 1'b0, targets[t], REG_LANE_MAP0, 16'hA5A5);
+      ring_stream(words, 0, 0, $sformatf("read for node %0d", targets[t]));
+      expect_returned(words, 0, $sformatf("read for node %0d", targets[t]));
+      value = (targets[t] < NODES) ? {8'd0, lane_map(targets[t], 0)} : 16'hA5A5;
+      if (data_back(1) !== value) begin
+        fail($sformatf("read for node %0d returned %h, expected %h", targets[t], data_back(1), value));
+      end
+    end
+    $display("single frames: nodes 0 to 11 each served by their own node alone, nodes 12, 126 and 127 by none");
+  endtask
+
+  // Back-to-back frames: a write of LANE_MAP1 at every node, reads of it and
+  // of ID at every node, an unlisted address and a command word alone
+  task automatic back_to_back_phase();
+    logic [17:0] words [$];
+    int reads;
+    for (int k = 0; k < NODES; k++) begin
+      add_frame(words, 1'b1, 7'(k), 8'h01, 16'h0030 + 16'(k));
+    end
+    reads = words.size();
+    for (int k = NODES - 1; k >= 0; k--) begin
+      add_frame(words, 1'b0, 7'(k), 8'h01, 16'hFFFF);
+      add_frame(words, 1'b0, 7'(k), REG_ID, 16'h0000);
+    end
+    add_frame(words, 1'b0, 7'd7, 8'h20, 16'hCAFE);
+    add_frame(words, 1'b1, 7'd7, 8'h07, 16'h00CC);
+    words.push_back({2'b11, 1'b1, 7'd4, REG_SLOT_GRANT});
+    words.push_back(18'h0);
+    add_frame(words, 1'b0, 7'd4, REG_SLOT_GRANT, 16'hBEEF);
+    ring_stream(words, 0, 0, "back-to-back frames");
+    expect_returned(words, 0, "back-to-back frames");
+    for (int k = 0; k < NODES; k++) begin
+      if (lane_map(NODES - 1 - k, 1) !== 8'h30 + 8'(NODES - 1 - k)) begin
+        fail($sformatf("LANE_MAP1 of node %0d is %h after back-to-back writes", NODES - 1 - k,
+                       lane_map(NODES - 1 - k, 1)));
+      end
+      if (data_back(reads + 4 * k + 1) !== {8'd0, 8'h30 + 8'(NODES - 1 - k)}) begin
+        fail($sformatf("back-to-back read of LANE_MAP1 at node %0d returned %h", NODES - 1 - k,
+                       data_back(reads + 4 * k + 1)));
+      end
+      if (data_back(reads + 4 * k + 3) !== 16'h5258) begin
+        fail($sformatf("back-to-back read of ID at node %0d returned %h", NODES - 1 - k, data_back(reads + 4 * k + 3)));
+      end
+    end
+    expect_registers("after back-to-back frames");
+  endtask
+
+  // A ring reset of node 5 alone in mid-traffic, frames back to back. Node 5
+  // takes word 15 first, the data word of a frame, as a command word for
+  // node 3: it leaves as node 2 and node 8 serves it as a write of
+  // REPLAY_TIMEOUT, whose data is the next frame's command word. Every frame
+  // is misframed until the controller's idle cycle.
+  task automatic ring_reset_phase();
+    logic [17:0] words [$];
+    logic [51:0] previous [NODES];
+    int idle_word;
+    int after_idle;
+    int first_read;
+    for (int k = 0; k < NODES; k++) begin
+      previous[k] = registers[k];
+    end
+    for (int k = 0; k < 7; k++) begin
+      add_frame(words, 1'b0, 7'(2 * k), REG_ID, 16'h0000);
+    end
+    add_frame(words, 1'b1, 7'd6, REG_SLOT_GRANT, {1'b1, 7'd3, REG_REPLAY_TIMEOUT});
+    add_frame(words, 1'b0, 7'd9, REG_ID, {1'b0, 7'd0, REG_ID});
+    add_frame(words, 1'b0, 7'd1, 8'h02, 16'h2468);
+    add_frame(words, 1'b1, 7'd10, REG_DESC_GRANT, 16'h0003);
+    idle_word = words.size();
+    words.push_back(18'h0);
+    after_idle = words.size();
+    for (int k = 0; k < NODES; k += 2) begin
+      add_frame(words, 1'b1, 7'(k), 8'h02, 16'h0070 + 16'(k));
+    end
+    first_read = words.size();
+    for (int k = 0; k < NODES; k++) begin
+      add_frame(words, 1'b0, 7'(k), 8'h02, 16'h0000);
+    end
+    add_frame(words, 1'b0, 7'(RESET_NODE), REG_SLOT_GRANT, 16'h0000);
+    ring_stream(words, RESET_NODE, 20, "ring reset of node 5 in mid-traffic");
+
+    if (stream_lost.size() != 6 || stream_lost[0] != 9 || stream_lost[$] != 14) begin
+      fail($sformatf("node 5's reset lost %0d words, from %0d to %0d, expected the 6 words 9 to 14", stream_lost.size(),
+                     stream_lost.size() > 0 ? stream_lost[0] : -1, stream_lost.size() > 0 ? stream_lost[$] : -1));
+    end
+    if (stream_misframed.size() == 0 || stream_misframed[0] != 15 || stream_misframed[$] >= idle_word) begin
+      fail($sformatf("node 5 misframed %0d words after its reset, expected from word 15 to the idle cycle at %0d",
+                     stream_misframed.size(), idle_word));
+    end else begin
+      $display("ring reset of node 5: words %0d to %0d lost, words %0d to %0d misframed, the idle cycle at word %0d",
+               stream_lost[0], stream_lost[$], stream_misframed[0], stream_misframed[$], idle_word);
+    end
+    for (int k = 0; k < NODES; k++) begin
+      if (registers[k][7:0] !== previous[k][7:0]) begin
+        $display("ring reset of node 5: node %0d REPLAY_TIMEOUT went from %h to %h while node 5 misframed", k,
+                 previous[k][7:0], registers[k][7:0]);
+      end
+    end
+    if (registers[8][7:0] !== 8'(REG_ID)) begin
+      fail($sformatf("node 8 REPLAY_TIMEOUT is %h; node 5's misframed word should have written %h", registers[8][7:0],
+                     8'(REG_ID)));
+    end
+
+    // after the idle cycle every frame is served by its own node alone
+    expect_returned(words, after_idle, "frames after the idle cycle");
+    for (int k = 0; k < NODES; k++) begin
+      if (lane_map(k, 2) !== ((k % 2 == 0) ? 8'h70 + 8'(k) : (k == RESET_NODE ? 8'hE4 : previous[k][43:36]))) begin
+        fail($sformatf("LANE_MAP2 of node %0d is %h after the idle cycle", k, lane_map(k, 2)));
+      end
+      if (data_back(first_read + 2 * k + 1) !== {8'd0, lane_map(k, 2)}) begin
+        fail($sformatf("read of LANE_MAP2 at node %0d after the idle cycle returned %h, node %0d holds %h", k,
+                       data_back(first_read + 2 * k + 1), k, lane_map(k, 2)));
+      end
+    end
+    if (data_back(first_read + 2 * NODES + 1) !== 16'h0080) begin
+      fail($sformatf("SLOT_GRANT of node 5 reads %h after its reset", data_back(first_read + 2 * NODES + 1)));
+    end
+    expect_registers("after node 5's reset");
+    $display("ring reset of node 5: every frame from word %0d on served by its own node alone", after_idle);
+  endtask
+
+  initial begin : main
+    for (int k = 0; k < NODES; k++) begin
+      nodes[k] = new();
+    end
+    repeat (4) @(posedge clk);
+    reset_all();
+    expect_registers("after reset");
+    single_frames_phase();
+    back_to_back_phase();
+    ring_reset_phase();
+    $display("ring of %0d nodes: %0d errors", NODES, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/rxl_tb.sv
+++ b/tb/rxl_tb.sv
@@ -1781,6 +1781,8 @@
   logic [15:0] ring_commands [$];
   logic [15:0] ring_words [$];
   logic [15:0] ring_results [int];
+  logic [15:0] ring_returned [int];
+  logic [15:0] ring_last_returned;
   int ring_issued = 0;
   int ring_done = 0;
 
@@ -1800,13 +1802,16 @@
       ring_in_valid = 1'b0;
       ring_in_data = 16'h0;
       wait (ring_cycle >= start + 4);
-      if (ring_out_words[(start + 2) % 64] !== {1'b1, command}) begin
-        fail($sformatf("ring command %h left as %h, two ring cycles later", command, ring_out_words[(start + 2) % 64]));
+      if (ring_out_words[(start + 2) % 64] !== {1'b1, command_after(command, 1)}) begin
+        fail($sformatf("ring command %h (node %0d) left as %h two ring cycles later, expected %h (node %0d)", command,
+                       command[14:8], ring_out_words[(start + 2) % 64], command_after(command, 1),
+                       command_after(command, 1) >> 8 & 16'h7F));
       end
       if (ring_out_words[(start + 3) % 64][16] !== 1'b1) begin
         fail($sformatf("ring data word of command %h did not leave", command));
       end
       ring_results[ring_done] = ring_out_words[(start + 3) % 64][15:0];
+      ring_returned[ring_done] = ring_out_words[(start + 2) % 64][15:0];
       ring_done++;
     end
   end
@@ -1820,7 +1825,9 @@
     ring_words.push_back(data);
     wait (ring_done > ticket);
     result = ring_results[ticket];
+    ring_last_returned = ring_returned[ticket];
     ring_results.delete(ticket);
+    ring_returned.delete(ticket);
   endtask
 
   task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
@@ -3271,6 +3278,352 @@
     expect_overflows(0, 0, 0, 0);
   endtask
 
+  // Positional ring addressing
+
+  ring_node_model ring_reference = new();
+  int stream_lost [$];
+  int stream_misframed [$];
+
+  function automatic void add_frame(ref logic [17:0] words [$], input bit write, input logic [6:0] node,
+                                    input logic [7:0] address, input logic [15:0] data);
+    words.push_back({2'b11, write, node, address});
+    words.push_back({2'b01, data});
+  endfunction
+
+  // Words as the controller sends them: {command, valid, word}. They go out
+  // back to back from the next falling edge and every word that leaves is
+  // checked against the block's reference. With reset_at set, ring_rst_n
+  // falls 3.1 ns after the edge that takes word reset_at - 1 and rises three
+  // edges later, so the block is in reset at the five edges from the one that
+  // would take word reset_at.
+  task automatic ring_stream(input logic [17:0] words [$], input int reset_at, input string name);
+    int first;
+    int count;
+    int matched;
+    bit in_reset;
+    logic [16:0] word;
+    logic [16:0] expected;
+    logic [16:0] actual;
+    bit framed [$];
+    count = words.size();
+    stream_lost.delete();
+    stream_misframed.delete();
+    if (count > 56) begin
+      fail($sformatf("%s: %0d ring words, the bench keeps 64 cycles", name, count));
+      return;
+    end
+    @(negedge ring_clk);
+    first = ring_cycle;
+    fork
+      begin
+        for (int i = 0; i < count; i++) begin
+          if (i > 0) begin
+            @(negedge ring_clk);
+          end
+          ring_in_valid = words[i][16];
+          ring_in_data = words[i][15:0];
+        end
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+        ring_in_data = 16'h0;
+      end
+      if (reset_at > 0) begin
+        wait (ring_cycle == first + reset_at);
+        #3.1;
+        ring_rst_n = 1'b0;
+        repeat (3) @(posedge ring_clk);
+        #2.2;
+        ring_rst_n = 1'b1;
+      end
+    join
+    wait (ring_cycle >= first + count + 3);
+
+    matched = 0;
+    for (int e = 0; e < count + 2; e++) begin
+      in_reset = reset_at > 0 && e >= reset_at && e < reset_at + 5;
+      word = (e < count) ? words[e][16:0] : 17'h0;
+      expected = ring_reference.step(in_reset, word);
+      framed.push_back(ring_reference.framed_command);
+      actual = ring_out_words[(first + e + 1) % 64];
+      if (actual[16] !== expected[16] || (expected[16] && actual[15:0] !== expected[15:0])) begin
+        fail($sformatf("%s: after word %0d, ring_out is %h, expected %h", name, e - 1, actual, expected));
+      end else begin
+        matched++;
+      end
+    end
+
+    // words that never left, and words framed otherwise than sent
+    for (int i = 0; i < count; i++) begin
+      if (words[i][16] && ring_out_words[(first + i + 2) % 64][16] !== 1'b1) begin
+        stream_lost.push_back(i);
+      end else if (words[i][16] && framed[i] != words[i][17]) begin
+        stream_misframed.push_back(i);
+      end
+    end
+    $display("%s: %0d ring words, %0d of %0d output cycles as expected, %0d lost, %0d misframed", name, count,
+             matched, count + 2, stream_lost.size(), stream_misframed.size());
+  endtask
+
+  // Ring reset with the ring idle. It returns at the edge before the first
+  // ring cycle whose word the block takes.
+  task automatic ring_reset_idle();
+    @(posedge ring_clk);
+    #3.1;
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    #2.2;
+    ring_rst_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+    ring_reference.reset();
+  endtask
+
+  task automatic expect_returned(input logic [6:0] node, input string what);
+    if (ring_last_returned[14:8] !== node - 7'd1) begin
+      fail($sformatf("%s for node %0d returned with node %0d, expected %0d", what, node, ring_last_returned[14:8],
+                     7'(node - 7'd1)));
+    end
+  endtask
+
+  task automatic expect_passed(input logic [15:0] passed, input logic [15:0] expected, input logic [6:0] node,
+                               input string what);
+    if (passed !== expected) begin
+      fail($sformatf("%s for node %0d left with data word %h, expected %h", what, node, passed, expected));
+    end
+  endtask
+
+  // The registers that the reference holds, read at node 0
+  task automatic expect_reference_registers(input string when);
+    logic [7:0] addresses [8];
+    addresses = '{REG_LANE_MAP0, 8'h01, 8'h02, 8'h03, REG_SLOT_GRANT, REG_DESC_GRANT, REG_REPLAY_TIMEOUT, REG_ID};
+    foreach (addresses[i]) begin
+      expect_register(addresses[i], int'(ring_reference.value(addresses[i])),
+                      $sformatf("register %h %s", addresses[i], when));
+    end
+  endtask
+
+  // A command word with no data word, the data bus busy while invalid
+  task automatic lone_command(input logic [15:0] command);
+    int start;
+    @(negedge ring_clk);
+    start = ring_cycle;
+    ring_in_valid = 1'b1;
+    ring_in_data = command;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = 16'd9;
+    @(negedge ring_clk);
+    ring_in_data = 16'h0;
+    wait (ring_cycle >= start + 4);
+    if (ring_out_words[(start + 2) % 64] !== {1'b1, command_after(command, 1)}) begin
+      fail($sformatf("lone command word %h left as %h, expected %h", command, ring_out_words[(start + 2) % 64],
+                     {1'b1, command_after(command, 1)}));
+    end
+    if (ring_out_words[(start + 3) % 64][16] !== 1'b0) begin
+      fail($sformatf("a valid word followed lone command word %h", command));
+    end
+  endtask
+
+  // One frame at a time for nodes 0, 1, 2, 11, 126 and 127. This block is
+  // the first on its ring, so only node 0 is served.
+  task automatic node_frames_phase();
+    logic [6:0] nodes [6];
+    logic [15:0] passed;
+    logic [15:0] timeout;
+    logic [15:0] data;
+    bit served;
+    nodes = '{7'd0, 7'd1, 7'd2, 7'd11, 7'd126, 7'd127};
+    timeout = 16'h0010;
+    foreach (nodes[i]) begin
+      served = nodes[i] == 7'd0;
+      data = 16'h0040 + 16'(i);
+
+      // listed registers
+      ring_frame(1'b1, nodes[i], REG_REPLAY_TIMEOUT, data, passed);
+      expect_returned(nodes[i], "a write of REPLAY_TIMEOUT");
+      expect_passed(passed, data, nodes[i], "a write of REPLAY_TIMEOUT");
+      if (served) begin
+        timeout = data;
+      end
+      ring_frame(1'b0, nodes[i], REG_REPLAY_TIMEOUT, 16'hA5A5, passed);
+      expect_returned(nodes[i], "a read of REPLAY_TIMEOUT");
+      expect_passed(passed, served ? timeout : 16'hA5A5, nodes[i], "a read of REPLAY_TIMEOUT");
+      ring_frame(1'b0, nodes[i], REG_ID, 16'h0F0F, passed);
+      expect_returned(nodes[i], "a read of ID");
+      expect_passed(passed, served ? 16'h5258 : 16'h0F0F, nodes[i], "a read of ID");
+      expect_register(REG_REPLAY_TIMEOUT, int'(timeout), $sformatf("REPLAY_TIMEOUT after frames for node %0d", nodes[i]));
+
+      // unlisted address
+      ring_frame(1'b0, nodes[i], 8'h20, 16'hCAFE, passed);
+      expect_returned(nodes[i], "a read of address 20");
+      expect_passed(passed, 16'hCAFE, nodes[i], "a read of address 20");
+      ring_frame(1'b1, nodes[i], 8'h07, 16'h0033, passed);
+      expect_returned(nodes[i], "a write of address 07");
+      expect_passed(passed, 16'h0033, nodes[i], "a write of address 07");
+
+      // command word alone
+      lone_command({1'b1, nodes[i], REG_REPLAY_TIMEOUT});
+      lone_command({1'b0, nodes[i], REG_ID});
+      expect_register(REG_REPLAY_TIMEOUT, int'(timeout),
+                      $sformatf("REPLAY_TIMEOUT after a lone command word for node %0d", nodes[i]));
+    end
+    $display("ring address: frames for nodes 0, 1, 2, 11, 126 and 127 returned one node less, node 0 alone served");
+  endtask
+
+  // Frames in the first ring cycle that the block takes after a ring reset
+  task automatic reset_edge_phase();
+    logic [17:0] words [$];
+    logic [15:0] passed;
+
+    ring_reset_idle();
+    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0022);
+    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'hA5A5);
+    add_frame(words, 1'b0, 7'd1, REG_ID, 16'h1111);
+    add_frame(words, 1'b1, 7'd1, REG_SLOT_GRANT, 16'h0011);
+    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'hA5A5);
+    add_frame(words, 1'b1, 7'd127, REG_SLOT_GRANT, 16'h0012);
+    ring_stream(words, 0, "frames from the first cycle after a ring reset");
+    expect_reference_registers("after frames from the first cycle after a ring reset");
+    expect_register(REG_REPLAY_TIMEOUT, 16'h0022, "REPLAY_TIMEOUT written in the first cycle after a ring reset");
+
+    ring_reset_idle();
+    ring_frame(1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'hA5A5, passed);
+    expect_returned(7'd0, "a read in the first cycle after a ring reset");
+    expect_passed(passed, 16'h0010, 7'd0, "a read in the first cycle after a ring reset");
+
+    ring_reset_idle();
+    ring_frame(1'b1, 7'd127, REG_REPLAY_TIMEOUT, 16'h0033, passed);
+    expect_returned(7'd127, "a write in the first cycle after a ring reset");
+    expect_passed(passed, 16'h0033, 7'd127, "a write in the first cycle after a ring reset");
+    expect_reference_registers("after a write for node 127 in the first cycle after a ring reset");
+  endtask
+
+  // Back-to-back frames while the core goes into reset with traffic on. The
+  // core takes SLOT_GRANT 100 at the training that follows. LANE_MAP0 0x1B
+  // for node 1 would break that training if node 0 took it.
+  task automatic core_reset_frames_phase();
+    logic [17:0] words [$];
+    int start;
+    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
+    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'd90);
+    add_frame(words, 1'b1, 7'd1, REG_LANE_MAP0, 16'h001B);
+    add_frame(words, 1'b1, 7'd2, REG_SLOT_GRANT, 16'd20);
+    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
+    add_frame(words, 1'b1, 7'd11, REG_REPLAY_TIMEOUT, 16'h0001);
+    add_frame(words, 1'b0, 7'd126, REG_SLOT_GRANT, 16'h1234);
+    add_frame(words, 1'b1, 7'd127, REG_LANE_MAP0, 16'h004E);
+    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'd100);
+    add_frame(words, 1'b0, 7'd0, REG_LANE_MAP0, 16'h0000);
+    add_frame(words, 1'b0, 7'd1, REG_LANE_MAP0, 16'h5555);
+    add_frame(words, 1'b0, 7'd0, 8'h30, 16'h7777);
+    add_frame(words, 1'b1, 7'd0, 8'h08, 16'h0099);
+    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
+    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
+    add_frame(words, 1'b0, 7'd127, REG_ID, 16'h2222);
+    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
+    add_frame(words, 1'b0, 7'd2, REG_ID, 16'h3333);
+    start = ring_cycle;
+    fork
+      ring_stream(words, 0, "frames during a core reset");
+      begin
+        wait_cycles(120);
+        assert_core_reset(20);
+        $display("frames during a core reset: core_rst_n low from ring cycle %0d of %0d", ring_cycle - start,
+                 words.size());
+      end
+    join
+    if (core_rst_n !== 1'b0) begin
+      fail("the core reset ended before the frames");
+    end
+    expect_reference_registers("after frames during a core reset");
+  endtask
+
+  // A ring reset alone in mid-traffic. The reset ends with the data word of
+  // a frame, which the block frames as a command word, and every frame sent
+  // back to back after it is misframed until the controller's idle cycle.
+  // The first misframed word reads ID at node 0, so the block serves it.
+  task automatic ring_reset_frames_phase();
+    logic [17:0] words [$];
+    int lost_first;
+    int lost_last;
+    int idle_word;
+    int after_idle;
+    add_frame(words, 1'b1, 7'd0, 8'h03, 16'h0093);
+    add_frame(words, 1'b0, 7'd0, 8'h03, 16'h0000);
+    add_frame(words, 1'b0, 7'd2, REG_ID, 16'h4444);
+    add_frame(words, 1'b1, 7'd126, REG_SLOT_GRANT, 16'h0020);
+    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0005);
+    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
+    add_frame(words, 1'b0, 7'd1, REG_ID, {1'b0, 7'd0, REG_ID});
+    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'h0064);
+    add_frame(words, 1'b0, 7'd3, REG_ID, 16'h85A5);
+    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0A00);
+    idle_word = words.size();
+    words.push_back(18'h0);
+    after_idle = words.size();
+    add_frame(words, 1'b0, 7'd0, 8'h03, 16'h0000);
+    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
+    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
+    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0021);
+    add_frame(words, 1'b1, 7'd1, REG_REPLAY_TIMEOUT, 16'h0031);
+    add_frame(words, 1'b1, 7'd127, REG_REPLAY_TIMEOUT, 16'h0041);
+    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
+    add_frame(words, 1'b0, 7'd11, REG_REPLAY_TIMEOUT, 16'h5A5A);
+    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
+    add_frame(words, 1'b0, 7'd0, 8'h20, 16'h6666);
+    add_frame(words, 1'b1, 7'd0, 8'h02, 16'h00B1);
+    add_frame(words, 1'b0, 7'd0, 8'h02, 16'h0000);
+    add_frame(words, 1'b0, 7'd126, 8'h02, 16'h7878);
+    ring_stream(words, 8, "ring reset in mid-traffic");
+
+    // what the interface says is lost: the word in the block and those that
+    // arrive until the reset ends
+    lost_first = stream_lost.size() > 0 ? stream_lost[0] : -1;
+    lost_last = stream_lost.size() > 0 ? stream_lost[$] : -1;
+    if (stream_lost.size() != 6 || lost_first != 7 || lost_last != 12) begin
+      fail($sformatf("ring reset in mid-traffic lost %0d words, %0d to %0d, expected the 6 words 7 to 12",
+                     stream_lost.size(), lost_first, lost_last));
+    end
+    if (stream_misframed.size() == 0 || stream_misframed[0] != 13 || stream_misframed[$] >= idle_word) begin
+      fail($sformatf("ring reset in mid-traffic misframed %0d words, from %0d to %0d; expected from word 13 up to the idle cycle at %0d",
+                     stream_misframed.size(), stream_misframed.size() > 0 ? stream_misframed[0] : -1,
+                     stream_misframed.size() > 0 ? stream_misframed[$] : -1, idle_word));
+    end else begin
+      $display("ring reset in mid-traffic: words %0d to %0d lost, words %0d to %0d misframed, the idle cycle at word %0d, every frame from word %0d served",
+               lost_first, lost_last, stream_misframed[0], stream_misframed[$], idle_word, after_idle);
+    end
+    expect_reference_registers("after a ring reset in mid-traffic");
+    expect_register(REG_REPLAY_TIMEOUT, 16'h0021, "REPLAY_TIMEOUT written after the idle cycle");
+    expect_register(8'h02, 16'h00B1, "LANE_MAP2 written after the idle cycle");
+  endtask
+
+  task automatic run_ring_address();
+    set_phy(4, 2, 1'b1);
+    power_on();
+    ring_reference.reset();
+    read_depth();
+    node_frames_phase();
+    reset_edge_phase();
+
+    // traffic, then a core reset in mid-traffic with frames on the ring
+    release_core();
+    link_up();
+    start_traffic(1024);
+    wait_cycles(300);
+    core_reset_frames_phase();
+    slot_grant_use = 100;
+    release_core();
+    link_up();
+    start_traffic(1024);
+    wait_cycles(300);
+
+    ring_reset_frames_phase();
+    wait_cycles(300);
+    drain(3000);
+    stop_far_end();
+    end_checks(1'b1);
+    expect_overflows(0, 0, 0, 0);
+  endtask
+
   task automatic load_vectors();
     logic [1191:0] crc_vectors [0:63];
     logic [1023:0] f;
@@ -3773,10 +4126,10 @@
 
   // Main
 
-  localparam string RUN_NAMES [19] = '{"workload", "replay_latency", "skew", "idle", "short_packets", "replay",
+  localparam string RUN_NAMES [20] = '{"workload", "replay_latency", "skew", "idle", "short_packets", "replay",
                                        "credits", "realign", "core_reset", "ring_reset", "ring", "vectors",
                                        "blocked_channels", "stale_totals", "duplicates", "training_gap",
-                                       "marker_spacing", "credit_loop", "seq_errors"};
+                                       "marker_spacing", "credit_loop", "seq_errors", "ring_address"};
   bit run_started = 1'b0;
 
   task automatic finish_run();
@@ -3934,6 +4287,7 @@
   initial begin : ring_run
     wait (run_started);
     if (test_name == "ring") begin
+      run_ring_address();
       run_ring();
       finish_run();
     end
@@ -3946,6 +4300,15 @@
       finish_run();
     end
   end
+
+  // The ring run's addressing phases alone
+  initial begin : ring_address_run
+    wait (run_started);
+    if (test_name == "ring_address") begin
+      run_ring_address();
+      finish_run();
+    end
+  end
 
   // Each directed case alone, after its own core reset
 
--- a/tb/rxl_tb_pkg.sv
+++ b/tb/rxl_tb_pkg.sv
@@ -35,6 +35,110 @@
   localparam logic [7:0] REG_FLITS_ACCEPTED = 8'h17;
   localparam logic [7:0] REG_ID = 8'h1F;
 
+  // A command word leaves each block with its node field one less, modulo 128
+  function automatic logic [15:0] command_after(input logic [15:0] command, input int blocks);
+    return {command[15], 7'(command[14:8] - 7'(blocks)), command[7:0]};
+  endfunction
+
+  // Reference of one block's ring node, stepped at each ring_clk edge. A word
+  // leaves two edges after it arrives. A block in reset ignores words and
+  // holds its registers at their defaults, and framing starts again from the
+  // first valid word after a reset or an idle cycle. The counters are taken
+  // as 0, so a bench that reads them must know they are.
+  class ring_node_model;
+    logic [7:0] lane_map [4];
+    logic [7:0] slot_grant;
+    logic [3:0] desc_grant;
+    logic [7:0] replay_timeout;
+    bit command_next;
+    bit framed_command;
+    logic [15:0] command;
+    logic [16:0] pending;
+    logic [16:0] out;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      for (int k = 0; k < 4; k++) begin
+        lane_map[k] = 8'hE4;
+      end
+      slot_grant = 8'h80;
+      desc_grant = 4'(DESC_DEPTH);
+      replay_timeout = 8'h10;
+      command_next = 1'b1;
+      framed_command = 1'b0;
+      command = '0;
+      pending = '0;
+      out = '0;
+    endfunction
+
+    function bit listed(input logic [7:0] address);
+      return address <= 8'h06 || (address >= 8'h10 && address <= 8'h17) || address == REG_ID;
+    endfunction
+
+    function logic [15:0] value(input logic [7:0] address);
+      if (address <= 8'h03) begin
+        return {8'd0, lane_map[address[1:0]]};
+      end
+      case (address)
+        8'h04: return {8'd0, slot_grant};
+        8'h05: return {12'd0, desc_grant};
+        8'h06: return {8'd0, replay_timeout};
+        REG_ID: return 16'h5258;
+        default: return 16'h0000;
+      endcase
+    endfunction
+
+    function void write(input logic [7:0] address, input logic [15:0] data);
+      if (address <= 8'h03) begin
+        lane_map[address[1:0]] = data[7:0];
+      end else if (address == 8'h04) begin
+        slot_grant = data[7:0];
+      end else if (address == 8'h05) begin
+        desc_grant = data[3:0];
+      end else if (address == 8'h06) begin
+        replay_timeout = data[7:0];
+      end
+    endfunction
+
+    // The word that leaves for one that arrives
+    function logic [16:0] pass(input logic [16:0] word);
+      framed_command = 1'b0;
+      if (!word[16]) begin
+        command_next = 1'b1;
+        return word;
+      end
+      if (command_next) begin
+        command_next = 1'b0;
+        framed_command = 1'b1;
+        command = word[15:0];
+        return {1'b1, command_after(command, 1)};
+      end
+      command_next = 1'b1;
+      if (command[14:8] != 7'd0) begin
+        return word;
+      end
+      if (command[15]) begin
+        write(command[7:0], word[15:0]);
+        return word;
+      end
+      return listed(command[7:0]) ? {1'b1, value(command[7:0])} : word;
+    endfunction
+
+    // One edge: the word on ring_in before it, and ring_out after it
+    function logic [16:0] step(input bit in_reset, input logic [16:0] word);
+      if (in_reset) begin
+        reset();
+        return out;
+      end
+      out = pending;
+      pending = pass(word);
+      return out;
+    endfunction
+  endclass
+
   // Remainder of (preset * x^n + message) mod G, message bit f[first] first.
   // The flit CRC uses the preset in this augmented form, which is what the
   // residue 0x46A0EABC implies.
