// Four-state reset check of rxl_top: no control output unknown after reset
`timescale 1ns/1ps
module reset_check_tb;

  localparam real CORE_NS = 0.8888;
  localparam real RING_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CORE_RESET_END_CYCLES = 8;
  localparam int RING_RESET_END_CYCLES = 3;
  localparam int SETTLE_RING_CYCLES = 16;
  localparam int WATCH_CORE_CYCLES = 400;
  localparam logic [15:0] READ_LANE_MAP0 = 16'h0000;
  // The command word leaves with its node field one less: node 127
  localparam logic [15:0] READ_LANE_MAP0_RETURNED = 16'h7F00;
  localparam logic [15:0] LANE_MAP0_DEFAULT = 16'h00E4;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire sw_ready;
  wire sw_valid;
  wire [2:0] sw_vc;
  wire sw_sop;
  wire sw_eop;
  wire [2:0] sw_count;
  wire [895:0] sw_data;
  wire tx_ready;
  wire tx_replay_valid;
  wire [9:0] tx_replay_seq;
  wire tx_ack_valid;
  wire [9:0] tx_ack_seq;
  wire tx_credit_valid;
  wire [8:0] tx_slot_credit;
  wire [39:0] tx_desc_credit;
  wire [8:0] tx_free_slot;
  wire [39:0] tx_free_desc;
  wire [9:0] tx_accept_seq;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [25:0] scan_out;

  rxl_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_data        ('0),
    .phy_valid       ('0),
    .sw_ready        (sw_ready),
    .sw_valid        (sw_valid),
    .sw_vc           (sw_vc),
    .sw_sop          (sw_sop),
    .sw_eop          (sw_eop),
    .sw_count        (sw_count),
    .sw_data         (sw_data),
    .sw_credit       ('0),
    .tx_ready        (tx_ready),
    .tx_replay_valid (tx_replay_valid),
    .tx_replay_seq   (tx_replay_seq),
    .tx_replay_ready (1'b0),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_seq      (tx_ack_seq),
    .tx_credit_valid (tx_credit_valid),
    .tx_slot_credit  (tx_slot_credit),
    .tx_desc_credit  (tx_desc_credit),
    .tx_free_slot    (tx_free_slot),
    .tx_free_desc    (tx_free_desc),
    .tx_accept_seq   (tx_accept_seq),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Clocks
  // ring_clk starts 1.3 ns late, so that its edges never meet core_clk's.
  always #(CORE_NS / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;

  task automatic complain(string what);
    if (errors < 20) begin
      $error("%s at %0t ps", what, $realtime);
    end
    errors++;
  endtask

  // Outputs held by a reset
  always @(negedge core_clk) begin
    if (!core_released) begin
      core_edges_in_reset++;
      if (core_edges_in_reset > 3 && {sw_ready, tx_ready, sw_valid, tx_replay_valid, tx_ack_valid, tx_credit_valid} !== 6'b0) begin
        complain($sformatf("core reset: ready and valid outputs read %b", {sw_ready, tx_ready, sw_valid, tx_replay_valid, tx_ack_valid, tx_credit_valid}));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_released) begin
      ring_edges_in_reset++;
      if (ring_edges_in_reset > 3 && ring_out_valid !== 1'b0) begin
        complain($sformatf("ring reset: ring_out_valid reads %b", ring_out_valid));
      end
    end
  end

  // Control outputs after each reset has ended
  // sw_data and the tx_ data fields are held values. Of those, only the
  // freed-credit totals must be known, while tx_ready is high.
  bit core_watching = 1'b0;
  bit ring_watching = 1'b0;
  always @(negedge core_clk) begin
    if (core_watching) begin
      if ($isunknown({sw_ready, sw_valid, sw_vc, sw_sop, sw_eop, sw_count})) begin
        complain($sformatf("switch control outputs unknown: ready %b valid %b vc %b sop %b eop %b count %b",
                           sw_ready, sw_valid, sw_vc, sw_sop, sw_eop, sw_count));
      end
      if ($isunknown({tx_ready, tx_replay_valid, tx_ack_valid, tx_credit_valid, tx_accept_seq})) begin
        complain($sformatf("transmit control outputs unknown: ready %b replay_valid %b ack_valid %b credit_valid %b accept_seq %b",
                           tx_ready, tx_replay_valid, tx_ack_valid, tx_credit_valid, tx_accept_seq));
      end
      if (tx_ready === 1'b1 && $isunknown({tx_free_slot, tx_free_desc})) begin
        complain($sformatf("tx_free_slot %h or tx_free_desc %h unknown while tx_ready is high", tx_free_slot, tx_free_desc));
      end
      // In a netlist with its chains stitched, scan_out shows the last flop
      // of each chain, which may be a data flop that no reset sets. It is
      // read only in shift, so +stitched leaves it out.
      if (!$test$plusargs("stitched") && $isunknown(scan_out)) begin
        complain($sformatf("scan_out %b unknown", scan_out));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watching && $isunknown({ring_out_valid, ring_out_data})) begin
      complain($sformatf("ring_out_valid %b or ring_out_data %h unknown", ring_out_valid, ring_out_data));
    end
  end

  // Ring read
  // The words on ring_out are kept from the command's edge on, and the
  // command is looked for among them, followed by the register's value.
  logic [16:0] ring_out_words [6];
  task automatic read_register(logic [15:0] command);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    fork
      begin
        @(negedge ring_clk);
        ring_in_data = 16'h0000;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      for (int i = 0; i < 6; i++) begin
        @(posedge ring_clk);
        #0.1;
        ring_out_words[i] = {ring_out_valid, ring_out_data};
      end
    join
  endtask

  logic [16:0] read_value;

  initial begin
    // Both resets from the start, both clocks running
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        repeat (CORE_RESET_END_CYCLES) @(posedge core_clk);
        core_watching = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
        repeat (RING_RESET_END_CYCLES) @(posedge ring_clk);
        ring_watching = 1'b1;
      end
    join
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);

    read_register(READ_LANE_MAP0);
    read_value = 'x;
    for (int i = 0; i < 5; i++) begin
      if (ring_out_words[i] === {1'b1, READ_LANE_MAP0_RETURNED} && $isunknown(read_value)) begin
        read_value = ring_out_words[i + 1];
      end
    end
    $display("ring read of LANE_MAP0: words %h %h %h %h %h %h", ring_out_words[0], ring_out_words[1],
             ring_out_words[2], ring_out_words[3], ring_out_words[4], ring_out_words[5]);
    if ($isunknown(read_value)) begin
      complain($sformatf("ring read of LANE_MAP0: command word %h did not come back as %h", READ_LANE_MAP0,
                         READ_LANE_MAP0_RETURNED));
    end else if (read_value !== {1'b1, LANE_MAP0_DEFAULT}) begin
      complain($sformatf("ring read of LANE_MAP0 gave %h, not its default %h", read_value[15:0], LANE_MAP0_DEFAULT));
    end

    repeat (WATCH_CORE_CYCLES) @(negedge core_clk);
    $display("after reset: sw_ready %b tx_ready %b tx_replay_valid %b tx_accept_seq %h ring_out_valid %b",
             sw_ready, tx_ready, tx_replay_valid, tx_accept_seq, ring_out_valid);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("RESET FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
