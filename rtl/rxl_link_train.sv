// Link training. Each training starts with a configuration pull from the ring
// (four-phase request and acknowledge), during which retrain holds the
// sublinks in their search state. The core takes the held values on the
// acknowledge, releases the sublinks and waits for the release to align the
// FIFOs. Every training ends with a replay request from the check, and a
// realignment event in any later cycle starts the next training. So does a
// configuration write that the last pull missed, once the link is aligned.
module rxl_link_train (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_idle,
  input  logic        config_written,
  input  logic [31:0] held_lane_map,
  input  logic [7:0]  held_slot_grant,
  input  logic [3:0]  held_desc_grant,
  input  logic [7:0]  held_replay_timeout,
  input  logic [3:0]  sublink_realign,
  input  logic        align_done,
  input  logic        mixed_markers,
  input  logic        marker_lost,
  output logic        config_request,
  output logic        retrain,
  output logic        aligning,
  output logic        aligned,
  output logic        realign_event,
  output logic        training_done,
  output logic        configured,
  output logic [31:0] lane_map,
  output logic [7:0]  slot_grant,
  output logic [3:0]  desc_grant,
  output logic [7:0]  replay_timeout
);

  logic ring_idle_sync;
  logic config_written_sync;
  logic config_event;
  logic acknowledged;
  logic take;
  logic event_now;
  logic config_load;
  logic config_clk;

  // The synchronizer resets to "not idle", so after a core reset we wait for a
  // fresh view of the ring's acknowledge before raising a new request.
  rxl_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_idle),
    .sync_out (ring_idle_sync)
  );

  // Only an aligned link looks at the write flag. The pull before it has
  // long settled, so the flag's own synchronizer can't lag the acknowledge.
  rxl_sync u_written_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (config_written),
    .sync_out (config_written_sync)
  );

  assign acknowledged = !ring_idle_sync;
  assign take         = config_request && acknowledged;
  assign event_now    = !retrain && ((|sublink_realign) || mixed_markers || marker_lost);
  assign config_event = aligned && config_written_sync;

  // Training state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain        <= 1'b1;
      aligning       <= 1'b0;
      aligned        <= 1'b0;
      config_request <= 1'b0;
      realign_event  <= 1'b0;
      training_done  <= 1'b0;
      configured     <= 1'b0;
    end else begin
      retrain        <= event_now || config_event || (retrain && !take);
      aligning       <= !event_now && (take || (aligning && !align_done));
      aligned        <= !event_now && !config_event && (aligned || (aligning && align_done));
      config_request <= retrain && !take && (config_request || !acknowledged);
      realign_event  <= event_now;
      training_done  <= !event_now && aligning && align_done;
      configured     <= configured || take;
    end
  end

  // Configuration taken on the acknowledge. The gate also opens in reset,
  // because the reset of these registers is synchronous. The grants read zero
  // until the first pull lands, so tx_ready waits for configured.
  assign config_load = take || !rst_n;

  rxl_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      lane_map       <= {4{8'hE4}};
      slot_grant     <= 8'd0;
      desc_grant     <= 4'd0;
      replay_timeout <= 8'd0;
    end else begin
      lane_map       <= held_lane_map;
      slot_grant     <= held_slot_grant;
      desc_grant     <= held_desc_grant;
      replay_timeout <= held_replay_timeout;
    end
  end

endmodule
