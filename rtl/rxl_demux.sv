// Demux partition: packet buffer, descriptor queues and switch bus.
// Every released flit is written into a free slot across the seven banks in
// the cycle after its accept arrives, and an accepted flit keeps that slot.
// Its headers become descriptors in their channels' queues. The scheduler
// sends complete packets whose channel holds a switch credit, in beats of up
// to seven sectors rotated so that sector 0 is the packet's next one.
module rxl_demux #(
  parameter int DESC_DEPTH = 6  // entries per channel, 6 to 12
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [895:0] flit_data,
  input  logic         flit_valid,
  input  logic         flit_accept,
  input  logic [6:0]   flit_hmask,
  input  logic [6:0]   flit_vmask,
  input  logic [7:0]   sw_credit,
  output logic         sw_valid,
  output logic [2:0]   sw_vc,
  output logic         sw_sop,
  output logic         sw_eop,
  output logic [2:0]   sw_count,
  output logic [895:0] sw_data,
  output logic [8:0]   free_slot,
  output logic [39:0]  free_desc,
  output logic         err_slot,
  output logic         err_desc,
  output logic         err_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_n;
  logic         running;
  logic [895:0] flit_first;
  logic [895:0] flit_second;
  logic         valid_first;
  logic         valid_second;
  logic         accept_port;
  logic [6:0]   hmask;
  logic [6:0]   vmask;
  logic [7:0]   credit_port;
  logic         accept;
  logic [7:0]   credit_in;

  // Boundary registers
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    flit_first <= flit_data;
    valid_first <= flit_valid;
    accept_port <= flit_accept;
    hmask <= flit_hmask;
    vmask <= flit_vmask;
    credit_port <= sw_credit;
  end

  // The port registers carry no reset, so what they took in the last cycle
  // of reset is masked for one cycle after it.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign accept = accept_port & running;
  assign credit_in = running ? credit_port : 8'd0;

  // The sectors are held for two cycles after the boundary, so that their
  // macro write comes in the cycle after the accept, which lags them by two.
  // Only released flits move on.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_second <= 1'b0;
    end else begin
      valid_second <= valid_first;
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_sector
    logic second_clk;

    rxl_clock_gate u_second_gate (
      .clk       (core_clk),
      .enable    (valid_first),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      flit_second[128*j +: 128] <= flit_first[128*j +: 128];
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Slots
  logic [6:0]   write_slot_next;
  logic         write_enable_next;
  logic         take;
  logic [6:0]   write_slot;
  logic         commit_accept;
  logic         commit_take;
  logic [6:0]   commit_slot;
  logic         settle_take;
  logic [6:0]   settle_slot;
  logic [2:0]   settle_count;
  logic         sent_first_valid;
  logic [6:0]   sent_first_slot;
  logic [2:0]   sent_first_count;
  logic         sent_second_valid;
  logic [6:0]   sent_second_slot;
  logic [2:0]   sent_second_count;

  rxl_demux_slots u_slots (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .accept            (accept),
    .flit_valid        (valid_second),
    .commit_take       (commit_take),
    .commit_slot       (commit_slot),
    .settle_take       (settle_take),
    .settle_slot       (settle_slot),
    .settle_count      (settle_count),
    .sent_first_valid  (sent_first_valid),
    .sent_first_slot   (sent_first_slot),
    .sent_first_count  (sent_first_count),
    .sent_second_valid (sent_second_valid),
    .sent_second_slot  (sent_second_slot),
    .sent_second_count (sent_second_count),
    .write_slot_next   (write_slot_next),
    .write_enable_next (write_enable_next),
    .take              (take),
    .write_slot        (write_slot),
    .err_slot          (err_slot),
    .free_slot         (free_slot)
  );

  // Banks and crossbar
  logic [895:0]    bank_buses;
  logic [6:0][8:0] header_fields;
  logic [6:0]      read_enable_next;
  logic [6:0][6:0] read_slot_next;
  logic [2:0]      rotation;
  logic            sector_enable;

  for (genvar j = 0; j < 7; j++) begin : g_bank
    rxl_demux_bank #(
      .BANK (j)
    ) u_bank (
      .clk               (core_clk),
      .rst_n             (reset_n),
      .port_reset_n      (rst_n),
      .scan_en           (scan_en),
      .write_data_next   (flit_second[128*j +: 128]),
      .write_slot_next   (write_slot_next),
      .write_enable_next (write_enable_next),
      .write_load        (valid_second),
      .read_slot_next    (read_slot_next[j]),
      .read_enable_next  (read_enable_next[j]),
      .rotation_next     (rotation),
      .sector_enable     (sector_enable),
      .bank_buses        (bank_buses),
      .read_data         (bank_buses[128*j +: 128]),
      .header_field      (header_fields[j]),
      .sector            (sw_data[128*j +: 128])
    );
  end

  // Header analysis
  logic [7:0][6:0] channel_headers;
  logic [6:0][6:0] header_rank;
  logic [7:0][2:0] channel_count;
  logic [6:0][5:0] header_length;
  logic [6:0]      header_complete;
  logic [6:0]      header_opening;
  logic [2:0]      first_boundary;
  logic [5:0]      open_remaining;
  logic [2:0]      open_count;

  rxl_demux_parse u_parse (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .accept          (accept),
    .take            (take),
    .slot            (write_slot),
    .hmask           (hmask),
    .vmask           (vmask),
    .fields          (header_fields),
    .commit_accept   (commit_accept),
    .commit_take     (commit_take),
    .commit_slot     (commit_slot),
    .channel_headers (channel_headers),
    .header_rank     (header_rank),
    .channel_count   (channel_count),
    .header_length   (header_length),
    .header_complete (header_complete),
    .header_opening  (header_opening),
    .first_boundary  (first_boundary),
    .open_remaining  (open_remaining),
    .open_count      (open_count)
  );

  // Descriptor queues
  logic [7:0]                 update;
  logic [DESC_DEPTH-1:0]      update_position;
  logic [5:0]                 update_length;
  logic [7:0]                 grant;
  logic [7:0][6:0]            channel_keep;
  logic [7:0][DESC_DEPTH-1:0] channel_open_position;
  logic [7:0][6:0]            head_slot;
  logic [7:0][2:0]            head_bank;
  logic [7:0][5:0]            head_length;
  logic [7:0]                 head_ready;
  logic [7:0]                 next_ready;

  for (genvar v = 0; v < 8; v++) begin : g_queue
    rxl_demux_queue #(
      .DEPTH (DESC_DEPTH)
    ) u_queue (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .headers         (channel_headers[v]),
      .ranks           (header_rank),
      .arrivals        (channel_count[v]),
      .slot            (commit_slot),
      .lengths         (header_length),
      .completes       (header_complete),
      .opening         (header_opening),
      .update          (update[v]),
      .update_position (update_position),
      .update_length   (update_length),
      .pop             (grant[v]),
      .keep            (channel_keep[v]),
      .open_position   (channel_open_position[v]),
      .head_slot       (head_slot[v]),
      .head_bank       (head_bank[v]),
      .head_length     (head_length[v]),
      .head_ready      (head_ready[v]),
      .next_ready      (next_ready[v])
    );
  end

  // Commit
  logic       link_enable;
  logic [6:0] link_slot;
  logic [6:0] link_next;

  rxl_demux_commit #(
    .DEPTH (DESC_DEPTH)
  ) u_commit (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .commit_accept         (commit_accept),
    .commit_take           (commit_take),
    .commit_slot           (commit_slot),
    .channel_headers       (channel_headers),
    .header_length         (header_length),
    .header_opening        (header_opening),
    .first_boundary        (first_boundary),
    .open_remaining_next   (open_remaining),
    .open_count_next       (open_count),
    .channel_keep          (channel_keep),
    .channel_open_position (channel_open_position),
    .update                (update),
    .update_position       (update_position),
    .update_length         (update_length),
    .link_enable           (link_enable),
    .link_slot             (link_slot),
    .link_next             (link_next),
    .settle_take           (settle_take),
    .settle_slot           (settle_slot),
    .settle_count          (settle_count),
    .err_desc              (err_desc)
  );

  // Next-slot table
  logic [6:0] lookup_slot;
  logic [6:0] next_slot;

  rxl_demux_links u_links (
    .clk          (core_clk),
    .write_enable (link_enable),
    .write_slot   (link_slot),
    .write_next   (link_next),
    .read_slot    (lookup_slot),
    .read_next    (next_slot)
  );

  // Scheduler
  logic       pick_enable;
  logic       pick_valid;
  logic [2:0] pick_channel;
  logic [6:0] pick_slot;
  logic [2:0] pick_bank;
  logic [5:0] pick_length;

  rxl_demux_sched u_sched (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .credit_in    (credit_in),
    .head_ready   (head_ready),
    .next_ready   (next_ready),
    .head_slot    (head_slot),
    .head_bank    (head_bank),
    .head_length  (head_length),
    .pick_enable  (pick_enable),
    .grant        (grant),
    .pick_valid   (pick_valid),
    .pick_channel (pick_channel),
    .pick_slot    (pick_slot),
    .pick_bank    (pick_bank),
    .pick_length  (pick_length),
    .free_desc    (free_desc),
    .err_credit   (err_credit)
  );

  // Read pipeline
  rxl_demux_read u_read (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .pick_valid        (pick_valid),
    .pick_channel      (pick_channel),
    .pick_slot         (pick_slot),
    .pick_bank         (pick_bank),
    .pick_length       (pick_length),
    .next_slot         (next_slot),
    .pick_enable       (pick_enable),
    .lookup_slot       (lookup_slot),
    .read_enable_next  (read_enable_next),
    .read_slot_next    (read_slot_next),
    .sent_first_valid  (sent_first_valid),
    .sent_first_slot   (sent_first_slot),
    .sent_first_count  (sent_first_count),
    .sent_second_valid (sent_second_valid),
    .sent_second_slot  (sent_second_slot),
    .sent_second_count (sent_second_count),
    .rotation          (rotation),
    .sector_enable     (sector_enable),
    .sw_valid          (sw_valid),
    .sw_vc             (sw_vc),
    .sw_sop            (sw_sop),
    .sw_eop            (sw_eop),
    .sw_count          (sw_count)
  );

  // Spare cells for a metal-only fix: 38 groups of ten cells, one core_clk
  // flop each (specification, section "Spare cells")
  localparam int SPARE_GROUPS = 38;
  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
    rxl_spare_group #(.CLOCKS(1), .XORS(1), .AO221S(1)) u_group (.clk(core_clk));
  end

endmodule
