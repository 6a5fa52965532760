// Held words of the crossings between core_clk and ring_clk
`timescale 1ns / 1ps

// Source side: the word changes only on its own clock, so it is sampled on the
// falling edge, after any load. A load at a rising edge after which the
// handshake was up is an error.
module rxl_hold_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             hold,
  input logic [WIDTH-1:0] word
);

  logic             hold_before = 1'b0;
  logic [WIDTH-1:0] word_before;
  bit               judged = 1'b0;

  always @(negedge clk) begin
    if (hold_before === 1'b1 && word !== word_before) begin
      $error("%s changed at %0.3f ns while its handshake was up", NAME, $realtime);
    end
    if (hold_before === 1'b1 && !judged) begin
      $display("crossing check: %s held from %0.3f ns", NAME, $realtime);
      judged = 1'b1;
    end
    hold_before = hold;
    word_before = word;
  end

endmodule

// Destination side: the qualifying signal rose before the edge at which the
// synchronizer's first stage took it, two edges before the copy, and the word
// was loaded with it. A change from that edge up to the copy, the copy's own
// time step included, is an error.
module rxl_copy_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             copy,
  input logic [WIDTH-1:0] word
);

  realtime changed = -1.0;
  realtime copied = -1.0;
  realtime first_stage_edge = 0.0;
  realtime edge_before = 0.0;
  bit      copy_next = 1'b0;
  bit      judged = 1'b0;

  // Written as a wait inside the process, because Verilator takes a plain
  // always @(word) for logic and never advances its $realtime
  always begin
    @(word);
    changed = $realtime;
    if (changed == copied) begin
      $error("%s changed at %0.3f ns, in the time step of its copy", NAME, changed);
    end
  end

  // Enable as it stands before the rising edge
  always @(negedge clk) begin
    copy_next = (copy === 1'b1);
  end

  always @(posedge clk) begin
    if (copy_next) begin
      if (changed >= first_stage_edge) begin
        $error("%s changed at %0.3f ns, after the synchronizer took its qualifier at %0.3f ns and before the copy at %0.3f ns",
               NAME, changed, first_stage_edge, $realtime);
      end
      if (!judged) begin
        $display("crossing check: %s still at its first copy, %0.3f ns", NAME, $realtime);
        judged = 1'b1;
      end
      copied = $realtime;
    end
    first_stage_edge = edge_before;
    edge_before = $realtime;
  end

endmodule

// Counter snapshot, core to ring
bind rxl_error_counters rxl_hold_check #(.NAME("u_error_counters.snapshot"), .WIDTH(128)) snapshot_hold (
  .clk  (clk),
  .hold (snapshot_request),
  .word (snapshot)
);

bind rxl_ring rxl_copy_check #(.NAME("u_error_counters.snapshot at the ring"), .WIDTH(128)) snapshot_copy_check (
  .clk  (clk),
  .copy (snapshot_copy && rst_n),
  .word (snapshot)
);

// Configuration pull, ring to core
bind rxl_ring rxl_hold_check #(.NAME("u_ring.held_lane_map"), .WIDTH(32)) lane_map_hold (
  .clk  (clk),
  .hold (!config_idle),
  .word (held_lane_map)
);

bind rxl_ring rxl_hold_check #(.NAME("u_ring.held_slot_grant"), .WIDTH(8)) slot_grant_hold (
  .clk  (clk),
  .hold (!config_idle),
  .word (held_slot_grant)
);

bind rxl_ring rxl_hold_check #(.NAME("u_ring.held_desc_grant"), .WIDTH(4)) desc_grant_hold (
  .clk  (clk),
  .hold (!config_idle),
  .word (held_desc_grant)
);

bind rxl_ring rxl_hold_check #(.NAME("u_ring.held_replay_timeout"), .WIDTH(8)) replay_timeout_hold (
  .clk  (clk),
  .hold (!config_idle),
  .word (held_replay_timeout)
);

bind rxl_link_train rxl_copy_check #(.NAME("u_ring.held_* at the core"), .WIDTH(52)) config_copy_check (
  .clk  (clk),
  .copy (take && rst_n),
  .word ({held_lane_map, held_slot_grant, held_desc_grant, held_replay_timeout})
);
