// Twelve ring nodes chained ring_out to ring_in, as twelve ports share one ring
`timescale 1ns / 1ps

module rxl_ring_chain_tb;
  import rxl_tb_pkg::*;

  localparam int NODES = 12;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_NODE = 5;

  logic clk = 1'b0;
  logic [NODES-1:0] ring_rst_n = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  logic [NODES:0] link_valid;
  logic [NODES:0][15:0] link_data;
  logic [NODES-1:0][51:0] registers;

  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;

  // Each node with the reset synchronizer that its block puts in front of it
  for (genvar k = 0; k < NODES; k++) begin : g_node
    logic reset_n;

    rxl_reset_sync u_reset_sync (
      .clk       (clk),
      .rst_in_n  (ring_rst_n[k]),
      .rst_out_n (reset_n)
    );

    rxl_ring u_ring (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (1'b0),
      .ring_in_valid       (link_valid[k]),
      .ring_in_data        (link_data[k]),
      .ring_out_valid      (link_valid[k + 1]),
      .ring_out_data       (link_data[k + 1]),
      .config_request      (1'b0),
      .config_idle         (),
      .held_lane_map       (),
      .held_slot_grant     (),
      .held_desc_grant     (),
      .held_replay_timeout (),
      .snapshot_request    (1'b0),
      .snapshot            ('0),
      .snapshot_idle       ()
    );

    assign registers[k] = {u_ring.lane_map, u_ring.slot_grant, u_ring.desc_grant, u_ring.replay_timeout};
  end

  // Run state and reporting

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: ring cycle %0d: %s", cycle, message);
  endfunction

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("ERROR: watchdog: still going after 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  always #5.0 clk = ~clk;

  // Every link's word as each edge takes it. The log is written at once,
  // because the simulator takes the index of a nonblocking write to an
  // associative array after the cycle count has moved on.
  logic [NODES:0][16:0] link_log [int];

  always @(posedge clk) begin
    logic [NODES:0][16:0] taken;
    for (int k = 0; k <= NODES; k++) begin
      taken[k] = {link_valid[k], link_data[k]};
    end
    link_log[cycle] = taken;
    cycle <= cycle + 1;
  end

  // Reference chain

  ring_node_model nodes [NODES];
  logic [16:0] node_out [NODES];

  function automatic logic [51:0] reference_registers(input int k);
    return {nodes[k].lane_map[3], nodes[k].lane_map[2], nodes[k].lane_map[1], nodes[k].lane_map[0],
            nodes[k].slot_grant, nodes[k].desc_grant, nodes[k].replay_timeout};
  endfunction

  function automatic string register_text(input logic [51:0] value);
    return $sformatf("LANE_MAP %h %h %h %h, SLOT_GRANT %h, DESC_GRANT %h, REPLAY_TIMEOUT %h", value[27:20],
                     value[35:28], value[43:36], value[51:44], value[19:12], value[11:8], value[7:0]);
  endfunction

  function automatic logic [7:0] lane_map(input int k, input int j);
    return registers[k][20 + 8 * j +: 8];
  endfunction

  function automatic void add_frame(ref logic [17:0] words [$], input bit write, input logic [6:0] node,
                                    input logic [7:0] address, input logic [15:0] data);
    words.push_back({2'b11, write, node, address});
    words.push_back({2'b01, data});
  endfunction

  // Every node's registers against the reference's
  task automatic expect_registers(input string when);
    for (int k = 0; k < NODES; k++) begin
      if (registers[k] !== reference_registers(k)) begin
        fail($sformatf("node %0d %s holds %s, expected %s", k, when, register_text(registers[k]),
                       register_text(reference_registers(k))));
      end
    end
  endtask

  // Ring reset of every node with the ring idle
  task automatic reset_all();
    @(posedge clk);
    #3.1;
    ring_rst_n = '0;
    repeat (3) @(posedge clk);
    #2.2;
    ring_rst_n = '1;
    repeat (2) @(posedge clk);
    for (int k = 0; k < NODES; k++) begin
      nodes[k].reset();
      node_out[k] = '0;
    end
  endtask

  // Words as the controller sends them: {command, valid, word}, back to back
  // from the next falling edge. Every word at the end of the ring is checked
  // against the reference chain. With reset_at above 0, node reset_node's
  // ring_rst_n falls 3.1 ns after the edge before reset_at and rises three
  // edges later, so that node is in reset at five edges from reset_at.
  int stream_first;
  int stream_lost [$];
  int stream_misframed [$];

  task automatic ring_stream(input logic [17:0] words [$], input int reset_node, input int reset_at,
                             input string name);
    int count;
    int edges;
    int matched;
    int word_index;
    bit in_reset;
    logic [16:0] word;
    logic [16:0] actual;
    bit framed [int];
    count = words.size();
    edges = count + 2 * NODES + 2;
    stream_lost.delete();
    stream_misframed.delete();
    link_log.delete();
    @(negedge clk);
    stream_first = cycle;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          if (i > 0) begin
            @(negedge clk);
          end
          ring_in_valid = words[i][16];
          ring_in_data = words[i][15:0];
        end
        @(negedge clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
      if (reset_at > 0) begin
        wait (cycle == stream_first + reset_at);
        #3.1;
        ring_rst_n[reset_node] = 1'b0;
        repeat (3) @(posedge clk);
        #2.2;
        ring_rst_n[reset_node] = 1'b1;
      end
    join
    wait (cycle >= stream_first + edges + 1);

    // The nodes are stepped from the far end, so each takes the word that
    // the node before it showed ahead of this edge.
    matched = 0;
    for (int e = 0; e < edges; e++) begin
      for (int k = NODES - 1; k >= 0; k--) begin
        in_reset = reset_at > 0 && k == reset_node && e >= reset_at && e < reset_at + 5;
        if (k > 0) begin
          word = node_out[k - 1];
        end else begin
          word = (e < count) ? words[e][16:0] : 17'h0;
        end
        node_out[k] = nodes[k].step(in_reset, word);
        if (k == reset_node) begin
          framed[e] = nodes[k].framed_command;
        end
      end
      actual = link_log[stream_first + e + 1][NODES];
      if (actual[16] !== node_out[NODES - 1][16] || (actual[16] && actual[15:0] !== node_out[NODES - 1][15:0])) begin
        fail($sformatf("%s: ring end shows %h after edge %0d, expected %h", name, actual, e, node_out[NODES - 1]));
      end else begin
        matched++;
      end
    end

    // Words that left no node, and words that the reset node framed
    // otherwise than sent
    if (reset_at > 0) begin
      for (int i = 0; i < count; i++) begin
        word_index = i + 2 * reset_node;
        if (!words[i][16]) begin
          continue;
        end
        if (link_log[stream_first + word_index + 2][reset_node + 1][16] !== 1'b1) begin
          stream_lost.push_back(i);
        end else if (framed[word_index] != words[i][17]) begin
          stream_misframed.push_back(i);
        end
      end
    end
    $display("%s: %0d ring words, %0d of %0d cycles at the ring end as expected", name, count, matched, edges);
  endtask

  // A command word comes back 12 nodes less
  task automatic expect_returned(input logic [17:0] words [$], input int from, input string name);
    logic [16:0] actual;
    for (int i = from; i < words.size(); i++) begin
      if (words[i][17]) begin
        actual = link_log[stream_first + i + 2 * NODES][NODES];
        if (actual !== {1'b1, command_after(words[i][15:0], NODES)}) begin
          fail($sformatf("%s: command word %0d (%h, node %0d) came back as %h, expected node %0d", name, i,
                         words[i][15:0], words[i][14:8], actual, 7'(words[i][14:8] - 7'(NODES))));
        end
      end
    end
  endtask

  function automatic logic [15:0] data_back(input int i);
    return link_log[stream_first + i + 2 * NODES][NODES][15:0];
  endfunction

  // Phases

  // One frame at a time: a write at node k changes node k alone and a read
  // at node k returns node k's value. Nodes 12 to 127 reach no node.
  task automatic single_frames_phase();
    logic [17:0] words [$];
    logic [51:0] previous [NODES];
    logic [6:0] targets [$];
    logic [15:0] value;
    targets = '{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11, 7'd12, 7'd126, 7'd127};
    foreach (targets[t]) begin
      for (int k = 0; k < NODES; k++) begin
        previous[k] = registers[k];
      end
      value = 16'h0010 + 16'(targets[t]);
      words.delete();
      add_frame(words, 1'b1, targets[t], REG_LANE_MAP0, value);
      ring_stream(words, 0, 0, $sformatf("write for node %0d", targets[t]));
      expect_returned(words, 0, $sformatf("write for node %0d", targets[t]));
      if (data_back(1) !== value) begin
        fail($sformatf("write for node %0d: data word came back as %h", targets[t], data_back(1)));
      end
      for (int k = 0; k < NODES; k++) begin
        if (k == targets[t] && lane_map(k, 0) !== value[7:0]) begin
          fail($sformatf("write for node %0d: LANE_MAP0 of node %0d is %h, expected %h", targets[t], k,
                         lane_map(k, 0), value[7:0]));
        end
        if (k != targets[t] && registers[k] !== previous[k]) begin
          fail($sformatf("write for node %0d changed node %0d: %s", targets[t], k, register_text(registers[k])));
        end
      end
    end
    expect_registers("after a write for each node");

    foreach (targets[t]) begin
      words.delete();
      add_frame(words, 1'b0, targets[t], REG_LANE_MAP0, 16'hA5A5);
      ring_stream(words, 0, 0, $sformatf("read for node %0d", targets[t]));
      expect_returned(words, 0, $sformatf("read for node %0d", targets[t]));
      value = (targets[t] < NODES) ? {8'd0, lane_map(targets[t], 0)} : 16'hA5A5;
      if (data_back(1) !== value) begin
        fail($sformatf("read for node %0d returned %h, expected %h", targets[t], data_back(1), value));
      end
    end
    $display("single frames: nodes 0 to 11 each served by their own node alone, nodes 12, 126 and 127 by none");
  endtask

  // Back-to-back frames: a write of LANE_MAP1 at every node, reads of it and
  // of ID at every node, an unlisted address and a command word alone
  task automatic back_to_back_phase();
    logic [17:0] words [$];
    int reads;
    for (int k = 0; k < NODES; k++) begin
      add_frame(words, 1'b1, 7'(k), 8'h01, 16'h0030 + 16'(k));
    end
    reads = words.size();
    for (int k = NODES - 1; k >= 0; k--) begin
      add_frame(words, 1'b0, 7'(k), 8'h01, 16'hFFFF);
      add_frame(words, 1'b0, 7'(k), REG_ID, 16'h0000);
    end
    add_frame(words, 1'b0, 7'd7, 8'h20, 16'hCAFE);
    add_frame(words, 1'b1, 7'd7, 8'h07, 16'h00CC);
    words.push_back({2'b11, 1'b1, 7'd4, REG_SLOT_GRANT});
    words.push_back(18'h0);
    add_frame(words, 1'b0, 7'd4, REG_SLOT_GRANT, 16'hBEEF);
    ring_stream(words, 0, 0, "back-to-back frames");
    expect_returned(words, 0, "back-to-back frames");
    for (int k = 0; k < NODES; k++) begin
      if (lane_map(NODES - 1 - k, 1) !== 8'h30 + 8'(NODES - 1 - k)) begin
        fail($sformatf("LANE_MAP1 of node %0d is %h after back-to-back writes", NODES - 1 - k,
                       lane_map(NODES - 1 - k, 1)));
      end
      if (data_back(reads + 4 * k + 1) !== {8'd0, 8'h30 + 8'(NODES - 1 - k)}) begin
        fail($sformatf("back-to-back read of LANE_MAP1 at node %0d returned %h", NODES - 1 - k,
                       data_back(reads + 4 * k + 1)));
      end
      if (data_back(reads + 4 * k + 3) !== 16'h5258) begin
        fail($sformatf("back-to-back read of ID at node %0d returned %h", NODES - 1 - k, data_back(reads + 4 * k + 3)));
      end
    end
    expect_registers("after back-to-back frames");
  endtask

  // A ring reset of node 5 alone in mid-traffic, frames back to back. Node 5
  // takes word 15 first, the data word of a frame, as a command word for
  // node 3: it leaves as node 2 and node 8 serves it as a write of
  // REPLAY_TIMEOUT, whose data is the next frame's command word. Every frame
  // is misframed until the controller's idle cycle.
  task automatic ring_reset_phase();
    logic [17:0] words [$];
    logic [51:0] previous [NODES];
    int idle_word;
    int after_idle;
    int first_read;
    for (int k = 0; k < NODES; k++) begin
      previous[k] = registers[k];
    end
    for (int k = 0; k < 7; k++) begin
      add_frame(words, 1'b0, 7'(2 * k), REG_ID, 16'h0000);
    end
    add_frame(words, 1'b1, 7'd6, REG_SLOT_GRANT, {1'b1, 7'd3, REG_REPLAY_TIMEOUT});
    add_frame(words, 1'b0, 7'd9, REG_ID, {1'b0, 7'd0, REG_ID});
    add_frame(words, 1'b0, 7'd1, 8'h02, 16'h2468);
    add_frame(words, 1'b1, 7'd10, REG_DESC_GRANT, 16'h0003);
    idle_word = words.size();
    words.push_back(18'h0);
    after_idle = words.size();
    for (int k = 0; k < NODES; k += 2) begin
      add_frame(words, 1'b1, 7'(k), 8'h02, 16'h0070 + 16'(k));
    end
    first_read = words.size();
    for (int k = 0; k < NODES; k++) begin
      add_frame(words, 1'b0, 7'(k), 8'h02, 16'h0000);
    end
    add_frame(words, 1'b0, 7'(RESET_NODE), REG_SLOT_GRANT, 16'h0000);
    ring_stream(words, RESET_NODE, 20, "ring reset of node 5 in mid-traffic");

    if (stream_lost.size() != 6 || stream_lost[0] != 9 || stream_lost[$] != 14) begin
      fail($sformatf("node 5's reset lost %0d words, from %0d to %0d, expected the 6 words 9 to 14", stream_lost.size(),
                     stream_lost.size() > 0 ? stream_lost[0] : -1, stream_lost.size() > 0 ? stream_lost[$] : -1));
    end
    if (stream_misframed.size() == 0 || stream_misframed[0] != 15 || stream_misframed[$] >= idle_word) begin
      fail($sformatf("node 5 misframed %0d words after its reset, expected from word 15 to the idle cycle at %0d",
                     stream_misframed.size(), idle_word));
    end else begin
      $display("ring reset of node 5: words %0d to %0d lost, words %0d to %0d misframed, the idle cycle at word %0d",
               stream_lost[0], stream_lost[$], stream_misframed[0], stream_misframed[$], idle_word);
    end
    for (int k = 0; k < NODES; k++) begin
      if (registers[k][7:0] !== previous[k][7:0]) begin
        $display("ring reset of node 5: node %0d REPLAY_TIMEOUT went from %h to %h while node 5 misframed", k,
                 previous[k][7:0], registers[k][7:0]);
      end
    end
    if (registers[8][7:0] !== 8'(REG_ID)) begin
      fail($sformatf("node 8 REPLAY_TIMEOUT is %h; node 5's misframed word should have written %h", registers[8][7:0],
                     8'(REG_ID)));
    end

    // after the idle cycle every frame is served by its own node alone
    expect_returned(words, after_idle, "frames after the idle cycle");
    for (int k = 0; k < NODES; k++) begin
      if (lane_map(k, 2) !== ((k % 2 == 0) ? 8'h70 + 8'(k) : (k == RESET_NODE ? 8'hE4 : previous[k][43:36]))) begin
        fail($sformatf("LANE_MAP2 of node %0d is %h after the idle cycle", k, lane_map(k, 2)));
      end
      if (data_back(first_read + 2 * k + 1) !== {8'd0, lane_map(k, 2)}) begin
        fail($sformatf("read of LANE_MAP2 at node %0d after the idle cycle returned %h, node %0d holds %h", k,
                       data_back(first_read + 2 * k + 1), k, lane_map(k, 2)));
      end
    end
    if (data_back(first_read + 2 * NODES + 1) !== 16'h0080) begin
      fail($sformatf("SLOT_GRANT of node 5 reads %h after its reset", data_back(first_read + 2 * NODES + 1)));
    end
    expect_registers("after node 5's reset");
    $display("ring reset of node 5: every frame from word %0d on served by its own node alone", after_idle);
  endtask

  initial begin : main
    for (int k = 0; k < NODES; k++) begin
      nodes[k] = new();
    end
    repeat (4) @(posedge clk);
    reset_all();
    expect_registers("after reset");
    single_frames_phase();
    back_to_back_phase();
    ring_reset_phase();
    $display("ring of %0d nodes: %0d errors", NODES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
