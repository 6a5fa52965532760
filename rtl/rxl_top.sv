// Unity-RXL receive link layer. Four sublink partitions deskew their lanes into
// FIFOs, the top releases the four FIFOs together, checks each flit's CRC and
// sequence number and asks the transmit layer for a replay when needed, and
// the demux partition buffers accepted flits for the switch. The register ring
// runs on its own clock and meets the core in two handshakes.
module rxl_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1023:0] phy_data,
  input  logic [3:0]    phy_valid,
  output logic          sw_ready,
  output logic          sw_valid,
  output logic [2:0]    sw_vc,
  output logic          sw_sop,
  output logic          sw_eop,
  output logic [2:0]    sw_count,
  output logic [895:0]  sw_data,
  input  logic [7:0]    sw_credit,
  output logic          tx_ready,
  output logic          tx_replay_valid,
  output logic [9:0]    tx_replay_seq,
  input  logic          tx_replay_ready,
  output logic          tx_ack_valid,
  output logic [9:0]    tx_ack_seq,
  output logic          tx_credit_valid,
  output logic [8:0]    tx_slot_credit,
  output logic [39:0]   tx_desc_credit,
  output logic [8:0]    tx_free_slot,
  output logic [39:0]   tx_free_desc,
  output logic [9:0]    tx_accept_seq,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          scan_en,
  input  logic [25:0]   scan_in,
  output logic [25:0]   scan_out
);

  logic                core_reset_n;
  logic                ready_reset_n;
  logic                ring_reset_n;
  logic [3:0]          sublink_rst_n;
  logic                demux_sync_n;
  logic                demux_rst_n;
  logic [1:0]          ready_delay;
  logic                sw_ready_held;
  logic                tx_ready_held;

  logic [3:0][255:0]   sublink_slice;
  logic [3:0][31:0]    sublink_crc;
  logic [3:0][3:0]     sublink_flags;
  logic [3:0]          sublink_realign;
  logic [3:0]          head_valid;
  logic [3:0]          head_marker;
  logic [3:0]          next_valid;
  logic [3:0]          next_marker;
  logic [3:0]          rd_en;
  logic                retrain;
  logic                aligning;
  logic                aligned;
  logic                align_done;
  logic                mixed_markers;
  logic                marker_lost;
  logic                realign_event;
  logic                training_done;
  logic                configured;
  logic [31:0]         lane_map;
  logic [7:0]          slot_grant;
  logic [3:0]          desc_grant;
  logic [7:0]          replay_timeout;

  logic                flit_valid;
  logic [31:0]         remainder;
  logic                flit_accept;
  logic [6:0]          flit_hmask;
  logic [6:0]          flit_vmask;
  logic                crc_error;
  logic                seq_error;
  logic                replay_request;
  logic [8:0]          free_slot;
  logic [39:0]         free_desc;
  logic                err_slot;
  logic                err_desc;
  logic                err_credit;

  logic                config_request;
  logic                config_idle;
  logic                config_written;
  logic [31:0]         held_lane_map;
  logic [7:0]          held_slot_grant;
  logic [3:0]          held_desc_grant;
  logic [7:0]          held_replay_timeout;
  logic                snapshot_request;
  logic                snapshot_idle;
  logic [127:0]        snapshot;

  // Reset synchronizers
  rxl_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  // Own copy for the two ready gates. The reset net of the core flops has some
  // 900 loads and leaves too little of the cycle for the north and east pins.
  rxl_reset_sync u_ready_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (ready_reset_n)
  );

  rxl_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Partition resets, one synchronizer each so that it is placed at its
  // partition. It asserts as soon as core_rst_n falls, so a partition's
  // reset port is low before any of its flops has seen a clock edge.
  for (genvar k = 0; k < 4; k++) begin : g_sublink_reset
    rxl_reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_in_n  (core_rst_n),
      .rst_out_n (sublink_rst_n[k])
    );
  end

  rxl_reset_sync u_demux_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (demux_sync_n)
  );

  // Port ready. sw_ready rises two cycles after the core reset's release has
  // passed the synchronizer. tx_ready waits for the first configuration pull,
  // whose grants tx_free_* count from.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_delay   <= 2'd0;
      sw_ready_held <= 1'b0;
      tx_ready_held <= 1'b0;
    end else begin
      ready_delay   <= {ready_delay[0], 1'b1};
      sw_ready_held <= ready_delay[1];
      tx_ready_held <= configured;
    end
  end

  // The ready flags fall as soon as the core reset is asserted
  assign sw_ready = sw_ready_held && ready_reset_n;
  assign tx_ready = tx_ready_held && ready_reset_n;

  // The demux's reset port rises a cycle ahead of sw_ready, from the same
  // register. The demux registers it twice on the way to its credit gate and
  // sw_credit once, so the gate opens exactly in the first cycle of sw_ready
  // whichever synchronizer releases first. Its own one still asserts at once.
  assign demux_rst_n = demux_sync_n && ready_delay[1];

  // Sublink partitions
  rxl_sublink u_sublink0 (
    .core_clk  (core_clk),
    .rst_n     (sublink_rst_n[0]),
    .phy_data  (phy_data[255:0]),
    .phy_valid (phy_valid[0]),
    .lane_map  (lane_map[7:0]),
    .retrain   (retrain),
    .rd_en     (rd_en[0]),
    .flags     (sublink_flags[0]),
    .slice     (sublink_slice[0]),
    .crc       (sublink_crc[0]),
    .realign   (sublink_realign[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:2]),
    .scan_out  (scan_out[5:2])
  );

  rxl_sublink u_sublink1 (
    .core_clk  (core_clk),
    .rst_n     (sublink_rst_n[1]),
    .phy_data  (phy_data[511:256]),
    .phy_valid (phy_valid[1]),
    .lane_map  (lane_map[15:8]),
    .retrain   (retrain),
    .rd_en     (rd_en[1]),
    .flags     (sublink_flags[1]),
    .slice     (sublink_slice[1]),
    .crc       (sublink_crc[1]),
    .realign   (sublink_realign[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:6]),
    .scan_out  (scan_out[9:6])
  );

  rxl_sublink u_sublink2 (
    .core_clk  (core_clk),
    .rst_n     (sublink_rst_n[2]),
    .phy_data  (phy_data[767:512]),
    .phy_valid (phy_valid[2]),
    .lane_map  (lane_map[23:16]),
    .retrain   (retrain),
    .rd_en     (rd_en[2]),
    .flags     (sublink_flags[2]),
    .slice     (sublink_slice[2]),
    .crc       (sublink_crc[2]),
    .realign   (sublink_realign[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:10]),
    .scan_out  (scan_out[13:10])
  );

  rxl_sublink u_sublink3 (
    .core_clk  (core_clk),
    .rst_n     (sublink_rst_n[3]),
    .phy_data  (phy_data[1023:768]),
    .phy_valid (phy_valid[3]),
    .lane_map  (lane_map[31:24]),
    .retrain   (retrain),
    .rd_en     (rd_en[3]),
    .flags     (sublink_flags[3]),
    .slice     (sublink_slice[3]),
    .crc       (sublink_crc[3]),
    .realign   (sublink_realign[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:14]),
    .scan_out  (scan_out[17:14])
  );

  // Flags are {next_marker, next_valid, head_marker, head_valid}
  for (genvar k = 0; k < 4; k++) begin : g_flags
    assign head_valid[k]  = sublink_flags[k][0];
    assign head_marker[k] = sublink_flags[k][1];
    assign next_valid[k]  = sublink_flags[k][2];
    assign next_marker[k] = sublink_flags[k][3];
  end

  // Training and release
  rxl_link_train u_link_train (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .ring_idle           (config_idle),
    .config_written      (config_written),
    .held_lane_map       (held_lane_map),
    .held_slot_grant     (held_slot_grant),
    .held_desc_grant     (held_desc_grant),
    .held_replay_timeout (held_replay_timeout),
    .sublink_realign     (sublink_realign),
    .align_done          (align_done),
    .mixed_markers       (mixed_markers),
    .marker_lost         (marker_lost),
    .config_request      (config_request),
    .retrain             (retrain),
    .aligning            (aligning),
    .aligned             (aligned),
    .realign_event       (realign_event),
    .training_done       (training_done),
    .configured          (configured),
    .lane_map            (lane_map),
    .slot_grant          (slot_grant),
    .desc_grant          (desc_grant),
    .replay_timeout      (replay_timeout)
  );

  rxl_release u_release (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .aligning      (aligning),
    .aligned       (aligned),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .next_valid    (next_valid),
    .next_marker   (next_marker),
    .rd_en         (rd_en),
    .align_done    (align_done),
    .mixed_markers (mixed_markers),
    .marker_lost   (marker_lost),
    .flit_valid    (flit_valid)
  );

  // E10 and E11 check
  rxl_crc_combine u_crc_combine (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .enable    (flit_valid),
    .partial0  (sublink_crc[0]),
    .partial1  (sublink_crc[1]),
    .partial2  (sublink_crc[2]),
    .partial3  (sublink_crc[3]),
    .remainder (remainder)
  );

  rxl_flit_check u_flit_check (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid),
    .control         (sublink_slice[3][211:128]),
    .remainder       (remainder),
    .replay_timeout  (replay_timeout),
    .training_done   (training_done),
    .tx_replay_ready (tx_replay_ready),
    .flit_accept     (flit_accept),
    .flit_hmask      (flit_hmask),
    .flit_vmask      (flit_vmask),
    .tx_replay_valid (tx_replay_valid),
    .tx_replay_seq   (tx_replay_seq),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_seq      (tx_ack_seq),
    .tx_credit_valid (tx_credit_valid),
    .tx_slot_credit  (tx_slot_credit),
    .tx_desc_credit  (tx_desc_credit),
    .tx_accept_seq   (tx_accept_seq),
    .crc_error       (crc_error),
    .seq_error       (seq_error),
    .replay_request  (replay_request)
  );

  // Demux partition, fed sectors 0 to 6 straight from the sublinks
  rxl_demux u_demux (
    .core_clk    (core_clk),
    .rst_n       (demux_rst_n),
    .flit_data   ({sublink_slice[3][127:0], sublink_slice[2], sublink_slice[1], sublink_slice[0]}),
    .flit_valid  (flit_valid),
    .flit_accept (flit_accept),
    .flit_hmask  (flit_hmask),
    .flit_vmask  (flit_vmask),
    .sw_credit   (sw_credit),
    .sw_valid    (sw_valid),
    .sw_vc       (sw_vc),
    .sw_sop      (sw_sop),
    .sw_eop      (sw_eop),
    .sw_count    (sw_count),
    .sw_data     (sw_data),
    .free_slot   (free_slot),
    .free_desc   (free_desc),
    .err_slot    (err_slot),
    .err_desc    (err_desc),
    .err_credit  (err_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[25:18]),
    .scan_out    (scan_out[25:18])
  );

  // Freed credits to the transmit layer
  rxl_credit_return u_credit_return (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .slot_grant   (slot_grant),
    .desc_grant   (desc_grant),
    .free_slot    (free_slot),
    .free_desc    (free_desc),
    .tx_free_slot (tx_free_slot),
    .tx_free_desc (tx_free_desc)
  );

  // Error counters, in register order from address 0x10
  rxl_error_counters u_error_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .events           ({flit_accept, err_credit, err_desc, err_slot, realign_event, replay_request, seq_error, crc_error}),
    .ring_idle        (snapshot_idle),
    .snapshot_request (snapshot_request),
    .snapshot         (snapshot)
  );

  // Register ring
  rxl_ring u_ring (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .config_request      (config_request),
    .config_idle         (config_idle),
    .held_lane_map       (held_lane_map),
    .held_slot_grant     (held_slot_grant),
    .held_desc_grant     (held_desc_grant),
    .held_replay_timeout (held_replay_timeout),
    .config_written      (config_written),
    .snapshot_request    (snapshot_request),
    .snapshot            (snapshot),
    .snapshot_idle       (snapshot_idle)
  );

  // The top's own chains are stitched after placement
  assign scan_out[1:0] = 2'b00;

  // Spare cells for a metal-only fix in the top's own area: 9 groups of ten
  // cells, each with one core_clk and one ring_clk flop (specification,
  // section "Spare cells")
  localparam int SPARE_GROUPS = 9;
  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
    rxl_spare_group #(.CLOCKS(2), .XORS(1), .AO221S(0)) u_group (.clk({ring_clk, core_clk}));
  end

endmodule
