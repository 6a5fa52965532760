// Self-checking top-level testbench of rxl_top
`timescale 1ns / 1ps

module rxl_tb;
  import rxl_tb_pkg::*;

  // Return plus the latest sublink's forward flight, from a change of
  // tx_free_* to the flit that spends the credit on our pins
  localparam int CREDIT_LOOP = 64;
  localparam int CREDIT_LINE = 128;

  // Far-end reservation of slots for each channel
  localparam int CHANNEL_RESERVE = 10;

  // Cycles from a replay request taken on tx_ to the far end's first resend
  localparam int REPLAY_LOOP = 16;

  // A flit's last slice on the pins in cycle 0 is judged at E11 and shows on
  // the replay and acknowledge outputs in cycle 11.
  localparam int CHECK_LATENCY = 11;

  localparam int WORKLOAD_WINDOW = 8192;
  localparam int LIGHT_WINDOW = 8192;
  localparam int LIGHT_SETTLE = 256;
  localparam int IDLE_WINDOW = 4096;
  localparam int WINDOW_AM_SPACING = 4096;
  localparam int TRAINING_AM_SPACING = 128;
  localparam real RX_GBPS_GOAL = 1150.0;
  localparam int REPLAY_LATENCY_LIMIT = 14;
  localparam int RECEIVE_LOOP_LIMIT = 20;
  localparam int MAX_ERRORS = 12;
  localparam int BLOCKS = 1024;

  // Clocks and resets

  real core_period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Design ports

  logic [1023:0] phy_data = '0;
  logic [3:0] phy_valid = '0;
  logic [7:0] switch_credit_arm = '0;
  logic [7:0] credit_pulse = '0;
  logic [7:0] sw_credit;
  logic tx_replay_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [25:0] scan_in = '0;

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

  // A credit armed while sw_ready is low goes out in the first cycle of
  // sw_ready. A credit pulse goes out as it is driven, sw_ready or not.
  assign sw_credit = (switch_credit_arm & {8{sw_ready === 1'b1}}) | credit_pulse;

  rxl_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_data        (phy_data),
    .phy_valid       (phy_valid),
    .sw_ready        (sw_ready),
    .sw_valid        (sw_valid),
    .sw_vc           (sw_vc),
    .sw_sop          (sw_sop),
    .sw_eop          (sw_eop),
    .sw_count        (sw_count),
    .sw_data         (sw_data),
    .sw_credit       (sw_credit),
    .tx_ready        (tx_ready),
    .tx_replay_valid (tx_replay_valid),
    .tx_replay_seq   (tx_replay_seq),
    .tx_replay_ready (tx_replay_ready),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state and reporting

  string test_name;
  bit verbose = 1'b0;
  int errors = 0;
  longint cycle_count = 0;
  int ring_cycle = 0;
  logic [31:0] random_state = 32'h1234_5679;

  // Demux reset release moved by this many core_clk edges (-1 or 1) at the
  // next core reset release. Only the simulator's own bench files can move it,
  // and they count each move here.
  int demux_reset_shift = 0;
  int demux_reset_moves = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle_count, message);
  endfunction

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_block();
    return {random_word(), random_word()};
  endfunction

  // Far-end physical layer

  int skew [4];
  int lane_skew [16];
  int lane_lag [4];
  int bit_offset [16];
  // Straight maps until set_phy, so that a run that powers on first still
  // feeds every lane
  logic [7:0] lane_map [4] = '{default: 8'hE4};
  int pause_permille = 0;
  int data_pause = 0;
  int pause_left = 0;
  int gap_permille = 0;
  int stall [4];
  int skip [4];
  logic [63:0] lane_queue [16][$];
  int produced = 0;
  int emitted [4];

  // Far-end transmitter

  typedef struct packed {
    logic am;
    logic null_flit;
    logic good;
    logic ackv;
    logic vector;
    logic [9:0] seq;
    logic [9:0] ack;
    logic [8:0] scred;
    logic [39:0] dcred;
  } block_t;

  // cut: sectors that reach the switch, fewer than length for a packet cut
  // short. A broken packet's contents on the bus are undefined.
  typedef struct {
    int id;
    int length;
    int cut;
    bit broken;
  } packet_t;

  typedef enum int {PROTOCOL_OK, PROTOCOL_INVALID_SECTOR, PROTOCOL_EARLY_HEADER} protocol_error_t;

  block_t blocks [BLOCKS];
  longint produced_at [BLOCKS];
  int far_end_lag = 0;
  bit far_end_on = 1'b0;
  bit traffic_on = 1'b0;
  int am_spacing = TRAINING_AM_SPACING;
  int am_countdown = 0;
  int am_corrupt = 0;
  logic [9:0] next_seq = '0;
  logic [9:0] send_ptr = '0;
  bit replaying = 1'b0;
  logic [1023:0] store [1024];
  block_t store_info [1024];
  int slot_used = 0;
  int desc_used [8];
  logic [8:0] free_slot_line [CREDIT_LINE];
  logic [39:0] free_desc_line [CREDIT_LINE];
  logic [9:0] accept_line [CREDIT_LINE];

  // Return delay in cycles; below zero it is whatever the latest sublink's
  // flight leaves of CREDIT_LOOP
  int return_delay = -1;
  int replay_loop = REPLAY_LOOP;

  // Replay buffer, freed from tx_accept_seq as the far end sees it
  int replay_buffer = 128;
  bit ignore_accept = 1'b0;
  int buffer_full_cycles = 0;
  int buffer_peak = 0;
  int resent_flits = 0;
  int replay_rises = 0;
  bit replay_high_before = 1'b0;
  logic [9:0] watched_request = '0;
  bit watched_request_seen = 1'b0;
  int training_spacing = TRAINING_AM_SPACING;
  bit duplicates_ahead = 1'b0;
  bit ignore_training_request = 1'b0;
  bit no_reserve = 1'b0;
  bit watch_marker = 1'b0;

  // Blocks at which each sublink's deskewed stream stands, and the cycle in
  // which it showed the watched marker
  int sublink_next [4];
  int watched_marker = -1;
  int watched_interval = 0;
  longint watched_seen [4];
  int data_limit = -1;

  // Marker intervals drawn from am_spacing to am_spacing + am_jitter words
  int am_jitter = 0;

  // Spread marker groups: from marker gap_phase of the training on, every
  // gap_every-th marker holds phy_valid low on sublink k for gap_cycles[k]
  // cycles, from the word gap_from[k] words after its copy of the marker
  // (below zero: ahead of it). Once all four gaps of a group are over, the
  // transmitter pauses for the shortest of them, so that the backlog drains
  // with phy_valid high and the lag behind the transmitter does not grow.
  int gap_every = 0;
  int gap_phase = 0;
  int gap_cycles [4];
  int gap_from [4];
  int gap_done [4];
  int gap_drained = -1;
  bit gap_group [BLOCKS];
  int markers_made = 0;

  // Marker groups at the pins while spread_watch is set: the widest group
  // in cycles, the groups wider than 64 cycles, and the peak word skew
  // between the sublinks' deskewed streams
  bit spread_watch = 1'b0;
  int spread_block = -1;
  longint spread_first = 0;
  int spread_sublinks = 0;
  int spread_peak = 0;
  int spread_groups = 0;
  int word_skew_peak = 0;

  // Cycles without a word on sublink quiet_sublink on each side of the first
  // copy of a spread group, the fewest over quiet_groups groups
  int quiet_sublink = -1;
  int quiet_least = 0;
  int quiet_groups = 0;

  // Slots charged to each channel: a queue of the channel's packet counts at
  // which each charged slot is released
  bit reserve_on = 1'b1;
  int charge_release [8][$];
  int packets_started [8];
  int desc_returned [8];
  logic [4:0] desc_view [8];
  logic [7:0] flit_channels = '0;
  bit packet_open = 1'b0;
  int packet_id;
  int packet_channel;
  int packet_length;
  int packet_position;
  int next_id = 1;
  int new_flits = 0;
  int packets_new [8];
  logic [9:0] ack_counter = '0;
  logic [8:0] scred_counter = '0;
  int totals_count = 0;
  bit acks_off = 1'b0;
  bit totals_fixed = 1'b0;
  logic [8:0] fixed_scred = '0;
  logic [39:0] fixed_dcred = '0;
  logic [9:0] forced_acks [$];
  typedef struct {
    logic [9:0] seq;
    longint due;
  } far_end_request_t;
  far_end_request_t far_end_requests [$];
  int ignore_requests = 0;

  // Traffic profile and provocations
  int profile_min = 7;
  int profile_max = 63;
  int profile_step = 7;
  logic [7:0] profile_channels = 8'hFF;
  int profile_idle_permille = 0;
  bit inject_pending = 1'b0;
  int inject_bit = 0;
  bit drop_pending = 1'b0;
  int duplicate_distance = 0;
  bit ignore_slot_credit = 1'b0;
  int overrun_channel = -1;
  int overrun_count = 0;
  bit credit_check_off = 1'b0;
  bit corrupt_null_pending = 1'b0;
  protocol_error_t protocol_error = PROTOCOL_OK;
  int packets_broken = 0;

  // Marker pattern in the data of an aligned link: the next data flit whose
  // sectors on the chosen lanes of plant_sublink are all valid and none a
  // header carries the pattern on those lanes. The packet sectors that took
  // it are kept, by packet id and sector index, for the switch bus checks.
  bit plant_pending = 1'b0;
  int plant_sublink = 0;
  logic [3:0] plant_lanes = '0;
  logic [9:0] planted_seq;
  int planted_flits = 0;
  logic [1:0] planted_halves [int];

  // Marker pattern on the lanes set in pattern_lanes while the link trains,
  // in null flits only. With a shift of 1 to 63 it runs across two flits
  // from that bit on, in the flits that follow a marker by pattern_phase plus
  // a multiple of pattern_period; with a shift of 0 it fills the lane's block
  // in the flit pattern_near flits from a marker (below zero: ahead of it),
  // at every marker or at the next pattern_left ones. A list in
  // pattern_phases gives each marker interval its phase in turn. A nonzero
  // pattern_walk moves the start bit by that many bits after each pattern.
  logic [15:0] pattern_lanes = '0;
  int pattern_shift = 0;
  int pattern_walk = 0;
  int pattern_near = 0;
  int pattern_left = -1;
  int pattern_period = 2;
  int pattern_phase = 0;
  int pattern_phases [$];
  int pattern_interval = 0;
  int pattern_index = 0;
  bit pattern_second = 1'b0;
  int patterns_sent = 0;

  // Light load: one data flit in each group of four flit slots, at a random
  // place in the group. A slot that cannot take its data flit passes it on.
  bit light_on = 1'b0;
  int light_place = 0;
  int light_pick = 0;
  int light_due = 0;
  bit reorder_pending = 1'b0;

  // Packets sent next, ahead of the profile, and whole flits of header ranks
  typedef struct {
    int channel;
    int length;
  } planned_packet_t;
  typedef struct {
    int channel;
    int lead;
  } planned_flit_t;
  planned_packet_t planned_packets [$];
  planned_flit_t planned_flits [$];

  // Descriptor entries reached by each channel's headers in each sector. A
  // channel's headers fill its queue as a ring from entry 0 at a core reset.
  bit entry_reached [8][7][16];

  bit echo_pending = 1'b0;
  bit echo_now = 1'b0;
  logic [9:0] echo_seq;

  // Receiver's slots as the far end can tell them when no packet leaves:
  // data flits from slot_limit on find no free slot
  int slot_limit = -1;
  int flits_dropped = 0;
  bit packet_expected = 1'b0;
  int packets_lost [8];
  int packets_cut = 0;

  // Grants the core took at its last configuration pull
  int slot_grant_use = 128;
  int desc_grant_use = DESC_DEPTH;
  int desc_depth = DESC_DEPTH;

  // Vectors run, with the reference model's files from +cases=
  string cases_dir = "tests/cases";
  bit vectors_mode = 1'b0;
  bit vector_play = 1'b0;
  bit vector_done = 1'b0;
  int vector_index = 0;
  logic [1027:0] vector_stream [0:1023];
  logic [911:0] vector_beats [0:1023];
  logic [63:0] vector_events [0:1023];
  int vector_beat_queue [8][$];
  logic [63:0] vector_model_events [$];

  // Receiver model

  typedef struct {
    logic [9:0] seq;
    longint cycle;
    bit timer;
  } request_t;

  typedef struct {
    block_t block;
    longint cycle;
    int markers;
  } held_block_t;

  logic [9:0] model_expected = '0;
  bit model_wait = 1'b0;
  int model_idle = 0;
  int model_timeout = 16;
  int model_crc_errors = 0;
  int model_seq_errors = 0;
  int model_ahead_waiting = 0;
  int model_requests = 0;
  int model_accepted = 0;
  logic [9:0] model_last_ack = '0;
  bit model_has_ack = 1'b0;
  logic [48:0] model_last_credit = '0;
  bit model_ack_taken = 1'b0;
  bit model_credit_taken = 1'b0;
  bit model_has_credit = 1'b0;
  int model_next = 0;
  bit model_exact = 1'b1;
  typedef struct {
    int serial;
    logic [48:0] value;
  } forwarded_t;

  request_t predicted_requests [$];
  forwarded_t predicted_acks [$];
  forwarded_t predicted_credits [$];
  int model_serial = 0;
  int credit_serial = -1;
  bit ack_synced = 1'b0;
  bit credit_synced = 1'b0;
  bit link_seen = 1'b0;
  int worst_latency = -1;
  int latencies = 0;
  bit merge_requests = 1'b0;

  // Training: the model holds the flits sent until the first forwarded
  // credit shows where the aligned stream starts
  bit model_training = 1'b0;
  held_block_t training_blocks [$];
  int training_markers = 0;
  bit training_request_due = 1'b0;
  bit training_request_early = 1'b0;
  longint training_request_cycle = 0;
  longint training_end_cycle = 0;
  int training_requests = 0;
  int training_lost_flits = 0;
  longint model_last_accept = 0;

  // Our acknowledge
  longint accept_times [$];
  logic [9:0] accept_seen = '0;
  int worst_accept_latency = -1;
  int best_accept_latency = -1;

  // Replay request seen in the cycle before
  bit replay_valid_before = 1'b0;
  bit replay_taken_before = 1'b0;
  logic [9:0] replay_seq_before = '0;
  int withdrawn = 0;
  int requests_taken = 0;
  longint last_request_cycle = 0;
  logic [9:0] last_request_seq = '0;

  // Taken totals must never step back
  bit ack_armed = 1'b0;
  bit credit_armed = 1'b0;
  logic [9:0] ack_before = '0;
  logic [8:0] slot_credit_before = '0;
  logic [39:0] desc_credit_before = '0;
  int step_back_errors = 0;

  // Switch model

  int switch_full [8];
  int switch_held [8];
  int switch_return [8];
  longint switch_due [8][$];
  int switch_return_delay = 4;
  int credit_overflows = 0;
  int credit_overflow_cycles = 0;
  packet_t expected_packets [8][$];
  bit monitor_open = 1'b0;
  int monitor_channel;
  int monitor_id;
  int monitor_length;
  int monitor_full_length;
  bit monitor_contents;
  int monitor_position;
  int packets_out [8];
  int delivered = 0;

  // Power window, counted in core_clk rising edges. It opens at the edge
  // that puts block window_block on the pins (or at the next edge, with
  // window_now) and closes window_length edges later.
  int window_block = -1;
  bit window_now = 1'b0;
  int window_length = 0;
  int window_left = 0;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  int window_blocks = 0;
  int window_markers = 0;
  int window_data = 0;

  // Output and reset monitoring
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int ring_run_edges = 0;
  logic [16:0] ring_in_words [64];
  logic [16:0] ring_out_words [64];

  // Physical layer set-up

  // Inter-sublink skew is counted between the deskewed streams, so a sublink's
  // own skew makes up for the lane skew inside it.
  task automatic set_phy(input int max_skew, input int max_lane_skew, input bit offsets);
    int target [4];
    int earliest;
    int latest;
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = random_range(0, max_lane_skew);
      bit_offset[lane] = offsets ? random_range(0, 63) : 0;
    end
    for (int k = 0; k < 4; k++) begin
      target[k] = random_range(0, max_skew);
      lane_map[k] = 8'hE4;
    end
    earliest = random_range(0, 3);
    latest = (earliest + random_range(1, 3)) % 4;
    target[earliest] = 0;
    target[latest] = max_skew;
    for (int k = 0; k < 4; k++) begin
      lane_lag[k] = 0;
      for (int j = 0; j < 4; j++) begin
        if (lane_skew[4 * k + j] > lane_lag[k]) begin
          lane_lag[k] = lane_skew[4 * k + j];
        end
      end
      skew[k] = max_lane_skew + target[k] - lane_lag[k];
    end
  endtask

  // Moves one lane and keeps its sublink's deskewed stream where it was, unless
  // the sublink would then have to send ahead of the transmitter
  task automatic set_lane_skew(input int lane, input int words);
    int k;
    int lag;
    k = lane / 4;
    lane_skew[lane] = words;
    lag = 0;
    for (int j = 0; j < 4; j++) begin
      if (lane_skew[4 * k + j] > lag) begin
        lag = lane_skew[4 * k + j];
      end
    end
    skew[k] = skew[k] + lane_lag[k] - lag;
    if (skew[k] < 0) begin
      skew[k] = 0;
    end
    lane_lag[k] = lag;
  endtask

  // Lane skews 0 to 3 in every sublink, turned by rotation. Over the four
  // rotations each lane carries data at each deskew delay.
  task automatic rotate_lane_skew(input int rotation);
    for (int lane = 0; lane < 16; lane++) begin
      set_lane_skew(lane, (lane + lane / 4 + rotation) % 4);
    end
  endtask

  // Far-end and model reset, at each core reset

  task automatic far_end_reset();
    for (int lane = 0; lane < 16; lane++) begin
      lane_queue[lane].delete();
      for (int i = 0; i < lane_skew[lane]; i++) begin
        lane_queue[lane].push_back(random_block());
      end
    end
    for (int k = 0; k < 4; k++) begin
      lane_lag[k] = 0;
      for (int j = 0; j < 4; j++) begin
        if (lane_skew[4 * k + j] > lane_lag[k]) begin
          lane_lag[k] = lane_skew[4 * k + j];
        end
      end
      emitted[k] = 0;
      sublink_next[k] = 0;
      watched_seen[k] = -1;
      stall[k] = 0;
      skip[k] = 0;
      gap_done[k] = -1;
    end
    gap_drained = -1;
    markers_made = 0;
    produced = 0;
    model_next = 0;
    next_seq = '0;
    send_ptr = '0;
    replaying = 1'b0;
    far_end_requests.delete();
    slot_used = 0;
    packet_open = 1'b0;
    new_flits = 0;
    flits_dropped = 0;
    echo_now = 1'b0;
    for (int v = 0; v < 8; v++) begin
      desc_used[v] = 0;
      packets_new[v] = 0;
      packets_lost[v] = 0;
      packets_out[v] = 0;
      expected_packets[v].delete();
    end
    for (int i = 0; i < CREDIT_LINE; i++) begin
      free_slot_line[i] = '0;
      free_desc_line[i] = '0;
      accept_line[i] = '0;
    end
    for (int v = 0; v < 8; v++) begin
      charge_release[v].delete();
      packets_started[v] = 0;
      desc_returned[v] = 0;
      desc_view[v] = '0;
    end
    flit_channels = '0;
    buffer_full_cycles = 0;
    model_ack_taken = 1'b0;
    model_credit_taken = 1'b0;
    ack_armed = 1'b0;
    credit_armed = 1'b0;
    // No marker until link_up starts the training, so that the markers
    // counted from there are the ones the training steps use
    am_countdown = 1 << 30;
    pause_left = 0;
    model_expected = '0;
    model_wait = 1'b0;
    model_idle = 0;
    model_crc_errors = 0;
    model_seq_errors = 0;
    model_ahead_waiting = 0;
    model_requests = 0;
    model_accepted = 0;
    model_has_ack = 1'b0;
    model_has_credit = 1'b0;
    predicted_requests.delete();
    predicted_acks.delete();
    predicted_credits.delete();
    ack_synced = 1'b0;
    credit_synced = 1'b0;
    link_seen = 1'b0;
    monitor_open = 1'b0;
    delivered = 0;

    // every training after a core reset ends with a request for flit 0
    model_training = 1'b1;
    training_blocks.delete();
    training_markers = 0;
    training_request_due = 1'b1;
    training_request_early = 1'b0;
    accept_times.delete();
    accept_seen = '0;
    replay_valid_before = 1'b0;
    replay_taken_before = 1'b0;
  endtask

  // Credits seen by the far end. A block takes far_end_lag cycles from its
  // production to the pins. By default the far end reads the totals that were
  // on tx_free_* CREDIT_LOOP cycles before its next block reaches the pins; a
  // set return delay replaces that with a fixed age at the send.

  function automatic int credit_line_index();
    if (return_delay < 0) begin
      return int'((cycle_count + CREDIT_LINE + 1 + far_end_lag - CREDIT_LOOP) % CREDIT_LINE);
    end
    return int'((cycle_count + CREDIT_LINE - return_delay) % CREDIT_LINE);
  endfunction

  function automatic int slot_available();
    int free_total;
    int available;
    free_total = int'(free_slot_line[credit_line_index()]);
    available = (free_total - slot_used) & 511;
    return (available > 128) ? 0 : available;
  endfunction

  function automatic int desc_available(input int channel);
    int free_total;
    int available;
    free_total = int'(free_desc_line[credit_line_index()][5 * channel +: 5]);
    available = (free_total - desc_used[channel]) & 31;
    return (available > 12) ? 0 : available;
  endfunction

  function automatic bit replay_room();
    logic [9:0] freed;
    freed = ignore_accept ? 10'd0 : accept_line[credit_line_index()];
    return int'(10'(next_seq - freed)) < replay_buffer;
  endfunction

  // Descriptor credits returned per channel, counted from the far end's view,
  // release the slot charges
  task automatic release_charges();
    logic [4:0] view;
    logic [4:0] step;
    for (int v = 0; v < 8; v++) begin
      view = free_desc_line[credit_line_index()][5 * v +: 5];
      step = view - desc_view[v];
      if (step <= 5'd12) begin
        desc_returned[v] += int'(step);
      end
      desc_view[v] = view;
      while (charge_release[v].size() > 0 && charge_release[v][0] <= desc_returned[v] - desc_grant_use) begin
        void'(charge_release[v].pop_front());
      end
    end
  endtask

  // A packet may start only when every slot it can touch can be charged to
  // its channel's reserve or to the shared part of SLOT_GRANT
  function automatic bit reserve_allows(input int channel, input int length, input int position);
    int charged;
    int shared_used;
    if (!reserve_on) begin
      return 1'b1;
    end
    shared_used = 0;
    for (int v = 0; v < 8; v++) begin
      if (v == channel) begin
        charged = charge_release[v].size() + (position + length + 6) / 7;
      end else begin
        charged = charge_release[v].size() + int'(flit_channels[v]);
      end
      if (charged > CHANNEL_RESERVE) begin
        shared_used += charged - CHANNEL_RESERVE;
      end
    end
    return shared_used <= slot_grant_use - 8 * CHANNEL_RESERVE;
  endfunction

  // Flit building

  function automatic logic [127:0] next_control(input logic [9:0] seq, input logic [6:0] hmask,
                                                input logic [6:0] vmask, output block_t info);
    logic ackv;
    logic [39:0] dcred;
    ack_counter = ack_counter + 10'd1;
    ackv = (random_word() % 4) != 0 && !acks_off;
    if (forced_acks.size() > 0) begin
      ack_counter = forced_acks.pop_front();
      ackv = 1'b1;
    end
    scred_counter = scred_counter + 9'd1;

    // each channel's total steps once in 32 to 128 flits, so that a resend
    // within the replay buffer reads as stale
    totals_count++;
    for (int v = 0; v < 8; v++) begin
      dcred[5 * v +: 5] = 5'((totals_count + 3 * v) >> (5 + v / 2));
    end
    if (totals_fixed) begin
      dcred = fixed_dcred;
    end
    info = '0;
    info.null_flit = (vmask == 0);
    info.good = 1'b1;
    info.ackv = ackv;
    info.seq = seq;
    info.ack = ack_counter;
    info.scred = totals_fixed ? fixed_scred : scred_counter;
    info.dcred = dcred;
    return control_sector(seq, ack_counter, ackv, hmask, vmask, info.scred, dcred);
  endfunction

  function automatic logic [1023:0] null_flit(output block_t info);
    logic [1023:0] f;
    f = '0;
    f[1023:896] = next_control('0, '0, '0, info);
    return with_crc(f);
  endfunction

  // A resend is the flit as first sent, its totals included
  function automatic logic [1023:0] stored_flit(input logic [9:0] seq, output block_t info);
    info = store_info[seq];
    return store[seq];
  endfunction

  function automatic bit choose_packet(inout int available [8], input bit flit_dropped, input int position);
    int candidates [$];
    int channel;
    int pick;
    bit overrun;
    int length;
    overrun = 1'b0;
    if (planned_packets.size() > 0) begin
      channel = planned_packets[0].channel;
      length = planned_packets[0].length;
      if (available[channel] == 0 || !reserve_allows(channel, length, position)) begin
        return 1'b0;
      end
      void'(planned_packets.pop_front());
    end else begin
      if (profile_idle_permille > 0 && int'(random_word() % 1000) < profile_idle_permille) begin
        return 1'b0;
      end
      length = profile_min + profile_step * random_range(0, (profile_max - profile_min) / profile_step);
      for (int v = 0; v < 8; v++) begin
        if (profile_channels[v] && available[v] > 0 && reserve_allows(v, length, position)) begin
          candidates.push_back(v);
        end
      end
      if (overrun_channel >= 0 && overrun_count > 0) begin
        candidates.delete();
        candidates.push_back(overrun_channel);
        overrun = (available[overrun_channel] == 0);
      end
      if (candidates.size() == 0) begin
        return 1'b0;
      end
      pick = int'(random_word() % 32'(candidates.size()));
      channel = candidates[pick];
    end
    packet_open = 1'b1;
    packet_id = next_id;
    next_id++;
    packet_channel = channel;
    packet_length = length;
    packet_position = 0;
    desc_used[channel] = (desc_used[channel] + 1) & 31;
    if (available[channel] > 0) begin
      available[channel]--;
    end
    packets_new[channel]++;
    if (overrun) begin
      overrun_count--;
    end
    packet_expected = !overrun && !flit_dropped;
    if (packet_expected) begin
      entry_reached[channel][position][packets_started[channel] % desc_depth] = 1'b1;
      packets_started[channel]++;
      expected_packets[channel].push_back('{packet_id, packet_length, packet_length, 1'b0});

      // +light_fault=reorder swaps the channel's last two expected packets
      if (reorder_pending && expected_packets[channel].size() >= 2) begin
        expected_packets[channel].push_back(expected_packets[channel][$ - 1]);
        expected_packets[channel].delete(expected_packets[channel].size() - 3);
        reorder_pending = 1'b0;
      end
    end else begin
      packets_lost[channel]++;
    end
    return 1'b1;
  endfunction

  // A planned flit: a lead packet of channel + 1, then one-sector packets of
  // the channel to the end of the flit, so that sector lead + r carries the
  // channel's header of rank r. With no lead, the channel's six headers come
  // first. It waits for the descriptor credits of all its packets.
  function automatic bit plan_flit(input int available [8]);
    int channel;
    int lead;
    int other;
    int headers;
    channel = planned_flits[0].channel;
    lead = planned_flits[0].lead;
    other = (channel + 1) % 8;
    headers = (lead == 0) ? 6 : 7 - lead;
    if (available[channel] < headers || available[other] < 1) begin
      return 1'b0;
    end
    if (lead > 0) begin
      planned_packets.push_back('{other, lead});
    end
    for (int i = 0; i < headers; i++) begin
      planned_packets.push_back('{channel, 1});
    end
    if (lead == 0) begin
      planned_packets.push_back('{other, 1});
    end
    void'(planned_flits.pop_front());
    return 1'b1;
  endfunction

  // The lanes to plant must sit in valid sectors that are not headers
  function automatic bit plant_fits(input logic [6:0] hmask, input logic [6:0] vmask);
    int sector;
    for (int j = 0; j < 4; j++) begin
      sector = 2 * plant_sublink + j / 2;
      if (plant_lanes[j] && (sector > 6 || !vmask[sector] || hmask[sector])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A packet sector as sent, with any marker pattern planted in it
  function automatic logic [127:0] sent_sector(input int id, input int channel, input int length, input int index);
    logic [127:0] sector;
    logic [1:0] halves;
    sector = packet_sector(id, channel, length, index);
    if (planted_halves.exists(64 * id + index)) begin
      halves = planted_halves[64 * id + index];
      if (halves[0]) begin
        sector[63:0] = ALIGNMENT_MARKER;
      end
      if (halves[1]) begin
        sector[127:64] = ALIGNMENT_MARKER;
      end
    end
    return sector;
  endfunction

  // A new data flit from the packet stream, or a null flit when no sector is ready
  function automatic logic [1023:0] new_flit(output block_t info, output bit data);
    logic [895:0] sectors;
    logic [6:0] hmask;
    logic [6:0] vmask;
    int available [8];
    bit flit_dropped;
    int last;
    logic [1023:0] f;
    int sector_packet [7];
    int sector_index [7];
    sectors = '0;
    hmask = '0;
    vmask = '0;
    for (int v = 0; v < 8; v++) begin
      available[v] = desc_available(v);
    end
    flit_dropped = slot_limit >= 0 && new_flits >= slot_limit;
    if (traffic_on && !packet_open && planned_flits.size() > 0 && !plan_flit(available)) begin
      data = 1'b0;
      return null_flit(info);
    end

    // with no free slot the packet open from a stored flit ends where it stands
    if (flit_dropped && packet_open && packet_expected) begin
      last = expected_packets[packet_channel].size() - 1;
      expected_packets[packet_channel][last].cut = packet_position;
      packet_expected = 1'b0;
      packets_cut++;
    end

    for (int i = 0; i < 7; i++) begin

      // protocol error: the open packet ends early at an invalid sector or a header
      if (protocol_error != PROTOCOL_OK && packet_open && packet_expected && i > 0) begin
        last = expected_packets[packet_channel].size() - 1;
        expected_packets[packet_channel][last].cut = packet_position;
        expected_packets[packet_channel][last].broken = 1'b1;
        packet_open = 1'b0;
        packets_broken++;
        if (protocol_error == PROTOCOL_INVALID_SECTOR) begin
          protocol_error = PROTOCOL_OK;
          continue;
        end
        protocol_error = PROTOCOL_OK;
      end

      if (!packet_open) begin
        if (!traffic_on || !choose_packet(available, flit_dropped, i)) begin
          break;
        end
      end
      flit_channels[packet_channel] = 1'b1;
      sectors[128 * i +: 128] = packet_sector(packet_id, packet_channel, packet_length, packet_position);
      sector_packet[i] = packet_id;
      sector_index[i] = packet_position;
      if (packet_position == 0) begin
        hmask[i] = 1'b1;
      end
      vmask[i] = 1'b1;
      packet_position++;
      if (packet_position == packet_length) begin
        packet_open = 1'b0;
      end
    end
    data = (vmask != 0);
    if (!data) begin
      flit_channels = '0;
      return null_flit(info);
    end
    for (int v = 0; v < 8; v++) begin
      if (flit_channels[v]) begin
        charge_release[v].push_back(packets_started[v]);
      end
    end
    flit_channels = '0;
    if (plant_pending && plant_fits(hmask, vmask)) begin
      for (int j = 0; j < 4; j++) begin
        if (plant_lanes[j]) begin
          sectors[256 * plant_sublink + 64 * j +: 64] = ALIGNMENT_MARKER;
          planted_halves[64 * sector_packet[2 * plant_sublink + j / 2] + sector_index[2 * plant_sublink + j / 2]][j % 2] = 1'b1;
        end
      end
      plant_pending = 1'b0;
      planted_seq = next_seq;
      planted_flits++;
    end
    f = '0;
    f[895:0] = sectors;
    f[1023:896] = next_control(next_seq, hmask, vmask, info);
    f = with_crc(f);
    store[next_seq] = f;
    store_info[next_seq] = info;
    next_seq = next_seq + 10'd1;
    slot_used = (slot_used + 1) & 511;
    new_flits++;
    if (flit_dropped) begin
      flits_dropped++;
    end
    return f;
  endfunction

  function automatic logic [1023:0] vector_flit(output block_t info);
    logic [1023:0] f;
    f = vector_stream[vector_index][1023:0];
    vector_index++;
    if (vector_stream[vector_index][1027:1024] != 4'h1) begin
      vector_play = 1'b0;
      vector_done = 1'b1;
    end
    info = '0;
    info.vector = 1'b1;
    info.good = (flit_remainder(f) == CRC_RESIDUE);
    info.null_flit = (f[896 + VMASK_LO +: 7] == 0);
    info.seq = f[896 + SEQ_LO +: 10];
    info.ack = f[896 + ACK_LO +: 10];
    info.ackv = f[896 + ACKV_BIT];
    info.scred = f[896 + SCRED_LO +: 9];
    info.dcred = f[896 + DCRED_LO +: 40];
    return f;
  endfunction

  function automatic logic [1023:0] next_flit(output block_t info);
    logic [1023:0] f;
    bit data;
    data = 1'b0;
    if (vector_play) begin
      return vector_flit(info);
    end
    if (duplicate_distance > 0) begin
      f = stored_flit(next_seq - 10'(duplicate_distance), info);
      duplicate_distance = 0;
      return f;
    end
    if (echo_now) begin
      echo_now = 1'b0;
      return stored_flit(echo_seq, info);
    end

    // a bad null flit right ahead of the next new data flit
    if (corrupt_null_pending && !replaying && am_countdown > 0 && traffic_on && slot_available() > 0) begin
      corrupt_null_pending = 1'b0;
      f = null_flit(info);
      f[inject_bit] = ~f[inject_bit];
      info.good = 1'b0;
      return f;
    end

    if (light_on) begin
      if (light_place == 0) begin
        light_pick = random_range(0, 3);
      end
      if (light_place == light_pick) begin
        light_due++;
      end
      light_place = (light_place + 1) % 4;
    end

    if (replaying) begin
      resent_flits++;
      f = stored_flit(send_ptr, info);
      send_ptr = send_ptr + 10'd1;
      replaying = (send_ptr != next_seq);
      data = 1'b1;
    end else if ((ignore_slot_credit || slot_available() > 0) && replay_room()
                 && (data_limit < 0 || new_flits < data_limit) && (!light_on || light_due > 0)) begin
      buffer_full_cycles = 0;
      f = new_flit(info, data);
      if (data && light_on) begin
        light_due--;
      end
      if (data && drop_pending) begin
        drop_pending = 1'b0;
        f = null_flit(info);
        data = 1'b0;
      end
    end else begin
      if (traffic_on && !replay_room()) begin
        buffer_full_cycles++;
      end
      f = null_flit(info);
    end
    if (inject_pending && data) begin
      inject_pending = 1'b0;
      f[inject_bit] = ~f[inject_bit];
      info.good = 1'b0;
    end

    // the same flit again in the next block
    if (echo_pending && data && info.good && !replaying && am_countdown > 0) begin
      echo_pending = 1'b0;
      echo_now = 1'b1;
      echo_seq = info.seq;
    end
    return f;
  endfunction

  function automatic logic [1023:0] with_pattern(input logic [1023:0] f, input int countdown);
    logic [63:0] word;
    logic [63:0] low;
    bit whole;
    bit first;
    bit second;
    low = (64'd1 << pattern_shift) - 64'd1;
    whole = 1'b0;
    first = 1'b0;
    second = 1'b0;
    if (pattern_shift == 0) begin
      if (pattern_left != 0 && ((pattern_near < 0 && countdown == -pattern_near)
                                || (pattern_near > 0 && countdown == am_spacing - pattern_near))) begin
        whole = 1'b1;
        patterns_sent++;
        pattern_left -= (pattern_left > 0) ? 1 : 0;
      end
    end else if (pattern_second) begin
      second = 1'b1;
      pattern_second = 1'b0;
      patterns_sent++;
    end else if (pattern_index >= pattern_phase && (pattern_index - pattern_phase) % pattern_period == 0) begin
      first = 1'b1;
      pattern_second = 1'b1;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (pattern_lanes[lane]) begin
        word = f[64 * lane +: 64];
        if (whole) begin
          word = ALIGNMENT_MARKER;
        end else if (second) begin
          word = (word & ~low) | (ALIGNMENT_MARKER >> (64 - pattern_shift));
        end else if (first) begin
          word = (word & low) | (ALIGNMENT_MARKER << pattern_shift);
        end
        f[64 * lane +: 64] = word;
      end
    end
    if (second && pattern_walk != 0) begin
      pattern_shift = 1 + (pattern_shift - 1 + pattern_walk) % 63;
    end
    return with_crc(f);
  endfunction

  // One block period of the transmitter: a flit or an alignment marker on all lanes
  task automatic produce_block();
    logic [63:0] words [16];
    logic [1023:0] f;
    block_t info;
    int countdown;
    countdown = am_countdown;
    if (am_countdown <= 0) begin
      am_countdown = am_spacing - 1 + ((am_jitter > 0) ? random_range(0, am_jitter) : 0);
      gap_group[produced % BLOCKS] = gap_every > 0 && markers_made >= gap_phase
                                     && (markers_made - gap_phase) % gap_every == 0;
      markers_made++;
      pattern_second = 1'b0;
      pattern_index = 0;
      if (pattern_phases.size() > 0) begin
        pattern_phase = pattern_phases[pattern_interval % pattern_phases.size()];
        pattern_interval++;
      end
      if (watch_marker) begin
        watched_marker = produced;
        watched_interval = am_countdown + 1;
        watch_marker = 1'b0;
      end
      info = '0;
      info.am = 1'b1;
      for (int lane = 0; lane < 16; lane++) begin
        words[lane] = ALIGNMENT_MARKER;
      end
      if (am_corrupt == 1) begin
        words[9] = random_block();
      end else if (am_corrupt == 2) begin
        for (int lane = 12; lane < 16; lane++) begin
          words[lane] = random_block();
        end
      end else if (am_corrupt == 3) begin
        for (int k = 0; k < 4; k++) begin
          words[5 * k] = random_block();
        end
      end
      am_corrupt = 0;
    end else begin
      am_countdown--;
      f = next_flit(info);
      if (pattern_lanes != 0 && info.null_flit && !info.vector) begin
        f = with_pattern(f, countdown);
      end else begin
        pattern_second = 1'b0;
      end
      pattern_index++;
      for (int lane = 0; lane < 16; lane++) begin
        words[lane] = f[64 * lane +: 64];
      end
      if (!info.null_flit) begin
        pause_left = data_pause;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        lane_queue[4 * k + int'(lane_map[k][2 * j +: 2])].push_back(words[4 * k + j]);
      end
    end
    blocks[produced % BLOCKS] = info;
    produced_at[produced % BLOCKS] = cycle_count;
    produced++;
  endtask

  // Sublink k sends a word when its lag behind the transmitter reaches its skew
  task automatic emit_sublinks();
    logic [1023:0] data;
    logic [3:0] valid;
    logic [63:0] head;
    logic [63:0] after;
    int lane;
    int offset;
    int marker;
    int drain_cycles;
    for (int k = 0; k < 4; k++) begin
      valid[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        data[256 * k + 64 * j +: 64] = random_block();
      end
      if (skip[k] > 0) begin
        for (int i = 0; i < skip[k]; i++) begin
          for (int j = 0; j < 4; j++) begin
            void'(lane_queue[4 * k + j].pop_front());
          end
        end
        emitted[k] += skip[k];
        skip[k] = 0;
      end
      if (gap_every > 0 && gap_cycles[k] > 0 && stall[k] == 0 && produced - emitted[k] >= skew[k] + 2) begin
        marker = emitted[k] - lane_lag[k] - gap_from[k];
        if (marker >= 0 && marker < produced && marker > produced - BLOCKS && marker != gap_done[k]
            && blocks[marker % BLOCKS].am && gap_group[marker % BLOCKS]) begin
          stall[k] = gap_cycles[k];
          gap_done[k] = marker;
        end
      end
      if (stall[k] > 0) begin
        stall[k]--;
      end else if (produced - emitted[k] >= skew[k] + 2
                   && !(gap_permille > 0 && int'(random_word() % 1000) < gap_permille)) begin
        valid[k] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          lane = 4 * k + j;
          head = lane_queue[lane][0];
          after = lane_queue[lane][1];
          offset = bit_offset[lane];
          data[256 * k + 64 * j +: 64] = (offset == 0) ? head : ((head >> offset) | (after << (64 - offset)));
          void'(lane_queue[lane].pop_front());
        end
        emitted[k]++;
      end
    end

    // backlog of a spread group
    if (gap_every > 0 && gap_done[0] >= 0 && gap_done[0] != gap_drained && gap_done[1] == gap_done[0]
        && gap_done[2] == gap_done[0] && gap_done[3] == gap_done[0] && stall[0] == 0 && stall[1] == 0
        && stall[2] == 0 && stall[3] == 0) begin
      drain_cycles = gap_cycles[0];
      for (int k = 1; k < 4; k++) begin
        drain_cycles = (gap_cycles[k] < drain_cycles) ? gap_cycles[k] : drain_cycles;
      end
      pause_left += drain_cycles;
      gap_drained = gap_done[0];
    end
    phy_data <= data;
    phy_valid <= valid;
  endtask

  // A marker group at the pins spans the cycles from the first sublink's copy
  // to the last one's. Groups are 128 words apart or more and the skew is
  // at most 60 words, so they never overlap.
  task automatic spread_note(input int block);
    int width;
    int leading;
    int trailing;
    if (block != spread_block) begin
      spread_block = block;
      spread_first = cycle_count;
      spread_sublinks = 0;

      // A stall still counting down holds the sublink's phy_valid low for
      // that many cycles more
      if (quiet_sublink >= 0 && gap_group[block % BLOCKS]) begin
        trailing = stall[quiet_sublink];
        leading = (trailing > 0) ? gap_cycles[quiet_sublink] - 1 - trailing : 0;
        quiet_least = (leading < quiet_least) ? leading : quiet_least;
        quiet_least = (trailing < quiet_least) ? trailing : quiet_least;
        quiet_groups++;
      end
    end
    spread_sublinks++;
    if (spread_sublinks == 4) begin
      width = int'(cycle_count - spread_first);
      spread_peak = (width > spread_peak) ? width : spread_peak;
      spread_groups += int'(width > 64);
    end
  endtask

  task automatic skew_note();
    int lowest;
    int highest;
    lowest = sublink_next[0];
    highest = sublink_next[0];
    for (int k = 1; k < 4; k++) begin
      lowest = (sublink_next[k] < lowest) ? sublink_next[k] : lowest;
      highest = (sublink_next[k] > highest) ? sublink_next[k] : highest;
    end
    word_skew_peak = (highest - lowest > word_skew_peak) ? highest - lowest : word_skew_peak;
  endtask

  // Receiver model

  task automatic model_request(input bit timer, input longint cycle);
    request_t request;
    request.seq = model_expected;
    request.cycle = cycle;
    request.timer = timer;
    model_requests++;
    model_idle = int'(cycle_count - cycle);
    if (model_exact) begin
      predicted_requests.push_back(request);
    end
    if (vectors_mode) begin
      vector_model_events.push_back({8'd1, 46'd0, model_expected});
    end
  endtask

  // One block judged at E11, with cycle the one in which its last slice was
  // on the pins
  task automatic model_judge(input block_t b, input longint cycle);
    logic [9:0] distance;
    if (b.am) begin
      return;
    end
    if (!b.good) begin
      model_crc_errors++;
      if (!model_wait) begin
        model_wait = 1'b1;
        model_request(1'b0, cycle);
      end
      return;
    end
    distance = b.seq - model_expected;
    if (b.null_flit) begin
    end else if (distance == 0) begin
      model_expected = model_expected + 10'd1;
      model_wait = 1'b0;
      model_idle = 0;
      model_accepted++;
      model_last_accept = cycle;
      if (model_exact) begin
        accept_times.push_back(cycle);
      end
    end else if (distance < 10'd512 || duplicates_ahead) begin
      // SEQ_ERRORS counts only the gaps that raise a request. A flit ahead in
      // replay wait was in flight behind the one asked for.
      if (model_wait) begin
        model_ahead_waiting++;
      end else begin
        model_seq_errors++;
        model_wait = 1'b1;
        model_request(1'b0, cycle);
      end
    end

    // Totals of every good flit, accepted or not, taken where they step
    // forward by less than half their range. The first after a core reset
    // is taken as it is.
    model_serial++;
    if (b.ackv && (!model_ack_taken || (10'(b.ack - model_last_ack) != 10'd0
                                        && 10'(b.ack - model_last_ack) < 10'd512))) begin
      predicted_acks.push_back('{model_serial, 49'(b.ack)});
      model_last_ack = b.ack;
      model_has_ack = 1'b1;
      model_ack_taken = 1'b1;
      if (vectors_mode && b.vector) begin
        vector_model_events.push_back({8'd2, 46'd0, b.ack});
      end
    end
    if (!model_credit_taken || 9'(b.scred - model_last_credit[48:40]) < 9'd256) begin
      model_last_credit[48:40] = b.scred;
    end
    for (int v = 0; v < 8; v++) begin
      if (!model_credit_taken || 5'(b.dcred[5 * v +: 5] - model_last_credit[5 * v +: 5]) < 5'd16) begin
        model_last_credit[5 * v +: 5] = b.dcred[5 * v +: 5];
      end
    end
    model_credit_taken = 1'b1;
    predicted_credits.push_back('{model_serial, model_last_credit});
    model_has_credit = 1'b1;
    if (vectors_mode && b.vector) begin
      vector_model_events.push_back({8'd3, 7'd0, model_last_credit});
    end
  endtask

  task automatic model_flit(input block_t b);
    if (model_training) begin
      if (b.am && tx_ready === 1'b1) begin
        training_markers++;
      end else if (!b.am) begin
        training_blocks.push_back('{b, cycle_count, training_markers});
      end
      return;
    end
    model_judge(b, cycle_count);
  endtask

  // The first forwarded credit totals name the first flit judged after
  // alignment. Where every flit carries the same totals, the check latency
  // names it instead. Flits held before it were lost in training. The request
  // at the end of training puts the receiver in replay wait ahead of that flit.
  task automatic end_training(input logic [48:0] value);
    int first;
    first = -1;
    foreach (training_blocks[i]) begin
      if (first < 0 && training_blocks[i].block.good && {training_blocks[i].block.scred, training_blocks[i].block.dcred} == value
          && (!totals_fixed || training_blocks[i].cycle == cycle_count - 1 - CHECK_LATENCY)) begin
        first = i;
      end
    end
    if (first < 0) begin
      fail($sformatf("first forwarded credit totals %h match no flit sent in training", value));
      first = 0;
    end

    // The sublinks lock their lanes and take the lane skew on one marker. The
    // FIFOs hold the next, which ends the search, and the link aligns on a
    // later one.
    if (first < training_blocks.size() && training_blocks[first].markers < 3) begin
      fail($sformatf("link aligned after %0d markers of the training, it needs at least 3", training_blocks[first].markers));
    end
    if (verbose && first < training_blocks.size()) begin
      $display("cycle %0d: aligned after %0d markers", cycle_count, training_blocks[first].markers);
    end
    training_lost_flits = 0;
    for (int i = 0; i < first; i++) begin
      if (!training_blocks[i].block.null_flit) begin
        training_lost_flits++;
      end
    end
    model_training = 1'b0;
    training_end_cycle = cycle_count;
    model_wait = 1'b1;
    model_idle = training_request_early ? int'(cycle_count - training_request_cycle) + CHECK_LATENCY + 1 : 0;
    for (int i = first; i < training_blocks.size(); i++) begin
      model_judge(training_blocks[i].block, training_blocks[i].cycle);
    end
    training_blocks.delete();
  endtask

  task automatic model_tick();
    if (model_training || !model_wait || model_timeout == 0) begin
      return;
    end
    model_idle++;
    if (model_idle >= 16 * model_timeout) begin
      model_request(1'b1, cycle_count);
    end
  endtask

  // Observed outputs against the model

  task automatic observe_request(input logic [9:0] seq);
    request_t request;
    longint outstanding;
    outstanding = longint'((next_seq - seq) & 10'h3FF);
    if (verbose) begin
      $display("cycle %0d: replay request from %0d, far end next %0d", cycle_count, seq, next_seq);
    end
    requests_taken++;
    last_request_cycle = cycle_count;
    last_request_seq = seq;
    if (seq == watched_request) begin
      watched_request_seen = 1'b1;
    end
    if (!vectors_mode) begin
      far_end_requests.push_back('{seq, cycle_count + replay_loop});
    end
    if (!vectors_mode && outstanding > 511) begin
      fail($sformatf("replay request from %0d, which the far end has not sent (next %0d)", seq, next_seq));
    end
    if (!model_exact) begin
      return;
    end
    if (training_request_due) begin
      observe_training_request(seq);
      return;
    end
    if (predicted_requests.size() == 0) begin
      fail($sformatf("unexpected replay request from %0d", seq));
      return;
    end
    request = predicted_requests.pop_front();
    while (merge_requests && predicted_requests.size() > 0 && request.seq != seq) begin
      request = predicted_requests.pop_front();
    end
    if (merge_requests) begin
      while (predicted_requests.size() > 0 && predicted_requests[0].seq == seq && predicted_requests[0].cycle <= cycle_count) begin
        void'(predicted_requests.pop_front());
      end
    end
    if (request.seq != seq) begin
      fail($sformatf("replay request from %0d, expected from %0d", seq, request.seq));
    end else if (request.timer && !merge_requests && cycle_count - 1 - request.cycle > 16) begin
      fail($sformatf("timed replay request %0d cycles after REPLAY_TIMEOUT expired", cycle_count - 1 - request.cycle));
    end else if (!request.timer) begin
      latencies++;
      if (int'(cycle_count - 1 - request.cycle) > worst_latency) begin
        worst_latency = int'(cycle_count - 1 - request.cycle);
      end
    end
  endtask

  // The request that ends training is raised at alignment, which the model
  // cannot place, so it is recognised as the first request after the reset.
  // Its timer runs from the cycle in which it was raised.
  task automatic observe_training_request(input logic [9:0] seq);
    training_request_due = 1'b0;
    training_request_cycle = cycle_count;
    training_requests++;
    model_requests++;
    if (seq !== model_expected) begin
      fail($sformatf("request at the end of training from %0d, expected from %0d", seq, model_expected));
    end
    if (vectors_mode) begin
      vector_model_events.push_back({8'd1, 46'd0, seq});
    end
    if (model_training) begin
      training_request_early = 1'b1;
    end else begin
      if (cycle_count > training_end_cycle + 16) begin
        fail($sformatf("request at the end of training %0d cycles after the first forwarded credit", cycle_count - training_end_cycle));
      end
      if (model_wait && model_last_accept < cycle_count - 1 - CHECK_LATENCY) begin
        model_idle = CHECK_LATENCY + 1;
      end
    end
  endtask

  // A request that falls without tx_replay_ready is withdrawn. That is only
  // allowed once the flit that it asks for has been accepted.
  task automatic observe_withdraw(input logic [9:0] seq);
    logic [9:0] passed;
    withdrawn++;
    passed = tx_accept_seq - seq;
    if (verbose) begin
      $display("cycle %0d: replay request from %0d withdrawn, tx_accept_seq %0d", cycle_count, seq, tx_accept_seq);
    end
    if (passed == 0 || passed >= 10'd512) begin
      fail($sformatf("replay request from %0d withdrawn before that flit was accepted (tx_accept_seq %0d)", seq, tx_accept_seq));
    end
    if (!model_exact) begin
      return;
    end
    if (training_request_due) begin
      observe_training_request(seq);
      return;
    end
    while (predicted_requests.size() > 0 && predicted_requests[0].seq == seq) begin
      void'(predicted_requests.pop_front());
    end
  endtask

  // tx_accept_seq steps by one for each accepted data flit, CHECK_LATENCY
  // cycles after its last slice was on the pins
  task automatic observe_accept();
    logic [9:0] step;
    longint accepted_at;
    int latency;
    step = tx_accept_seq - accept_seen;
    if ($isunknown(tx_accept_seq)) begin
      fail("tx_accept_seq unknown");
      return;
    end
    if (step > 10'd1) begin
      fail($sformatf("tx_accept_seq moved from %0d to %0d in one cycle", accept_seen, tx_accept_seq));
    end
    accept_seen = tx_accept_seq;
    if (!model_exact) begin
      accept_times.delete();
      return;
    end
    if (step == 10'd1) begin
      if (accept_times.size() == 0) begin
        fail($sformatf("tx_accept_seq moved to %0d with no flit accepted", tx_accept_seq));
        return;
      end
      accepted_at = accept_times.pop_front();
      latency = int'(cycle_count - 1 - accepted_at);
      if (latency > worst_accept_latency) begin
        worst_accept_latency = latency;
      end
      if (best_accept_latency < 0 || latency < best_accept_latency) begin
        best_accept_latency = latency;
      end
      if (latency < CHECK_LATENCY) begin
        fail($sformatf("tx_accept_seq moved to %0d only %0d cycles after the flit was on the pins", tx_accept_seq, latency));
      end
    end
    if (accept_times.size() > 0 && cycle_count - 1 - accept_times[0] > REPLAY_LATENCY_LIMIT) begin
      fail($sformatf("tx_accept_seq still %0d %0d cycles after a data flit that the model accepted", tx_accept_seq, cycle_count - 1 - accept_times[0]));
      void'(accept_times.pop_front());
    end
  endtask

  // Held totals step forward by less than half their range, or stay. They
  // are judged from the first one taken after each core reset.
  task automatic check_steps();
    logic [9:0] ack_step;
    logic [8:0] slot_step;
    logic [4:0] desc_step;
    if (tx_ready !== 1'b1 || $isunknown({tx_ack_seq, tx_slot_credit, tx_desc_credit})) begin
      return;
    end
    if (ack_armed) begin
      ack_step = tx_ack_seq - ack_before;
      if (ack_step >= 10'd512) begin
        step_back_errors++;
        fail($sformatf("tx_ack_seq stepped back from %0d to %0d", ack_before, tx_ack_seq));
      end
    end
    if (credit_armed) begin
      slot_step = tx_slot_credit - slot_credit_before;
      if (slot_step >= 9'd256) begin
        step_back_errors++;
        fail($sformatf("tx_slot_credit stepped back from %0d to %0d", slot_credit_before, tx_slot_credit));
      end
      for (int v = 0; v < 8; v++) begin
        desc_step = tx_desc_credit[5 * v +: 5] - desc_credit_before[5 * v +: 5];
        if (desc_step >= 5'd16) begin
          step_back_errors++;
          fail($sformatf("tx_desc_credit channel %0d stepped back from %0d to %0d", v,
                         desc_credit_before[5 * v +: 5], tx_desc_credit[5 * v +: 5]));
        end
      end
    end
    ack_before = tx_ack_seq;
    slot_credit_before = tx_slot_credit;
    desc_credit_before = tx_desc_credit;
    ack_armed = ack_armed || tx_ack_valid === 1'b1;
    credit_armed = credit_armed || tx_credit_valid === 1'b1;
  endtask

  // Every good flit shows the credit totals held after it, and an acknowledge
  // that was taken shows in the same cycle. The first totals after a core
  // reset are a flit's own and never repeat, so they name the flit that ends
  // the training. Where the model does not follow the link, it takes the held
  // totals from the outputs.
  task automatic observe_credit(input logic [48:0] value, input bit with_ack, input logic [9:0] ack);
    link_seen = 1'b1;
    if (model_training) begin
      end_training(value);
    end
    if (!model_exact) begin
      model_last_credit = value;
      model_credit_taken = 1'b1;
      if (with_ack) begin
        model_last_ack = ack;
        model_ack_taken = 1'b1;
      end
      predicted_credits.delete();
      predicted_acks.delete();
      credit_synced = 1'b0;
      return;
    end
    if (!credit_synced) begin
      while (predicted_credits.size() > 0 && predicted_credits[0].value != value) begin
        void'(predicted_credits.pop_front());
      end
      credit_synced = 1'b1;
    end
    if (predicted_credits.size() == 0) begin
      fail($sformatf("tx_slot_credit/tx_desc_credit %h match no good flit", value));
      return;
    end
    if (predicted_credits[0].value != value) begin
      fail($sformatf("tx_slot_credit/tx_desc_credit %h, expected %h", value, predicted_credits[0].value));
    end
    credit_serial = predicted_credits[0].serial;
    void'(predicted_credits.pop_front());
    while (predicted_acks.size() > 0 && predicted_acks[0].serial < credit_serial) begin
      if (ack_synced && model_exact) begin
        fail($sformatf("acknowledge %0d of a good flit not forwarded", predicted_acks[0].value));
      end
      void'(predicted_acks.pop_front());
    end
    ack_synced = 1'b1;
    if (predicted_acks.size() > 0 && predicted_acks[0].serial == credit_serial) begin
      if (!with_ack) begin
        fail($sformatf("acknowledge %0d not forwarded with its credit totals", predicted_acks[0].value));
      end else if (ack !== predicted_acks[0].value[9:0]) begin
        fail($sformatf("tx_ack_seq %0d, expected %0d", ack, predicted_acks[0].value));
      end
      void'(predicted_acks.pop_front());
    end else if (with_ack) begin
      fail($sformatf("tx_ack_valid with tx_ack_seq %0d for a flit that carried no acknowledge", ack));
    end
  endtask

  // Switch bus against the expected packets of each channel

  task automatic start_packet(input int channel);
    packet_t packet;
    logic [127:0] expected;
    if (vectors_mode) begin
      monitor_open = 1'b1;
      monitor_channel = channel;
      return;
    end
    if (expected_packets[channel].size() == 0) begin
      fail($sformatf("packet on channel %0d, none expected (header id %0d)", channel, int'(sw_data[40:9])));
      monitor_open = 1'b1;
      monitor_channel = channel;
      monitor_id = -1;
      monitor_length = 64;
      monitor_full_length = 64;
      monitor_position = 0;
      monitor_contents = 1'b0;
      return;
    end
    packet = expected_packets[channel].pop_front();
    expected = header_sector(packet.id, channel, packet.length);
    monitor_contents = !packet.broken;
    if (monitor_contents && sw_data[127:0] !== expected) begin
      fail($sformatf("channel %0d header id %0d length %0d, expected id %0d length %0d",
                     channel, int'(sw_data[40:9]), int'(sw_data[8:3]) + 1, packet.id, packet.length));
    end
    monitor_open = 1'b1;
    monitor_channel = channel;
    monitor_id = packet.id;
    monitor_length = packet.cut;
    monitor_full_length = packet.length;
    monitor_position = 0;
  endtask

  task automatic check_vector_beat(input int channel);
    logic [911:0] beat;
    int count;
    if (vector_beat_queue[channel].size() == 0) begin
      fail($sformatf("beat on channel %0d, none expected", channel));
      return;
    end
    beat = vector_beats[vector_beat_queue[channel].pop_front()];
    count = int'(beat[898:896]);
    if (sw_sop !== beat[901] || sw_eop !== beat[900] || int'(sw_count) != count) begin
      fail($sformatf("channel %0d beat sop %b eop %b count %0d, expected %b %b %0d", channel,
                     sw_sop, sw_eop, sw_count, beat[901], beat[900], count));
    end
    for (int j = 0; j < count; j++) begin
      if (sw_data[128 * j +: 128] !== beat[128 * j +: 128]) begin
        fail($sformatf("channel %0d beat sector %0d differs", channel, j));
      end
    end
    if (sw_eop === 1'b1) begin
      monitor_open = 1'b0;
      packets_out[channel]++;
      delivered++;
    end
  endtask

  task automatic observe_switch();
    int channel;
    int count;
    int expected_count;
    if (sw_ready !== 1'b1) begin
      monitor_open = 1'b0;
      return;
    end
    if (sw_valid === 1'b0) begin
      if (monitor_open) begin
        fail($sformatf("channel %0d packet %0d stopped before its last beat", monitor_channel, monitor_id));
        monitor_open = 1'b0;
      end
      return;
    end
    if (sw_valid !== 1'b1 || $isunknown({sw_vc, sw_sop, sw_eop, sw_count})) begin
      fail("sw_valid, sw_vc, sw_sop, sw_eop or sw_count unknown");
      return;
    end
    channel = int'(sw_vc);
    count = int'(sw_count);
    if (sw_sop) begin
      if (switch_held[channel] == 0) begin
        fail($sformatf("packet on channel %0d without a switch credit", channel));
      end else begin
        switch_held[channel]--;
      end
      switch_due[channel].push_back(cycle_count + switch_return_delay);
    end
    if (sw_sop) begin
      if (monitor_open) begin
        fail($sformatf("sop on channel %0d inside an open packet of channel %0d", channel, monitor_channel));
      end
      start_packet(channel);
    end else if (!monitor_open) begin
      fail($sformatf("beat on channel %0d with no open packet", channel));
      return;
    end else if (channel != monitor_channel) begin
      fail($sformatf("beat on channel %0d inside a packet of channel %0d", channel, monitor_channel));
    end
    if (vectors_mode) begin
      check_vector_beat(channel);
      return;
    end
    expected_count = (monitor_length - monitor_position > 7) ? 7 : monitor_length - monitor_position;
    if (count != expected_count) begin
      fail($sformatf("channel %0d packet %0d beat count %0d, expected %0d", channel, monitor_id, count, expected_count));
    end
    if (monitor_contents) begin
      for (int j = 0; j < expected_count && j < count; j++) begin
        if (sw_data[128 * j +: 128] !== sent_sector(monitor_id, channel, monitor_full_length, monitor_position + j)) begin
          fail($sformatf("channel %0d packet %0d sector %0d differs", channel, monitor_id, monitor_position + j));
          break;
        end
      end
    end
    monitor_position += count;
    if (sw_eop !== (monitor_position >= monitor_length)) begin
      fail($sformatf("channel %0d packet %0d eop %b after %0d of %0d sectors", channel, monitor_id, sw_eop, monitor_position, monitor_length));
    end
    if (sw_eop === 1'b1 || monitor_position >= monitor_length) begin
      monitor_open = 1'b0;
      packets_out[channel]++;
      delivered++;
    end
  endtask

  // Switch credits: armed for the next cycle, counted once sw_ready carried them

  task automatic switch_credits();
    logic [7:0] arm;
    bit dropped;
    dropped = 1'b0;
    for (int v = 0; v < 8; v++) begin
      if (sw_ready !== 1'b1) begin
        switch_held[v] = 0;
        switch_due[v].delete();
        switch_return[v] = switch_full[v];
      end else if (switch_credit_arm[v]) begin
        switch_return[v]--;
        if (switch_held[v] >= 63) begin
          credit_overflows++;
          dropped = 1'b1;
        end else begin
          switch_held[v]++;
        end
      end
      if (sw_ready === 1'b1 && credit_pulse[v]) begin
        switch_held[v]++;
      end
      while (switch_due[v].size() > 0 && switch_due[v][0] <= cycle_count) begin
        void'(switch_due[v].pop_front());
        switch_return[v]++;
      end
      arm[v] = (switch_return[v] > 0);
    end
    if (dropped) begin
      credit_overflow_cycles++;
    end
    switch_credit_arm <= arm;
  endtask

  // Power windows

  function automatic void open_window();
    window_open = 1'b1;
    window_now = 1'b0;
    window_left = window_length;
    window_start_ns = $realtime;
    window_blocks = 0;
    window_markers = 0;
    window_data = 0;
  endfunction

  // The window opens at the edge that puts block `first` on the pins
  function automatic void arm_window(input int first, input int length);
    window_block = first;
    window_length = length;
    window_open = 1'b0;
    window_closed = 1'b0;
  endfunction

  task automatic wait_window_closed(input string name);
    int waited;
    waited = 0;
    while (!window_closed) begin
      wait_cycles(1);
      waited++;
      if (waited > window_length + 4000) begin
        fail($sformatf("the %s window did not close", name));
        return;
      end
    end
  endtask

  function automatic void print_window(input string name);
    if (!window_closed) begin
      fail($sformatf("no %s window to print", name));
      return;
    end
    $display("FIGURE %s_window_start_ns %0.3f", name, window_start_ns);
    $display("FIGURE %s_window_end_ns %0.3f", name, window_end_ns);
    $display("FIGURE %s_window_cycles %0d", name, window_length);
  endfunction

  // Core-clock process

  task automatic check_reset_outputs();
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      if (sw_ready !== 1'b0 || tx_ready !== 1'b0) begin
        fail("sw_ready or tx_ready high during core reset");
      end
      // sw_ready and tx_ready fall at once; the registered valids are given
      // three edges, since the partitions get their reset through a register
      if (core_reset_edges > 3 && (sw_valid !== 1'b0 || tx_replay_valid !== 1'b0
                                   || tx_ack_valid !== 1'b0 || tx_credit_valid !== 1'b0)) begin
        fail("a valid output is not low during core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
    if (sw_ready === 1'b1 && $isunknown({tx_ready, sw_valid, tx_replay_valid, tx_ack_valid, tx_credit_valid})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  task automatic credit_invariants();
    int available;
    if (!link_seen || credit_check_off || vectors_mode || $isunknown({tx_free_slot, tx_free_desc})) begin
      return;
    end
    available = (int'(tx_free_slot) - slot_used) & 511;
    if (available > slot_grant_use && available < 400) begin
      fail($sformatf("tx_free_slot grants %0d slots beyond those in use, SLOT_GRANT is %0d", available, slot_grant_use));
      credit_check_off = 1'b1;
    end
    for (int v = 0; v < 8; v++) begin
      available = (int'(tx_free_desc[5 * v +: 5]) - desc_used[v]) & 31;
      if (available > desc_grant_use && available < 28) begin
        fail($sformatf("tx_free_desc channel %0d grants %0d, DESC_GRANT is %0d", v, available, desc_grant_use));
        credit_check_off = 1'b1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle_count = cycle_count + 1;
    check_reset_outputs();
    observe_switch();
    switch_credits();
    if (sw_ready === 1'b1) begin
      observe_accept();
    end
    if (sw_ready === 1'b1 && tx_ready === 1'b1) begin
      if (tx_replay_valid === 1'b1 && tx_replay_ready === 1'b1) begin
        observe_request(tx_replay_seq);
      end else if (replay_valid_before && !replay_taken_before && tx_replay_valid === 1'b0) begin
        observe_withdraw(replay_seq_before);
      end
      if (tx_replay_valid === 1'b1 && 10'(tx_accept_seq - tx_replay_seq) != 10'd0
          && 10'(tx_accept_seq - tx_replay_seq) < 10'd512) begin
        fail($sformatf("replay request from %0d still raised with tx_accept_seq at %0d", tx_replay_seq, tx_accept_seq));
      end
      replay_valid_before = (tx_replay_valid === 1'b1);
      replay_taken_before = (tx_replay_ready === 1'b1);
      replay_seq_before = tx_replay_seq;
      if (tx_credit_valid === 1'b1) begin
        observe_credit({tx_slot_credit, tx_desc_credit}, tx_ack_valid === 1'b1, tx_ack_seq);
      end else if (tx_ack_valid === 1'b1) begin
        fail("tx_ack_valid without tx_credit_valid");
      end
      credit_invariants();
    end else begin
      replay_valid_before = 1'b0;
    end
    if (core_rst_n === 1'b0 || sw_ready !== 1'b1) begin
      ack_armed = 1'b0;
      credit_armed = 1'b0;
    end else begin
      check_steps();
    end
    if (training_request_due && !model_training && cycle_count > training_end_cycle + 64) begin
      fail("no replay request at the end of training");
      training_request_due = 1'b0;
    end

    // far end takes replay requests after its loop
    while (far_end_requests.size() > 0 && far_end_requests[0].due <= cycle_count) begin
      if (ignore_requests > 0) begin
        ignore_requests--;
      end else begin
        send_ptr = far_end_requests[0].seq;
        replaying = (send_ptr != next_seq);
      end
      void'(far_end_requests.pop_front());
    end

    if (far_end_on) begin
      if (pause_left > 0) begin
        pause_left--;
      end else if (pause_permille == 0 || int'(random_word() % 1000) >= pause_permille) begin
        produce_block();
      end
      emit_sublinks();
    end else begin
      phy_valid <= '0;
    end

    // return delay line of tx_free_* and tx_accept_seq
    if (tx_ready === 1'b1 && !$isunknown({tx_free_slot, tx_free_desc, tx_accept_seq})) begin
      free_slot_line[int'(cycle_count % CREDIT_LINE)] = tx_free_slot;
      free_desc_line[int'(cycle_count % CREDIT_LINE)] = tx_free_desc;
      accept_line[int'(cycle_count % CREDIT_LINE)] = tx_accept_seq;
    end else begin
      free_slot_line[int'(cycle_count % CREDIT_LINE)] = '0;
      free_desc_line[int'(cycle_count % CREDIT_LINE)] = '0;
      accept_line[int'(cycle_count % CREDIT_LINE)] = '0;
    end
    release_charges();
    if (int'(10'(next_seq - accept_line[credit_line_index()])) > buffer_peak && tx_ready === 1'b1) begin
      buffer_peak = int'(10'(next_seq - accept_line[credit_line_index()]));
    end
    replay_rises += int'(tx_replay_valid === 1'b1 && !replay_high_before);
    replay_high_before = (tx_replay_valid === 1'b1);
    for (int k = 0; k < 4; k++) begin
      while (sublink_next[k] < emitted[k] - lane_lag[k]) begin
        if (sublink_next[k] == watched_marker) begin
          watched_seen[k] = cycle_count;
        end
        if (spread_watch && blocks[sublink_next[k] % BLOCKS].am) begin
          spread_note(sublink_next[k]);
        end
        sublink_next[k]++;
      end
    end
    if (spread_watch) begin
      skew_note();
    end
    if (buffer_full_cycles == 2000) begin
      fail($sformatf("the far end's replay buffer has held %0d flits for 2000 cycles, tx_accept_seq is %0d",
                     replay_buffer, tx_accept_seq));
      buffer_full_cycles++;
    end

    // power window
    if (window_open) begin
      window_left--;
      if (window_left == 0) begin
        window_open = 1'b0;
        window_closed = 1'b1;
        window_end_ns = $realtime;
      end
    end
    if (window_now && !window_open && !window_closed) begin
      open_window();
    end

    // a block is on the pins once the latest lane of every sublink has sent it
    while (model_next < emitted[0] - lane_lag[0] && model_next < emitted[1] - lane_lag[1]
           && model_next < emitted[2] - lane_lag[2] && model_next < emitted[3] - lane_lag[3]) begin
      if (model_next == window_block && !window_open && !window_closed) begin
        open_window();
      end
      if (window_open) begin
        window_blocks++;
        window_markers += int'(blocks[model_next % BLOCKS].am);
        window_data += int'(!blocks[model_next % BLOCKS].am && !blocks[model_next % BLOCKS].null_flit);
      end
      model_flit(blocks[model_next % BLOCKS]);
      far_end_lag = int'(cycle_count - produced_at[model_next % BLOCKS]);
      if (far_end_lag > CREDIT_LOOP - 2) begin
        far_end_lag = CREDIT_LOOP - 2;
      end
      model_next++;
    end
    model_tick();
  end

  // Ring process

  always @(posedge ring_clk) begin
    ring_in_words[ring_cycle % 64] <= {ring_in_valid, ring_in_data};
    ring_out_words[ring_cycle % 64] <= {ring_out_valid, ring_out_data};
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      ring_run_edges = 0;
      if (ring_reset_edges > 2 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
    end else begin
      ring_reset_edges = 0;
      ring_run_edges++;
      if (ring_run_edges > 6 && ring_out_valid !== ring_in_words[(ring_cycle + 62) % 64][16]) begin
        fail("a ring word did not leave two ring cycles after it arrived");
      end
    end
  end

  // Ring frames

  // One process drives every frame; run code queues frames and waits for their result
  logic [15:0] ring_commands [$];
  logic [15:0] ring_words [$];
  logic [15:0] ring_results [int];
  logic [15:0] ring_returned [int];
  logic [15:0] ring_last_returned;
  int ring_issued = 0;
  int ring_done = 0;

  initial begin : ring_master
    logic [15:0] command;
    int start;
    forever begin
      wait (ring_commands.size() > 0);
      command = ring_commands.pop_front();
      @(negedge ring_clk);
      start = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = command;
      @(negedge ring_clk);
      ring_in_data = ring_words.pop_front();
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0;
      wait (ring_cycle >= start + 4);
      if (ring_out_words[(start + 2) % 64] !== {1'b1, command_after(command, 1)}) begin
        fail($sformatf("ring command %h (node %0d) left as %h two ring cycles later, expected %h (node %0d)", command,
                       command[14:8], ring_out_words[(start + 2) % 64], command_after(command, 1),
                       command_after(command, 1) >> 8 & 16'h7F));
      end
      if (ring_out_words[(start + 3) % 64][16] !== 1'b1) begin
        fail($sformatf("ring data word of command %h did not leave", command));
      end
      ring_results[ring_done] = ring_out_words[(start + 3) % 64][15:0];
      ring_returned[ring_done] = ring_out_words[(start + 2) % 64][15:0];
      ring_done++;
    end
  end

  task automatic ring_frame(input bit write, input logic [6:0] node, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] result);
    int ticket;
    ticket = ring_issued;
    ring_issued++;
    ring_commands.push_back({write, node, address});
    ring_words.push_back(data);
    wait (ring_done > ticket);
    result = ring_results[ticket];
    ring_last_returned = ring_returned[ticket];
    ring_results.delete(ticket);
    ring_returned.delete(ticket);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] result;
    ring_frame(1'b1, 7'd0, address, data, result);
    if (result !== data) begin
      fail($sformatf("ring write to %h passed data %h on as %h", address, data, result));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_frame(1'b0, 7'd0, address, 16'hA5A5, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input int expected, input string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== 16'(expected)) begin
      fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
    end
  endtask

  // Counters reach the ring within 12 ring cycles
  task automatic expect_counters(input int crc_errors, input int seq_errors, input int requests,
                                 input int accepted);
    repeat (16) @(posedge ring_clk);
    expect_register(REG_CRC_ERRORS, crc_errors, "CRC_ERRORS");
    expect_register(REG_SEQ_ERRORS, seq_errors, "SEQ_ERRORS");
    expect_register(REG_REPLAY_REQUESTS, requests, "REPLAY_REQUESTS");
    expect_register(REG_FLITS_ACCEPTED, accepted > 16'hFFFF ? 16'hFFFF : accepted, "FLITS_ACCEPTED");
  endtask

  task automatic expect_overflows(input int realigns, input int slot, input int desc, input int credit);
    repeat (16) @(posedge ring_clk);
    expect_register(REG_REALIGNS, realigns, "REALIGNS");
    expect_register(REG_SLOT_OVERFLOW, slot, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, desc, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, credit, "CREDIT_OVERFLOW");
  endtask

  // Reset and training sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic power_on();
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    far_end_reset();
    far_end_on = 1'b1;
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 63;
    end
    repeat (4) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // DESC_GRANT resets to the queue depth, which the rest of the bench takes
  // from here
  task automatic read_depth();
    logic [15:0] value;
    ring_read(REG_DESC_GRANT, value);
    desc_depth = int'(value);
    desc_grant_use = desc_depth;
    if (desc_depth != DESC_DEPTH) begin
      fail($sformatf("DESC_GRANT resets to %0d, the specification's DESC_DEPTH is %0d", desc_depth, DESC_DEPTH));
    end
  endtask

  // sw_ready within 8 cycles. tx_ready only once the first configuration
  // pull has landed, with the freed totals at the grants it brought.
  task automatic release_core();
    release_core_only();
    wait_tx_ready(400);
  endtask

  task automatic release_core_only();
    int waited;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    waited = 0;
    while (sw_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 9) begin
        fail("sw_ready not high 8 cycles after core reset release");
        break;
      end
    end
  endtask

  task automatic wait_tx_ready(input int limit);
    int waited;
    waited = 0;
    while (tx_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tx_ready not high %0d cycles after sw_ready", limit));
        return;
      end
    end
    if (tx_free_slot !== 9'(slot_grant_use)) begin
      fail($sformatf("tx_free_slot %0d in the first cycle of tx_ready, SLOT_GRANT is %0d", tx_free_slot, slot_grant_use));
    end
    for (int v = 0; v < 8; v++) begin
      if (tx_free_desc[5 * v +: 5] !== 5'(desc_grant_use)) begin
        fail($sformatf("tx_free_desc channel %0d is %0d in the first cycle of tx_ready, DESC_GRANT is %0d", v,
                       tx_free_desc[5 * v +: 5], desc_grant_use));
        break;
      end
    end
  endtask

  // Asserted a third of a cycle after an edge: the pin is asynchronous
  task automatic assert_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    far_end_reset();
    wait_cycles(cycles);
  endtask

  // Up once a credit is forwarded and the request that ends training has
  // reached the far end
  task automatic link_up();
    int waited;
    am_spacing = training_spacing;
    if (am_countdown > training_spacing) begin
      am_countdown = 0;
    end
    waited = 0;
    while (!link_seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 4000) begin
        fail("link not aligned 4000 cycles after training started (no forwarded credit)");
        $display("BENCH FAIL");
        $finish;
      end
    end
    while (training_request_due) begin
      wait_cycles(1);
    end
    wait_cycles(REPLAY_LOOP + 8);
  endtask

  task automatic start_traffic(input int spacing);
    am_spacing = spacing;
    am_countdown = spacing - 1;
    traffic_on = 1'b1;
  endtask

  function automatic bit drained();
    if (packet_open || monitor_open || replaying || far_end_requests.size() > 0) begin
      return 1'b0;
    end
    for (int v = 0; v < 8; v++) begin
      if (expected_packets[v].size() > 0 || vector_beat_queue[v].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(input int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (!drained()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        for (int v = 0; v < 8; v++) begin
          if (expected_packets[v].size() > 0) begin
            fail($sformatf("channel %0d: %0d packets not delivered, the first is id %0d", v,
                           expected_packets[v].size(), expected_packets[v][0].id));
          end
        end
        fail($sformatf("traffic not drained after %0d cycles", limit));
        return;
      end
    end
    wait_cycles(CREDIT_LOOP + 40);
  endtask

  // Far end stops; every flit it sent is through the receiver
  task automatic stop_far_end();
    far_end_on = 1'b0;
    wait_cycles(60);
  endtask

  // Null flits take no slot, so once every packet is out the far end holds
  // the full grant again
  task automatic expect_slots_returned(input string when);
    if (!drained()) begin
      fail($sformatf("packets still waiting %s", when));
    end
    if (tx_free_slot !== 9'((slot_grant_use + new_flits - flits_dropped) & 511)) begin
      fail($sformatf("tx_free_slot %0d %s, expected SLOT_GRANT %0d plus %0d stored flits", tx_free_slot, when,
                     slot_grant_use, new_flits - flits_dropped));
    end
  endtask

  task automatic end_checks(input bit counters);
    int available;
    logic [15:0] accepted;
    if (predicted_requests.size() > 0) begin
      fail($sformatf("%0d replay requests not raised, the first from %0d", predicted_requests.size(), predicted_requests[0].seq));
    end
    if (training_request_due) begin
      fail("no replay request at the end of training");
    end

    // our acknowledge counts every accepted data flit
    if (tx_accept_seq !== 10'(new_flits)) begin
      fail($sformatf("tx_accept_seq %0d at the end, %0d data flits sent", tx_accept_seq, new_flits));
    end

    // with the far end stopped, every good flit it sent has been forwarded
    if (!far_end_on && model_exact && predicted_acks.size() > 0) begin
      fail($sformatf("%0d acknowledges not forwarded", predicted_acks.size()));
    end
    if (!far_end_on && model_exact && predicted_credits.size() > 0) begin
      fail($sformatf("%0d credit totals not forwarded", predicted_credits.size()));
    end
    if (!far_end_on && model_has_ack && tx_ack_seq !== model_last_ack) begin
      fail($sformatf("tx_ack_seq %0d at the end, last acknowledge taken %0d", tx_ack_seq, model_last_ack));
    end
    if (!far_end_on && model_has_credit && {tx_slot_credit, tx_desc_credit} !== model_last_credit) begin
      fail($sformatf("tx_slot_credit/tx_desc_credit %h at the end, last taken %h", {tx_slot_credit, tx_desc_credit}, model_last_credit));
    end
    if (tx_free_slot !== 9'((slot_grant_use + new_flits - flits_dropped) & 511)) begin
      fail($sformatf("tx_free_slot %0d, expected SLOT_GRANT %0d plus %0d stored flits", tx_free_slot, slot_grant_use,
                     new_flits - flits_dropped));
    end
    for (int v = 0; v < 8; v++) begin
      if (tx_free_desc[5 * v +: 5] !== 5'((desc_grant_use + packets_new[v] - packets_lost[v]) & 31)) begin
        fail($sformatf("tx_free_desc channel %0d is %0d, expected DESC_GRANT %0d plus %0d packets sent", v,
                       tx_free_desc[5 * v +: 5], desc_grant_use, packets_new[v] - packets_lost[v]));
      end
    end
    if (counters) begin
      if (model_exact) begin
        expect_counters(model_crc_errors, model_seq_errors, model_requests, model_accepted);
      end
      expect_register(REG_FLITS_ACCEPTED, new_flits > 16'hFFFF ? 16'hFFFF : new_flits, "FLITS_ACCEPTED");
    end
    if (new_flits < 16'hFFFF) begin
      repeat (16) @(posedge ring_clk);
      ring_read(REG_FLITS_ACCEPTED, accepted);
      if (10'(accepted) !== tx_accept_seq) begin
        fail($sformatf("tx_accept_seq %0d, FLITS_ACCEPTED %0d", tx_accept_seq, accepted));
      end
    end
  endtask

  // Runs

  task automatic bring_up();
    power_on();
    read_depth();
    release_core();
    link_up();
  endtask

  task automatic run_workload();
    int window_flits;
    int start_flits;
    real gbps;
    set_phy(6, 3, 1'b1);
    bring_up();
    start_flits = new_flits;

    // The power window is the traffic phase as it reaches the pins, from the
    // first block of the phase on for the same number of cycles
    arm_window(produced, WORKLOAD_WINDOW);
    start_traffic(WINDOW_AM_SPACING);
    wait_cycles(WORKLOAD_WINDOW);
    window_flits = new_flits - start_flits;
    drain(2000);
    wait_window_closed("workload");
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    if (model_requests != training_requests) begin
      fail($sformatf("%0d replay requests in the workload besides the one that ends training", model_requests - training_requests));
    end
    gbps = 1024.0 * window_flits / (WORKLOAD_WINDOW * core_period_ns);
    $display("workload: %0d data flits in %0d cycles, %0d packets", window_flits, WORKLOAD_WINDOW, delivered);
    $display("far end's replay buffer: at most %0d of %0d flits held", buffer_peak, replay_buffer);
    $display("FIGURE rx_gbps %0.1f", gbps);
    $display("power window: %0d blocks on the pins, %0d data flits and %0d markers", window_blocks, window_data,
             window_markers);
    print_window("workload");
    if (gbps < RX_GBPS_GOAL) begin
      fail($sformatf("rx_gbps %0.1f below the goal of %0.0f", gbps, RX_GBPS_GOAL));
    end
  endtask

  // A quarter of the flit slots carry data, in the workload's packet mix.
  // The window opens LIGHT_SETTLE blocks after the first one at that load
  // reached the pins, and the load runs on until it has closed.
  task automatic run_light_load(input string fault);
    real gbps;
    int slots;
    int waited;
    if (fault != "" && fault != "drop" && fault != "reorder") begin
      fail($sformatf("+light_fault=%s, the faults are drop and reorder", fault));
    end
    set_phy(6, 3, 1'b1);
    bring_up();
    light_on = 1'b1;
    light_place = 0;
    light_due = 0;
    arm_window(produced + LIGHT_SETTLE, LIGHT_WINDOW);
    start_traffic(WINDOW_AM_SPACING);
    waited = 0;
    while (!window_open) begin
      wait_cycles(1);
      waited++;
      if (waited > LIGHT_SETTLE + 200) begin
        fail("the light load's window did not open");
        return;
      end
    end

    // faults from +light_fault
    wait_cycles(LIGHT_WINDOW / 2);
    drop_pending = (fault == "drop");
    reorder_pending = (fault == "reorder");
    wait_window_closed("light load");
    drain(2000);
    light_on = 1'b0;
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    if (model_requests != training_requests || model_crc_errors != 0 || model_seq_errors != 0) begin
      fail($sformatf("%0d replay requests in the light load besides the one that ends training, %0d CRC errors, %0d sequence errors",
                     model_requests - training_requests, model_crc_errors, model_seq_errors));
    end
    if (resent_flits != 0) begin
      fail($sformatf("the far end resent %0d flits in the light load", resent_flits));
    end

    // a quarter of the flit slots, give or take the two groups cut by the window
    slots = window_blocks - window_markers;
    if (window_blocks != LIGHT_WINDOW || 4 * window_data < slots - 8 || 4 * window_data > slots + 8) begin
      fail($sformatf("the light window held %0d blocks in %0d cycles, %0d data flits in %0d flit slots",
                     window_blocks, LIGHT_WINDOW, window_data, slots));
    end
    gbps = 1024.0 * window_data / (LIGHT_WINDOW * core_period_ns);
    $display("light load: %0d data flits in %0d flit slots and %0d markers over %0d cycles, %0d packets", window_data,
             slots, window_markers, LIGHT_WINDOW, delivered);
    $display("FIGURE light_gbps %0.1f", gbps);
    print_window("light");
  endtask

  // The link is up, the switch holds credits and the far end sends nothing:
  // phy_valid is low and phy_data holds its last word. The interface names
  // no idle pattern, and this is the form with the least activity at the pins.
  task automatic run_idle_link(input string fault);
    if (fault != "" && fault != "data" && fault != "bad") begin
      fail($sformatf("+idle_fault=%s, the faults are data and bad", fault));
    end
    set_phy(6, 3, 1'b1);
    bring_up();

    // a first burst ends the replay wait of the training, whose timer would
    // otherwise ask for a replay every REPLAY_TIMEOUT x 16 cycles
    start_traffic(WINDOW_AM_SPACING);
    wait_cycles(300);
    drain(2000);
    stop_far_end();
    if (sw_ready !== 1'b1 || tx_ready !== 1'b1) begin
      fail("sw_ready or tx_ready low before the idle window");
    end
    for (int v = 0; v < 8; v++) begin
      if (switch_held[v] == 0) begin
        fail($sformatf("channel %0d holds no switch credit before the idle window", v));
      end
    end

    window_length = IDLE_WINDOW;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_now = 1'b1;
    wait_cycles(1);
    while (window_open) begin
      if (sw_valid !== 1'b0) begin
        fail("a beat left on the switch bus in the idle window");
      end
      if (tx_replay_valid !== 1'b0) begin
        fail($sformatf("replay request from %0d in the idle window", tx_replay_seq));
      end

      // faults from +idle_fault, a data flit or a bad null flit in mid-window
      if (window_left == IDLE_WINDOW / 2 && fault != "") begin
        far_end_on = 1'b1;
        traffic_on = 1'b1;
        if (fault == "data") begin
          planned_packets.push_back('{0, 7});
        end else begin
          inject_bit = 960;
          corrupt_null_pending = 1'b1;
        end
      end else if (traffic_on && planned_packets.size() == 0 && !packet_open && !corrupt_null_pending) begin
        traffic_on = 1'b0;
      end
      wait_cycles(1);
    end
    if (far_end_on) begin
      stop_far_end();
    end
    $display("idle link: %0d cycles with phy_valid low, no beat on the switch bus and no replay request", IDLE_WINDOW);

    // link still up after the window
    far_end_on = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(300);
    drain(2000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    if (model_requests != training_requests) begin
      fail($sformatf("%0d replay requests besides the one that ends training", model_requests - training_requests));
    end
    print_window("idle");
  endtask

  task automatic wait_link_quiet();
    int waited;
    waited = 0;
    while (model_wait || replaying || far_end_requests.size() > 0 || predicted_requests.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("replay not completed within 2000 cycles");
        return;
      end
    end
  endtask

  task automatic run_replay_latency();
    int positions [8] = '{40, 300, 520, 700, 900, 960, 995, 1020};
    set_phy(0, 0, 1'b1);
    bring_up();
    start_traffic(WINDOW_AM_SPACING);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(150);
      wait_link_quiet();
      inject_bit = positions[i];
      inject_pending = 1'b1;
    end
    wait_cycles(200);
    wait_link_quiet();
    drain(2000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    if (latencies != 8) begin
      fail($sformatf("%0d replay latencies measured, 8 errors injected", latencies));
    end
    $display("FIGURE replay_latency_cycles %0d", worst_latency);
    if (best_accept_latency != worst_latency || worst_accept_latency != worst_latency) begin
      fail($sformatf("tx_accept_seq follows the flits by %0d to %0d cycles, tx_replay_valid by %0d: not the same E11 edge",
                     best_accept_latency, worst_accept_latency, worst_latency));
    end
    if (worst_latency > REPLAY_LATENCY_LIMIT) begin
      fail($sformatf("replay latency %0d cycles, the limit is %0d", worst_latency, REPLAY_LATENCY_LIMIT));
    end
  endtask

  // One training after a core reset, with traffic
  task automatic skew_phase(input int max_skew, input int rotation, input int cycles);
    assert_core_reset(20);
    set_phy(max_skew, 3, 1'b1);
    rotate_lane_skew(rotation);
    far_end_reset();
    release_core();
    link_up();
    start_traffic(300);
    wait_cycles(cycles);
    drain(3000);
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Lock on the marker with the pattern in the null flits of one lane of
  // each sublink while the link trains. Lanes 14 and 15 carry the control
  // sector, so the pattern stays off them.
  task automatic lock_phase();
    far_end_on = 1'b1;

    // dense pattern, whose hits repeat their offset, with the lane next to
    // the pattern's lane two words late, so that this lane's marker falls
    // where the pattern has no hit
    lock_case(16'h2882, '{2, 0, 0, 0, 0, 0, 2, 0, 0, 0, 2, 0, 2, 0, 0, 0}, 50, 2, '{1}, 128);

    // one hit an interval, at flit 2 and 3 in turn, on a lane a word early:
    // the first group holds two candidates and only the next one tells them
    // apart
    lock_case(16'h2288, '{1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1, 1}, 40, 1000, '{0, 1}, 128);

    // one hit seven flits ahead of every marker (the pattern from flit 120 of
    // 128), alone in its lane's history when it passes the age at which a
    // marker group is judged
    lock_case(16'h1421, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 33, 1000, '{119}, 128);
    stop_far_end();
  endtask

  task automatic run_skew();
    logic [15:0] realigns;
    logic [15:0] realigns_up;
    int waited;
    // zero inter-sublink skew with lane skew, bit offsets and phy_valid gaps
    set_phy(0, 3, 1'b1);
    rotate_lane_skew(0);
    pause_permille = 20;
    gap_permille = 10;
    bring_up();
    start_traffic(256);
    wait_cycles(3000);
    drain(3000);
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    expect_overflows(0, 0, 0, 0);

    // maximum inter-sublink skew, markers and back-to-back releases
    pause_permille = 0;
    gap_permille = 0;
    skew_phase(60, 1, 3000);

    // the third turn of the lane skews; the fourth follows the skew errors
    skew_phase(30, 2, 800);

    // three words beyond what the FIFO absorbs: every training overflows, and
    // each one ends with a request that the model does not follow
    assert_core_reset(20);
    set_phy(63, 0, 1'b0);
    far_end_reset();
    model_exact = 1'b0;
    release_core();
    am_spacing = training_spacing;
    am_countdown = 0;
    wait_cycles(1500);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    if (realigns == 0) begin
      fail("REALIGNS still 0 after 1500 cycles at 63 words of inter-sublink skew");
    end
    stop_far_end();

    // lane 13 six words behind lane 14: every skew measurement of sublink 3
    // ends in a skew error and no training completes
    far_end_on = 1'b1;
    model_exact = 1'b1;
    assert_core_reset(20);
    set_phy(0, 3, 1'b1);
    rotate_lane_skew(3);
    set_lane_skew(13, 6);
    far_end_reset();
    release_core();
    am_spacing = training_spacing;
    am_countdown = 0;
    wait_cycles(1500);
    if (link_seen) begin
      fail("link aligned with a lane skew of 6 words in sublink 3");
    end
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    if (realigns < 2) begin
      fail($sformatf("REALIGNS %0d after 1500 cycles with a lane skew of 6 words, expected one at every training", realigns));
    end

    // lane 13 slips three words back into range: the training that follows
    // aligns without a core reset
    for (int i = 0; i < 3; i++) begin
      void'(lane_queue[13].pop_front());
    end
    lane_skew[13] = 3;
    lane_lag[3] = 3;
    waited = 0;
    while (!link_seen && waited < 1500) begin
      wait_cycles(1);
      waited++;
    end
    link_up();
    start_traffic(300);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns_up);
    if (realigns_up < realigns) begin
      fail($sformatf("REALIGNS went from %0d back to %0d", realigns, realigns_up));
    end
    wait_cycles(800);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    expect_register(REG_REALIGNS, realigns_up, "REALIGNS once aligned again");
    expect_register(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, 0, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");

    marker_phase();
    lock_phase();
  endtask

  task automatic run_idle();
    int waited;
    set_phy(4, 2, 1'b1);
    power_on();
    read_depth();

    // no switch credit yet: long packets fill every granted slot, one data flit
    // and then a gap in phy_valid at a time. The last flit must still find a
    // free slot, and every slot must come back once the packets leave.
    // Filling every slot with blocked channels is what the reservation
    // prevents, so it is off until the buffer has drained.
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 0;
    end
    reserve_on = 1'b0;
    release_core();
    link_up();
    profile_min = 62;
    profile_max = 62;
    data_pause = 6;

    // slots 0 to 6 hold a packet of channel 0 and slot 7 one of channel 1,
    // which no later packet uses
    planned_packets.push_back('{0, 49});
    planned_packets.push_back('{1, 7});
    profile_channels = 8'hFD;
    start_traffic(1024);
    waited = 0;
    while (new_flits < slot_grant_use && waited < 2500) begin
      wait_cycles(1);
      waited++;
    end
    if (new_flits < slot_grant_use) begin
      fail($sformatf("%0d data flits sent with no switch credit, SLOT_GRANT is %0d", new_flits, slot_grant_use));
    end
    while (model_accepted < slot_grant_use && waited < 2500) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);

    // the packet of slot 7 leaves alone, and the next flit finds that slot
    // the only free one
    switch_return[1] += 1;
    while (model_accepted < slot_grant_use + 1 && waited < 2500) begin
      wait_cycles(1);
      waited++;
    end
    if (model_accepted < slot_grant_use + 1) begin
      fail("no flit sent into the one slot freed");
    end
    wait_cycles(40);
    traffic_on = 1'b0;
    profile_channels = 8'hFF;
    data_pause = 0;
    // channel 1 holds the credit it was given already
    for (int v = 0; v < 8; v++) begin
      switch_return[v] += (v == 1) ? 62 : 63;
    end
    drain(3000);
    expect_slots_returned("after the buffer filled with gaps between its flits");
    reserve_on = 1'b1;

    profile_min = 1;
    profile_max = 63;
    profile_step = 1;
    start_traffic(1024);
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_cycles(400);
    expect_slots_returned("after 400 idle cycles");
    profile_min = 7;
    profile_step = 7;
    traffic_on = 1'b1;
    wait_cycles(2000);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Every sector at every descriptor entry, on every channel. A round of
  // leads 0, 1 and 5 moves each channel's tail by 17 entries (14 of its own
  // headers and 3 lead packets from the channel below), prime to the depth,
  // so DESC_DEPTH rounds meet every tail. Even channels go first, because
  // each flit spends a credit of the channel above.
  task automatic queue_entries_step();
    int leads [3];
    int waited;
    int missing;
    string first_missing;
    leads = '{0, 1, 5};
    foreach (entry_reached[v, i, e]) begin
      entry_reached[v][i][e] = 1'b0;
    end
    for (int round = 0; round < desc_depth; round++) begin
      foreach (leads[k]) begin
        for (int odd = 0; odd < 2; odd++) begin
          for (int v = odd; v < 8; v += 2) begin
            planned_flits.push_back('{v, leads[k]});
          end
        end
      end
    end
    traffic_on = 1'b1;
    waited = 0;
    while (planned_flits.size() > 0 || planned_packets.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("%0d planned flits not sent after 6000 cycles", planned_flits.size()));
        planned_flits.delete();
        planned_packets.delete();
      end
    end
    traffic_on = 1'b0;
    missing = 0;
    for (int v = 0; v < 8; v++) begin
      for (int i = 0; i < 7; i++) begin
        for (int e = 0; e < desc_depth; e++) begin
          if (!entry_reached[v][i][e]) begin
            if (missing == 0) begin
              first_missing = $sformatf("channel %0d sector %0d entry %0d", v, i, e);
            end
            missing++;
          end
        end
      end
    end
    $display("queue entries: %0d planned flits in %0d cycles, %0d pairs of sector and entry missed", 3 * 8 * desc_depth,
             waited, missing);
    if (missing > 0) begin
      fail($sformatf("%0d pairs of header sector and descriptor entry not reached, the first %s", missing, first_missing));
    end
    drain(3000);
  endtask

  task automatic run_short_packets();
    int waited;
    int slot_loop;
    int desc_loop;
    int start_packets;
    int window;
    int packets;
    real rate;
    real bound;
    set_phy(2, 1, 1'b1);
    bring_up();
    profile_min = 1;
    profile_max = 2;
    profile_step = 1;
    start_traffic(1024);
    wait_cycles(2500);
    drain(3000);
    end_checks(1'b0);
    measure_receive_loop(slot_loop, desc_loop);

    // one channel of seven-sector packets: the descriptor credits set the rate
    profile_channels = 8'h10;
    profile_min = 7;
    profile_max = 7;
    profile_step = 7;
    traffic_on = 1'b1;
    wait_cycles(400);
    start_packets = packets_out[4];
    window = 1500;
    wait_cycles(window);
    packets = packets_out[4] - start_packets;
    rate = real'(packets) / window;
    bound = real'(desc_grant_use) / (CREDIT_LOOP + desc_loop);
    $display("one channel: %0d packets in %0d cycles with DESC_GRANT %0d and a loop of %0d + %0d cycles", packets, window,
             desc_grant_use, CREDIT_LOOP, desc_loop);
    $display("FIGURE single_channel_packets_per_cycle %0.3f", rate);
    if (rate > 1.05 * bound || rate < 0.95 * bound) begin
      fail($sformatf("one channel carried %0.4f packets a cycle, not within 5%% of DESC_GRANT over the loop (%0.4f)", rate, bound));
    end
    drain(3000);

    // every rank of header in every sector that can hold it, on every channel
    for (int lead = 0; lead < 7; lead++) begin
      for (int v = 0; v < 8; v++) begin
        planned_flits.push_back('{v, lead});
      end
    end
    traffic_on = 1'b1;
    waited = 0;
    while (planned_flits.size() > 0 || planned_packets.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%0d planned flits not sent after 3000 cycles", planned_flits.size()));
        planned_flits.delete();
        planned_packets.delete();
      end
    end
    traffic_on = 1'b0;
    drain(3000);
    queue_entries_step();
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);

    credit_loop_phase(loop_return, 1'b1);
    credit_loop_phase(64, 1'b0);
  endtask

  task automatic run_replay();
    logic [9:0] held_seq;
    int withdrawn_before;
    int taken_before;
    longint ignored_cycle;
    set_phy(3, 2, 1'b1);
    power_on();
    read_depth();
    ring_write(REG_REPLAY_TIMEOUT, 16'd5);
    model_timeout = 5;
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(300);

    // sequence gap
    drop_pending = 1'b1;
    wait_cycles(200);
    wait_link_quiet();

    // duplicates, the last one back to back with the flit it copies
    duplicate_distance = 3;
    wait_cycles(20);
    echo_pending = 1'b1;
    wait_cycles(200);
    wait_link_quiet();
    if (echo_pending) begin
      fail("no flit was resent back to back with itself");
    end

    // errors in replay wait
    inject_bit = 128;
    inject_pending = 1'b1;
    wait_cycles(3);
    inject_bit = 1000;
    inject_pending = 1'b1;
    wait_cycles(200);
    wait_link_quiet();

    // a bad null flit and then the expected data flit, with tx_replay_ready
    // low: the request must fall once that flit is accepted
    withdrawn_before = withdrawn;
    taken_before = requests_taken;
    @(negedge core_clk);
    tx_replay_ready = 1'b0;
    inject_bit = 960;
    corrupt_null_pending = 1'b1;
    while (corrupt_null_pending) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    @(negedge core_clk);
    tx_replay_ready = 1'b1;
    wait_cycles(100);
    wait_link_quiet();
    if (withdrawn != withdrawn_before + 1 || requests_taken != taken_before) begin
      fail($sformatf("bad null flit: %0d requests withdrawn and %0d taken, expected one withdrawn and none taken",
                     withdrawn - withdrawn_before, requests_taken - taken_before));
    end

    // request held while tx_replay_ready is low
    merge_requests = 1'b1;
    @(negedge core_clk);
    tx_replay_ready = 1'b0;
    inject_bit = 333;
    inject_pending = 1'b1;
    wait_cycles(40);
    held_seq = tx_replay_seq;
    for (int i = 0; i < 150; i++) begin
      wait_cycles(1);
      if (tx_replay_valid !== 1'b1 || tx_replay_seq !== held_seq) begin
        fail("replay request not held while tx_replay_ready is low");
        break;
      end
    end
    @(negedge core_clk);
    tx_replay_ready = 1'b1;
    wait_cycles(300);
    wait_link_quiet();
    merge_requests = 1'b0;

    // replays under load leave no slot behind: after more than 128 idle
    // cycles every slot is back, then full rate again
    traffic_on = 1'b0;
    wait_cycles(300);
    expect_slots_returned("after replays and 300 idle cycles");
    traffic_on = 1'b1;
    wait_cycles(600);

    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    repeat (16) @(posedge ring_clk);
    expect_register(REG_CRC_ERRORS, model_crc_errors, "CRC_ERRORS");
    expect_register(REG_SEQ_ERRORS, model_seq_errors, "SEQ_ERRORS");
    expect_register(REG_FLITS_ACCEPTED, new_flits, "FLITS_ACCEPTED");
    expect_overflows(0, 0, 0, 0);

    // REPLAY_TIMEOUT of 1, taken at the training after a core reset: a
    // request lost after tx_replay_ready is raised again 16 cycles later
    far_end_on = 1'b1;
    ring_write(REG_REPLAY_TIMEOUT, 16'd1);
    assert_core_reset(20);
    model_timeout = 1;
    merge_requests = 1'b1;
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(300);
    wait_link_quiet();
    taken_before = requests_taken;
    ignore_requests = 1;
    inject_bit = 600;
    inject_pending = 1'b1;
    while (requests_taken == taken_before) begin
      wait_cycles(1);
    end
    ignored_cycle = last_request_cycle;
    while (requests_taken == taken_before + 1) begin
      wait_cycles(1);
    end
    if (last_request_cycle - ignored_cycle != 16) begin
      fail($sformatf("request raised again %0d cycles after the lost one, REPLAY_TIMEOUT is 1", last_request_cycle - ignored_cycle));
    end
    wait_cycles(300);
    wait_link_quiet();
    merge_requests = 1'b0;
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    repeat (16) @(posedge ring_clk);
    expect_register(REG_CRC_ERRORS, model_crc_errors, "CRC_ERRORS");
    expect_register(REG_FLITS_ACCEPTED, new_flits, "FLITS_ACCEPTED");
    expect_overflows(0, 0, 0, 0);

    stale_totals_phase();
    duplicates_phase();
    seq_errors_phase();
  endtask

  // Receive part of the credit loop: one seven-sector packet on an idle link,
  // from its flit on the pins to its slot and its descriptor on tx_free_*
  task automatic measure_receive_loop(output int slot_loop, output int desc_loop);
    logic [8:0] slot_before;
    logic [4:0] desc_before;
    int flits_before;
    int accepted_before;
    int waited;
    int loop;
    bit slot_seen;
    bit desc_seen;
    slot_loop = 0;
    desc_loop = 0;
    profile_channels = 8'h01;
    profile_min = 7;
    profile_max = 7;
    profile_step = 7;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      slot_before = tx_free_slot;
      desc_before = tx_free_desc[4:0];
      flits_before = new_flits;
      accepted_before = model_accepted;
      traffic_on = 1'b1;
      while (new_flits == flits_before) begin
        wait_cycles(1);
      end
      traffic_on = 1'b0;
      while (model_accepted == accepted_before) begin
        wait_cycles(1);
      end
      slot_seen = 1'b0;
      desc_seen = 1'b0;
      waited = 0;
      while (!(slot_seen && desc_seen)) begin
        wait_cycles(1);
        waited++;
        loop = int'(cycle_count - model_last_accept);
        if (!slot_seen && tx_free_slot !== slot_before) begin
          slot_seen = 1'b1;
          slot_loop = (loop > slot_loop) ? loop : slot_loop;
        end
        if (!desc_seen && tx_free_desc[4:0] !== desc_before) begin
          desc_seen = 1'b1;
          desc_loop = (loop > desc_loop) ? loop : desc_loop;
        end
        if (waited > 200) begin
          fail("a packet's slot and descriptor not counted on tx_free_* 200 cycles after its flit");
          break;
        end
      end
    end
  endtask

  task automatic run_credits();
    int channel;
    int flits_held;
    int slot_loop;
    int desc_loop;
    int receive_loop;
    // receive part of the credit loop
    set_phy(2, 1, 1'b1);
    power_on();
    read_depth();
    switch_full[2] = 0;
    release_core();
    link_up();
    measure_receive_loop(slot_loop, desc_loop);
    receive_loop = (slot_loop > desc_loop) ? slot_loop : desc_loop;
    $display("receive part of the credit loop: %0d cycles for the slot, %0d for the descriptor", slot_loop, desc_loop);
    $display("FIGURE credit_loop_receive_cycles %0d", receive_loop);
    if (receive_loop > RECEIVE_LOOP_LIMIT) begin
      fail($sformatf("receive part of the credit loop %0d cycles, the budget is %0d", receive_loop, RECEIVE_LOOP_LIMIT));
    end

    // switch credits at 63, credits beyond it, and a channel held at zero
    profile_channels = 8'hFF;
    start_traffic(1024);
    profile_min = 1;
    profile_max = 20;
    profile_step = 1;
    wait_cycles(1500);
    if (packets_out[2] != 0) begin
      fail($sformatf("%0d packets on channel 2, which holds no switch credit", packets_out[2]));
    end
    if (expected_packets[2].size() == 0) begin
      fail("no packet waits on channel 2");
    end
    switch_return[2] += 63;

    // protocol errors of the far end: a packet ends at an invalid sector, and
    // at a header
    profile_min = 7;
    profile_max = 63;
    for (int i = 0; i < 2; i++) begin
      protocol_error = (i == 0) ? PROTOCOL_INVALID_SECTOR : PROTOCOL_EARLY_HEADER;
      while (protocol_error != PROTOCOL_OK) begin
        wait_cycles(1);
      end
      wait_cycles(100);
    end
    if (packets_broken != 2) begin
      fail($sformatf("%0d packets broken off by protocol errors, expected 2", packets_broken));
    end
    drain(3000);

    // two credits dropped in one cycle count once
    switch_return[5] += 1;
    switch_return[6] += 1;
    wait_cycles(20);
    switch_return[1] += 1;
    wait_cycles(20);
    if (credit_overflows != 3 || credit_overflow_cycles != 2) begin
      fail($sformatf("the switch model dropped %0d credits at 63 in %0d cycles, expected 3 in 2", credit_overflows,
                     credit_overflow_cycles));
    end
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 2);

    // two descriptors beyond DESC_GRANT in one flit, on a channel with no
    // switch credit: one cycle counted, and their slot is freed at once. The
    // far end breaks its credits from here on, so it reserves no slots.
    reserve_on = 1'b0;
    assert_core_reset(20);
    switch_full[4] = 0;
    release_core();
    link_up();
    profile_channels = 8'h10;
    profile_min = 1;
    profile_max = 1;
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    if (expected_packets[4].size() != desc_grant_use) begin
      fail($sformatf("%0d packets wait on channel 4, expected DESC_GRANT %0d", expected_packets[4].size(), desc_grant_use));
    end
    credit_check_off = 1'b1;
    flits_held = new_flits;
    overrun_channel = 4;
    overrun_count = 2;
    traffic_on = 1'b1;
    while (overrun_count > 0) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    overrun_channel = -1;
    wait_cycles(40);
    if (new_flits != flits_held + 1) begin
      fail($sformatf("the two extra descriptors took %0d flits, expected one", new_flits - flits_held));
    end
    if (tx_free_slot !== 9'(slot_grant_use + new_flits - flits_held)) begin
      fail($sformatf("tx_free_slot %0d, expected SLOT_GRANT %0d plus the one slot whose descriptors were dropped",
                     tx_free_slot, slot_grant_use));
    end
    switch_return[4] += 63;
    drain(2000);
    end_checks(1'b1);
    expect_overflows(0, 0, 1, 0);

    // one header beyond the credits at every queue depth: channel
    // (depth + 3) % 6 holds depth packets and then takes a flit with its
    // remaining credits and one header more, which alone is dropped
    assert_core_reset(20);
    for (int v = 0; v < 6; v++) begin
      switch_full[v] = 0;
    end
    release_core();
    link_up();
    profile_channels = 8'h00;
    for (int depth = 0; depth < 6; depth++) begin
      channel = (depth + 3) % 6;
      for (int i = 0; i < depth; i++) begin
        planned_packets.push_back('{channel, 1});
      end
      traffic_on = 1'b1;
      while (planned_packets.size() > 0) begin
        wait_cycles(1);
      end
      traffic_on = 1'b0;
      wait_cycles(2);
      overrun_channel = channel;
      overrun_count = 1;
      traffic_on = 1'b1;
      while (overrun_count > 0) begin
        wait_cycles(1);
      end
      traffic_on = 1'b0;
      overrun_channel = -1;
      wait_cycles(2);
    end
    wait_cycles(40);
    expect_overflows(0, 0, 6, 0);
    for (int v = 0; v < 8; v++) begin
      switch_return[v] += 63;
    end
    drain(3000);
    end_checks(1'b1);

    // no free slot: the far end ignores its slot credits while no packet
    // can leave. The packet open at the first dropped flit is cut there.
    assert_core_reset(20);
    credit_check_off = 1'b1;
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 0;
    end
    release_core();
    link_up();
    profile_channels = 8'hFF;
    profile_min = 63;
    profile_max = 63;
    ignore_slot_credit = 1'b1;
    slot_limit = 128;
    traffic_on = 1'b1;
    while (packets_lost.sum() == 0 && new_flits < 200) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    while (packet_open) begin
      wait_cycles(1);
    end
    ignore_slot_credit = 1'b0;
    wait_cycles(100);
    if (packets_cut != 1 || packets_lost.sum() == 0) begin
      fail($sformatf("slot overflow left %0d packets cut and %0d lost, the run needs one and some", packets_cut,
                     packets_lost.sum()));
    end
    expect_overflows(0, flits_dropped, 0, 0);
    for (int v = 0; v < 8; v++) begin
      switch_return[v] += 63;
    end
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    slot_limit = -1;

    blocked_channels_phase();
  endtask

  // Sixteen trainings in which lane j of sublink k arrives at bit offset
  // 16k + t + 5j (mod 64) in training t. Every sublink carries the same
  // aligners, so each lane position meets all 64 offsets and each branch of
  // the lowest-offset search. A lock at a wrong offset never aligns.
  task automatic offset_sweep();
    for (int t = 0; t < 16; t++) begin
      assert_core_reset(20);
      set_phy(4, 3, 1'b0);
      for (int lane = 0; lane < 16; lane++) begin
        bit_offset[lane] = (16 * (lane / 4) + t + 5 * (lane % 4)) % 64;
      end
      far_end_reset();
      release_core();
      link_up();
      start_traffic(300);
      wait_cycles(100);
      drain(3000);
      end_checks(1'b0);
    end
    expect_overflows(0, 0, 0, 0);
  endtask

  task automatic run_realign();
    logic [15:0] realigns;
    logic [15:0] realigns_before;
    logic [15:0] crc_errors;
    logic [15:0] crc_errors_after;
    set_phy(8, 2, 1'b1);
    bring_up();
    start_traffic(256);
    wait_cycles(500);
    model_exact = 1'b0;

    // partial marker: one lane of sublink 2 misses the marker
    am_corrupt = 1;
    wait_cycles(1500);
    expect_overflows(1, 0, 0, 0);

    // mixed heads: sublink 3 carries no marker
    am_corrupt = 2;
    wait_cycles(1500);
    expect_overflows(2, 0, 0, 0);

    // Partial markers in all four sublinks at once: on an aligned link every
    // head is a data slice, so the four form one bad flit that a replay
    // recovers, and no realignment is counted
    repeat (16) @(posedge ring_clk);
    ring_read(REG_CRC_ERRORS, crc_errors);
    am_corrupt = 3;
    wait_cycles(1500);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    ring_read(REG_CRC_ERRORS, crc_errors_after);
    if (realigns != 2 || crc_errors_after != crc_errors + 1) begin
      fail($sformatf("REALIGNS %0d and CRC_ERRORS up by %0d after a partial marker in every sublink, expected 2 and one bad flit",
                     realigns, crc_errors_after - crc_errors));
    end
    realigns_before = realigns;

    // FIFO overflow: sublink 1 stalls, then its backlog is lost
    stall[1] = 80;
    wait_cycles(81);
    skip[1] = 80;
    wait_cycles(1500);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    if (realigns <= realigns_before) begin
      fail($sformatf("REALIGNS still %0d after a FIFO overflow", realigns));
    end

    drain(4000);
    stop_far_end();
    end_checks(1'b0);
    expect_register(REG_FLITS_ACCEPTED, new_flits, "FLITS_ACCEPTED");

    // every bit offset on every lane position
    far_end_on = 1'b1;
    model_exact = 1'b1;
    offset_sweep();
    stop_far_end();

    training_gap_phase();

    // Lanes of the latest sublink slip after its lock, and its phy_valid
    // gaps cover the earliest copy of every marker group, so its FIFO head
    // is empty whenever a search window opens
    fresh_link(0);
    group_slip_case('{0, 40, 10, 20}, 1, 4'b1100, 21, 100, 0, 10, 44);
  endtask

  task automatic run_core_reset();
    int waited;
    set_phy(4, 2, 1'b1);
    bring_up();
    profile_min = 14;
    profile_max = 63;
    start_traffic(1024);
    switch_return_delay = 300;
    wait_cycles(800);

    // Each write on the aligned link starts a training that takes it, and
    // neither training is a realignment event. The trainings lose the flits
    // in flight, which the exact model does not follow.
    model_exact = 1'b0;
    am_spacing = training_spacing;
    ring_write(REG_SLOT_GRANT, 16'd90);
    ring_write(REG_SLOT_GRANT, 16'd100);
    slot_grant_use = 100;
    wait_cycles(2500);
    drain(3000);
    expect_slots_returned("after the trainings that the writes of SLOT_GRANT started");
    expect_register(REG_REALIGNS, 0, "REALIGNS after the trainings that the writes of SLOT_GRANT started");
    am_spacing = 1024;
    traffic_on = 1'b1;
    wait_cycles(200);

    waited = 0;
    while (!(sw_valid === 1'b1 && sw_eop === 1'b0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("no multi-beat packet on the switch bus");
        break;
      end
    end
    assert_core_reset(30);
    model_exact = 1'b1;
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 1;
    end
    switch_return_delay = 6;
    slot_grant_use = 100;
    release_core();
    expect_register(REG_SLOT_GRANT, 100, "SLOT_GRANT after core reset");
    expect_counters(0, 0, 0, 0);
    link_up();
    if (tx_free_slot !== 9'd100) begin
      fail($sformatf("tx_free_slot %0d after training, SLOT_GRANT is 100", tx_free_slot));
    end
    start_traffic(1024);
    wait_cycles(1500);
    drain(3000);
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);

    // a short burst sent before lock is lost in training, and the request
    // for flit 0 that ends training brings it back
    assert_core_reset(20);
    release_core();
    profile_min = 7;
    profile_max = 7;
    profile_step = 7;
    traffic_on = 1'b1;
    while (new_flits < 3 || packet_open) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    link_up();
    if (training_lost_flits != 3) begin
      fail($sformatf("%0d flits of the burst were lost in training, the run needs all 3", training_lost_flits));
    end
    if (training_request_cycle < training_end_cycle - 16 || training_request_cycle > training_end_cycle + 16) begin
      fail($sformatf("request at the end of training %0d cycles from the first forwarded credit",
                     training_request_cycle - training_end_cycle));
    end
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);

    grant_bits_phase();
  endtask

  // Three trainings whose grants hold every bit both high and low, in the
  // registers and in the values used. 0xAA and 0xA are above their maximums,
  // so they read back as written and the core uses 128 and DESC_DEPTH.
  // DESC_GRANT bit 3 is set only in the register, since DESC_DEPTH is 6.
  task automatic grant_bits_phase();
    logic [7:0] slot_written [3];
    logic [3:0] desc_written [3];
    int slot_next;
    int desc_next;
    slot_written = '{8'h7F, 8'hAA, 8'h55};
    desc_written = '{4'h5, 4'hA, 4'h2};
    fresh_link(4);
    for (int i = 0; i < 3; i++) begin
      // The training that the writes start on the aligned link can take them
      // ahead of the core reset, so the larger grants bound the credit checks
      // until then.
      slot_next = (slot_written[i] > 8'd128) ? 128 : int'(slot_written[i]);
      desc_next = (int'(desc_written[i]) > desc_depth) ? desc_depth : int'(desc_written[i]);
      slot_grant_use = (slot_next > slot_grant_use) ? slot_next : slot_grant_use;
      desc_grant_use = (desc_next > desc_grant_use) ? desc_next : desc_grant_use;
      ring_write(REG_SLOT_GRANT, 16'(slot_written[i]));
      ring_write(REG_DESC_GRANT, 16'(desc_written[i]));
      assert_core_reset(20);
      slot_grant_use = slot_next;
      desc_grant_use = desc_next;
      far_end_reset();
      release_core();
      expect_register(REG_SLOT_GRANT, int'(slot_written[i]), "SLOT_GRANT as written");
      expect_register(REG_DESC_GRANT, int'(desc_written[i]), "DESC_GRANT as written");
      link_up();
      if (tx_free_slot !== 9'(slot_grant_use)) begin
        fail($sformatf("tx_free_slot %0d after training with SLOT_GRANT %h, expected %0d", tx_free_slot,
                       slot_written[i], slot_grant_use));
      end
      for (int v = 0; v < 8; v++) begin
        if (tx_free_desc[5 * v +: 5] !== 5'(desc_grant_use)) begin
          fail($sformatf("tx_free_desc channel %0d is %0d after training with DESC_GRANT %h, expected %0d", v,
                         tx_free_desc[5 * v +: 5], desc_written[i], desc_grant_use));
        end
      end

      // the totals count up from those grants
      start_traffic(1024);
      wait_cycles(300);
      drain(3000);
      end_checks(1'b0);
    end
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  task automatic ring_reset_pulse();
    logic [15:0] value;
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #2.2;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    // the third edge after release ends the reset; the frame starts in the next cycle
    ring_read(REG_ID, value);
    if (value !== 16'h5258) begin
      fail($sformatf("ID reads %h in the first cycle after ring reset", value));
    end
    expect_register(REG_SLOT_GRANT, 128, "SLOT_GRANT after ring reset");
    expect_register(REG_DESC_GRANT, desc_depth, "DESC_GRANT after ring reset");
    expect_register(REG_REPLAY_TIMEOUT, 16, "REPLAY_TIMEOUT after ring reset");
  endtask

  task automatic run_ring_reset();
    set_phy(4, 2, 1'b1);
    power_on();
    read_depth();
    ring_write(REG_SLOT_GRANT, 16'd112);
    ring_write(REG_DESC_GRANT, 16'(desc_depth - 1));
    slot_grant_use = 112;
    desc_grant_use = desc_depth - 1;
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(500);

    // Ring resets in mid-traffic, the later ones after writes. Each write on
    // the aligned link starts a training that takes it, which the exact model
    // does not follow, so LANE_MAP0 is written with the map in use. The
    // trainings end before the ring reset, and no training takes the
    // defaults that it restores.
    for (int writes = 0; writes < 3; writes++) begin
      // the ring reset before restored DESC_GRANT, which the training takes
      if (writes > 0) begin
        model_exact = 1'b0;
        am_spacing = training_spacing;
        desc_grant_use = desc_depth;
      end
      for (int i = 0; i < writes; i++) begin
        ring_write(REG_SLOT_GRANT, 16'(96 + 8 * i));
        ring_write(REG_LANE_MAP0, 16'hE4);
      end
      if (writes > 0) begin
        wait_cycles(2500);
        slot_grant_use = 96 + 8 * (writes - 1);
      end
      ring_reset_pulse();
      wait_cycles(600);
    end
    drain(3000);
    expect_slots_returned("after the ring resets, with the last SLOT_GRANT written before them");
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);

    // the next training takes the defaults that the ring reset restored
    assert_core_reset(20);
    model_exact = 1'b1;
    am_spacing = 1024;
    slot_grant_use = 128;
    desc_grant_use = desc_depth;
    release_core();
    link_up();
    if (tx_free_slot !== 9'd128) begin
      fail($sformatf("tx_free_slot %0d after training, SLOT_GRANT is back to 128", tx_free_slot));
    end
    start_traffic(1024);
    wait_cycles(800);
    drain(3000);
    end_checks(1'b1);

    // both resets, the core released first: its pull waits for the ring,
    // and tx_ready with it
    ring_write(REG_SLOT_GRANT, 16'd120);
    assert_core_reset(5);
    ring_rst_n = 1'b0;
    wait_cycles(20);
    release_core_only();
    wait_cycles(300);
    if (tx_ready !== 1'b0) begin
      fail("tx_ready high while the ring is in reset, before any configuration pull");
    end
    @(posedge ring_clk);
    #2.2;
    ring_rst_n = 1'b1;
    wait_tx_ready(400);
    link_up();
    start_traffic(1024);
    wait_cycles(800);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
  endtask

  // A read returns the count at the snapshot edge, not a step that lands
  // before the ring copies it. A ring reset holds the acknowledge low, so the
  // snapshot that the ring copies first after the reset was taken by the
  // fourth core edge after the reset's first ring edge, and a bad flit
  // counted well inside the reset must show in the second copy only.
  task automatic snapshot_read_phase();
    logic [15:0] value;
    int crc_errors;
    int requests;
    int waited;
    realtime first_reset_edge;
    realtime step_time;

    // settled counts
    repeat (16) @(posedge ring_clk);
    crc_errors = model_crc_errors;
    requests = model_requests;
    expect_register(REG_CRC_ERRORS, crc_errors, "CRC_ERRORS before the ring reset");

    // Bad flit inside the ring reset. The replay request rises at the pins
    // within two cycles of the count's step.
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    first_reset_edge = $realtime;
    repeat (2) @(posedge ring_clk);
    inject_bit = 333;
    inject_pending = 1'b1;
    waited = 0;
    while (tx_replay_valid !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    step_time = $realtime;
    if (tx_replay_valid !== 1'b1) begin
      fail("no replay request 400 cycles after the bad flit was queued, inside the ring reset");
    end else if (step_time - first_reset_edge < 20.0) begin
      fail($sformatf("the bad flit was counted %0.1f ns after the ring reset's first edge, the case needs 20 ns",
                     step_time - first_reset_edge));
    end

    // The first copy is at the fifth ring edge after release, or up to two
    // later where a synchronizer takes an edge more, and the next one at the
    // eleventh at the earliest. The read's data word arrives at the eighth.
    repeat (3) @(posedge ring_clk);
    #2.2;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_read(REG_CRC_ERRORS, value);
    if (value !== 16'(crc_errors)) begin
      fail($sformatf("CRC_ERRORS reads %0d in the first copy after the ring reset, the count at the snapshot was %0d; the bad flit was counted %0.1f ns into the reset",
                     value, crc_errors, step_time - first_reset_edge));
    end
    $display("snapshot read: CRC_ERRORS %0d in the first copy after the ring reset, the bad flit counted %0.1f ns into it",
             value, step_time - first_reset_edge);

    // the step reaches the ring with the next copy
    repeat (12) @(posedge ring_clk);
    expect_register(REG_CRC_ERRORS, crc_errors + 1, "CRC_ERRORS in the second copy after the ring reset");
    expect_register(REG_REPLAY_REQUESTS, requests + 1, "REPLAY_REQUESTS in the second copy after the ring reset");
    wait_link_quiet();
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] passed;
    int accepted;
    set_phy(4, 2, 1'b1);
    power_on();
    read_depth();

    // reset values
    for (int k = 0; k < 4; k++) begin
      expect_register(8'(k), 16'h00E4, $sformatf("LANE_MAP%0d", k));
    end
    expect_register(REG_SLOT_GRANT, 16'h0080, "SLOT_GRANT");
    expect_register(REG_REPLAY_TIMEOUT, 16'h0010, "REPLAY_TIMEOUT");
    expect_register(REG_ID, 16'h5258, "ID");
    for (int address = 16'h10; address <= 16'h17; address++) begin
      expect_register(8'(address), 0, $sformatf("counter %h", address));
    end

    // stored bits, read-only registers, other nodes and unlisted addresses
    ring_write(REG_LANE_MAP0, 16'hFF1B);
    expect_register(REG_LANE_MAP0, 16'h001B, "LANE_MAP0 upper bits");
    ring_write(REG_SLOT_GRANT, 16'd200);
    expect_register(REG_SLOT_GRANT, 200, "SLOT_GRANT above its maximum");
    ring_write(REG_ID, 16'h1234);
    expect_register(REG_ID, 16'h5258, "ID after a write");
    ring_frame(1'b0, 7'd5, REG_ID, 16'hBEEF, passed);
    if (passed !== 16'hBEEF) begin
      fail($sformatf("a read for node 5 changed its data word to %h", passed));
    end
    ring_frame(1'b0, 7'd0, 8'h20, 16'hCAFE, passed);
    if (passed !== 16'hCAFE) begin
      fail($sformatf("a read of address 20 changed its data word to %h", passed));
    end
    ring_frame(1'b1, 7'd3, REG_SLOT_GRANT, 16'd7, passed);
    expect_register(REG_SLOT_GRANT, 200, "SLOT_GRANT after a write to node 3");

    // a command word with no data word serves nothing
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 7'd0, REG_SLOT_GRANT};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd9;
    repeat (4) @(posedge ring_clk);
    expect_register(REG_SLOT_GRANT, 200, "SLOT_GRANT after a lone command word");

    // permuted lane maps, taken at the first training
    lane_map[0] = 8'h1B;
    lane_map[1] = 8'h4E;
    lane_map[2] = 8'hB1;
    lane_map[3] = 8'h93;
    for (int k = 1; k < 4; k++) begin
      ring_write(8'(k), 16'(lane_map[k]));
    end
    slot_grant_use = 128;
    far_end_reset();
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(600);

    // counter snapshots after two bad flits
    inject_bit = 5;
    inject_pending = 1'b1;
    wait_cycles(300);
    wait_link_quiet();
    inject_bit = 777;
    inject_pending = 1'b1;
    wait_cycles(300);
    wait_link_quiet();
    snapshot_read_phase();
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Positional ring addressing

  ring_node_model ring_reference = new();
  int stream_lost [$];
  int stream_misframed [$];

  function automatic void add_frame(ref logic [17:0] words [$], input bit write, input logic [6:0] node,
                                    input logic [7:0] address, input logic [15:0] data);
    words.push_back({2'b11, write, node, address});
    words.push_back({2'b01, data});
  endfunction

  // Words as the controller sends them: {command, valid, word}. They go out
  // back to back from the next falling edge and every word that leaves is
  // checked against the block's reference. With reset_at set, ring_rst_n
  // falls 3.1 ns after the edge that takes word reset_at - 1 and rises three
  // edges later, so the block is in reset at the five edges from the one that
  // would take word reset_at.
  task automatic ring_stream(input logic [17:0] words [$], input int reset_at, input string name);
    int first;
    int count;
    int matched;
    bit in_reset;
    logic [16:0] word;
    logic [16:0] expected;
    logic [16:0] actual;
    bit framed [$];
    count = words.size();
    stream_lost.delete();
    stream_misframed.delete();
    if (count > 56) begin
      fail($sformatf("%s: %0d ring words, the bench keeps 64 cycles", name, count));
      return;
    end
    @(negedge ring_clk);
    first = ring_cycle;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          if (i > 0) begin
            @(negedge ring_clk);
          end
          ring_in_valid = words[i][16];
          ring_in_data = words[i][15:0];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
      if (reset_at > 0) begin
        wait (ring_cycle == first + reset_at);
        #3.1;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #2.2;
        ring_rst_n = 1'b1;
      end
    join
    wait (ring_cycle >= first + count + 3);

    matched = 0;
    for (int e = 0; e < count + 2; e++) begin
      in_reset = reset_at > 0 && e >= reset_at && e < reset_at + 5;
      word = (e < count) ? words[e][16:0] : 17'h0;
      expected = ring_reference.step(in_reset, word);
      framed.push_back(ring_reference.framed_command);
      actual = ring_out_words[(first + e + 1) % 64];
      if (actual[16] !== expected[16] || (expected[16] && actual[15:0] !== expected[15:0])) begin
        fail($sformatf("%s: after word %0d, ring_out is %h, expected %h", name, e - 1, actual, expected));
      end else begin
        matched++;
      end
    end

    // words that never left, and words framed otherwise than sent
    for (int i = 0; i < count; i++) begin
      if (words[i][16] && ring_out_words[(first + i + 2) % 64][16] !== 1'b1) begin
        stream_lost.push_back(i);
      end else if (words[i][16] && framed[i] != words[i][17]) begin
        stream_misframed.push_back(i);
      end
    end
    $display("%s: %0d ring words, %0d of %0d output cycles as expected, %0d lost, %0d misframed", name, count,
             matched, count + 2, stream_lost.size(), stream_misframed.size());
  endtask

  // Ring reset with the ring idle. It returns at the edge before the first
  // ring cycle whose word the block takes.
  task automatic ring_reset_idle();
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #2.2;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_reference.reset();
  endtask

  task automatic expect_returned(input logic [6:0] node, input string what);
    if (ring_last_returned[14:8] !== node - 7'd1) begin
      fail($sformatf("%s for node %0d returned with node %0d, expected %0d", what, node, ring_last_returned[14:8],
                     7'(node - 7'd1)));
    end
  endtask

  task automatic expect_passed(input logic [15:0] passed, input logic [15:0] expected, input logic [6:0] node,
                               input string what);
    if (passed !== expected) begin
      fail($sformatf("%s for node %0d left with data word %h, expected %h", what, node, passed, expected));
    end
  endtask

  // The registers that the reference holds, read at node 0
  task automatic expect_reference_registers(input string when);
    logic [7:0] addresses [8];
    addresses = '{REG_LANE_MAP0, 8'h01, 8'h02, 8'h03, REG_SLOT_GRANT, REG_DESC_GRANT, REG_REPLAY_TIMEOUT, REG_ID};
    foreach (addresses[i]) begin
      expect_register(addresses[i], int'(ring_reference.value(addresses[i])),
                      $sformatf("register %h %s", addresses[i], when));
    end
  endtask

  // A command word with no data word, the data bus busy while invalid
  task automatic lone_command(input logic [15:0] command);
    int start;
    @(negedge ring_clk);
    start = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd9;
    @(negedge ring_clk);
    ring_in_data = 16'h0;
    wait (ring_cycle >= start + 4);
    if (ring_out_words[(start + 2) % 64] !== {1'b1, command_after(command, 1)}) begin
      fail($sformatf("lone command word %h left as %h, expected %h", command, ring_out_words[(start + 2) % 64],
                     {1'b1, command_after(command, 1)}));
    end
    if (ring_out_words[(start + 3) % 64][16] !== 1'b0) begin
      fail($sformatf("a valid word followed lone command word %h", command));
    end
  endtask

  // One frame at a time for nodes 0, 1, 2, 11, 126 and 127. This block is
  // the first on its ring, so only node 0 is served.
  task automatic node_frames_phase();
    logic [6:0] nodes [6];
    logic [15:0] passed;
    logic [15:0] timeout;
    logic [15:0] data;
    bit served;
    nodes = '{7'd0, 7'd1, 7'd2, 7'd11, 7'd126, 7'd127};
    timeout = 16'h0010;
    foreach (nodes[i]) begin
      served = nodes[i] == 7'd0;
      data = 16'h0040 + 16'(i);

      // listed registers
      ring_frame(1'b1, nodes[i], REG_REPLAY_TIMEOUT, data, passed);
      expect_returned(nodes[i], "a write of REPLAY_TIMEOUT");
      expect_passed(passed, data, nodes[i], "a write of REPLAY_TIMEOUT");
      if (served) begin
        timeout = data;
      end
      ring_frame(1'b0, nodes[i], REG_REPLAY_TIMEOUT, 16'hA5A5, passed);
      expect_returned(nodes[i], "a read of REPLAY_TIMEOUT");
      expect_passed(passed, served ? timeout : 16'hA5A5, nodes[i], "a read of REPLAY_TIMEOUT");
      ring_frame(1'b0, nodes[i], REG_ID, 16'h0F0F, passed);
      expect_returned(nodes[i], "a read of ID");
      expect_passed(passed, served ? 16'h5258 : 16'h0F0F, nodes[i], "a read of ID");
      expect_register(REG_REPLAY_TIMEOUT, int'(timeout), $sformatf("REPLAY_TIMEOUT after frames for node %0d", nodes[i]));

      // unlisted address
      ring_frame(1'b0, nodes[i], 8'h20, 16'hCAFE, passed);
      expect_returned(nodes[i], "a read of address 20");
      expect_passed(passed, 16'hCAFE, nodes[i], "a read of address 20");
      ring_frame(1'b1, nodes[i], 8'h07, 16'h0033, passed);
      expect_returned(nodes[i], "a write of address 07");
      expect_passed(passed, 16'h0033, nodes[i], "a write of address 07");

      // command word alone
      lone_command({1'b1, nodes[i], REG_REPLAY_TIMEOUT});
      lone_command({1'b0, nodes[i], REG_ID});
      expect_register(REG_REPLAY_TIMEOUT, int'(timeout),
                      $sformatf("REPLAY_TIMEOUT after a lone command word for node %0d", nodes[i]));
    end
    $display("ring address: frames for nodes 0, 1, 2, 11, 126 and 127 returned one node less, node 0 alone served");
  endtask

  // Frames in the first ring cycle that the block takes after a ring reset
  task automatic reset_edge_phase();
    logic [17:0] words [$];
    logic [15:0] passed;

    ring_reset_idle();
    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0022);
    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'hA5A5);
    add_frame(words, 1'b0, 7'd1, REG_ID, 16'h1111);
    add_frame(words, 1'b1, 7'd1, REG_SLOT_GRANT, 16'h0011);
    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'hA5A5);
    add_frame(words, 1'b1, 7'd127, REG_SLOT_GRANT, 16'h0012);
    ring_stream(words, 0, "frames from the first cycle after a ring reset");
    expect_reference_registers("after frames from the first cycle after a ring reset");
    expect_register(REG_REPLAY_TIMEOUT, 16'h0022, "REPLAY_TIMEOUT written in the first cycle after a ring reset");

    ring_reset_idle();
    ring_frame(1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'hA5A5, passed);
    expect_returned(7'd0, "a read in the first cycle after a ring reset");
    expect_passed(passed, 16'h0010, 7'd0, "a read in the first cycle after a ring reset");

    ring_reset_idle();
    ring_frame(1'b1, 7'd127, REG_REPLAY_TIMEOUT, 16'h0033, passed);
    expect_returned(7'd127, "a write in the first cycle after a ring reset");
    expect_passed(passed, 16'h0033, 7'd127, "a write in the first cycle after a ring reset");
    expect_reference_registers("after a write for node 127 in the first cycle after a ring reset");
  endtask

  // Back-to-back frames while the core goes into reset with traffic on. The
  // core takes SLOT_GRANT 100 at the training that follows. LANE_MAP0 0x1B
  // for node 1 would break that training if node 0 took it.
  task automatic core_reset_frames_phase();
    logic [17:0] words [$];
    int start;
    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'd90);
    add_frame(words, 1'b1, 7'd1, REG_LANE_MAP0, 16'h001B);
    add_frame(words, 1'b1, 7'd2, REG_SLOT_GRANT, 16'd20);
    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
    add_frame(words, 1'b1, 7'd11, REG_REPLAY_TIMEOUT, 16'h0001);
    add_frame(words, 1'b0, 7'd126, REG_SLOT_GRANT, 16'h1234);
    add_frame(words, 1'b1, 7'd127, REG_LANE_MAP0, 16'h004E);
    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'd100);
    add_frame(words, 1'b0, 7'd0, REG_LANE_MAP0, 16'h0000);
    add_frame(words, 1'b0, 7'd1, REG_LANE_MAP0, 16'h5555);
    add_frame(words, 1'b0, 7'd0, 8'h30, 16'h7777);
    add_frame(words, 1'b1, 7'd0, 8'h08, 16'h0099);
    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
    add_frame(words, 1'b0, 7'd127, REG_ID, 16'h2222);
    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
    add_frame(words, 1'b0, 7'd2, REG_ID, 16'h3333);
    // SLOT_GRANT 90 at node 0 starts a training on the aligned link, which
    // the core reset cuts short and the exact model does not follow
    model_exact = 1'b0;
    start = ring_cycle;
    fork
      ring_stream(words, 0, "frames during a core reset");
      begin
        wait_cycles(120);
        assert_core_reset(20);
        model_exact = 1'b1;
        $display("frames during a core reset: core_rst_n low from ring cycle %0d of %0d", ring_cycle - start,
                 words.size());
      end
    join
    if (core_rst_n !== 1'b0) begin
      fail("the core reset ended before the frames");
    end
    expect_reference_registers("after frames during a core reset");
  endtask

  // A ring reset alone in mid-traffic. The reset ends with the data word of
  // a frame, which the block frames as a command word, and every frame sent
  // back to back after it is misframed until the controller's idle cycle.
  // The first misframed word reads ID at node 0, so the block serves it.
  task automatic ring_reset_frames_phase();
    logic [17:0] words [$];
    int lost_first;
    int lost_last;
    int idle_word;
    int after_idle;
    add_frame(words, 1'b1, 7'd0, 8'h03, 16'h0093);
    add_frame(words, 1'b0, 7'd0, 8'h03, 16'h0000);
    add_frame(words, 1'b0, 7'd2, REG_ID, 16'h4444);
    add_frame(words, 1'b1, 7'd126, REG_SLOT_GRANT, 16'h0020);
    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0005);
    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
    add_frame(words, 1'b0, 7'd1, REG_ID, {1'b0, 7'd0, REG_ID});
    add_frame(words, 1'b1, 7'd0, REG_SLOT_GRANT, 16'h0064);
    add_frame(words, 1'b0, 7'd3, REG_ID, 16'h85A5);
    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0A00);
    idle_word = words.size();
    words.push_back(18'h0);
    after_idle = words.size();
    add_frame(words, 1'b0, 7'd0, 8'h03, 16'h0000);
    add_frame(words, 1'b0, 7'd0, REG_SLOT_GRANT, 16'h0000);
    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
    add_frame(words, 1'b1, 7'd0, REG_REPLAY_TIMEOUT, 16'h0021);
    add_frame(words, 1'b1, 7'd1, REG_REPLAY_TIMEOUT, 16'h0031);
    add_frame(words, 1'b1, 7'd127, REG_REPLAY_TIMEOUT, 16'h0041);
    add_frame(words, 1'b0, 7'd0, REG_REPLAY_TIMEOUT, 16'h0000);
    add_frame(words, 1'b0, 7'd11, REG_REPLAY_TIMEOUT, 16'h5A5A);
    add_frame(words, 1'b0, 7'd0, REG_ID, 16'h0000);
    add_frame(words, 1'b0, 7'd0, 8'h20, 16'h6666);
    add_frame(words, 1'b1, 7'd0, 8'h02, 16'h00B1);
    add_frame(words, 1'b0, 7'd0, 8'h02, 16'h0000);
    add_frame(words, 1'b0, 7'd126, 8'h02, 16'h7878);
    ring_stream(words, 8, "ring reset in mid-traffic");

    // what the interface says is lost: the word in the block and those that
    // arrive until the reset ends
    lost_first = stream_lost.size() > 0 ? stream_lost[0] : -1;
    lost_last = stream_lost.size() > 0 ? stream_lost[$] : -1;
    if (stream_lost.size() != 6 || lost_first != 7 || lost_last != 12) begin
      fail($sformatf("ring reset in mid-traffic lost %0d words, %0d to %0d, expected the 6 words 7 to 12",
                     stream_lost.size(), lost_first, lost_last));
    end
    if (stream_misframed.size() == 0 || stream_misframed[0] != 13 || stream_misframed[$] >= idle_word) begin
      fail($sformatf("ring reset in mid-traffic misframed %0d words, from %0d to %0d; expected from word 13 up to the idle cycle at %0d",
                     stream_misframed.size(), stream_misframed.size() > 0 ? stream_misframed[0] : -1,
                     stream_misframed.size() > 0 ? stream_misframed[$] : -1, idle_word));
    end else begin
      $display("ring reset in mid-traffic: words %0d to %0d lost, words %0d to %0d misframed, the idle cycle at word %0d, every frame from word %0d served",
               lost_first, lost_last, stream_misframed[0], stream_misframed[$], idle_word, after_idle);
    end
    expect_reference_registers("after a ring reset in mid-traffic");
    expect_register(REG_REPLAY_TIMEOUT, 16'h0021, "REPLAY_TIMEOUT written after the idle cycle");
    expect_register(8'h02, 16'h00B1, "LANE_MAP2 written after the idle cycle");
  endtask

  task automatic run_ring_address();
    logic [15:0] grant;
    set_phy(4, 2, 1'b1);
    power_on();
    ring_reference.reset();
    read_depth();
    node_frames_phase();
    reset_edge_phase();

    // traffic, then a core reset in mid-traffic with frames on the ring
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(300);
    core_reset_frames_phase();
    slot_grant_use = 100;
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(300);

    // The frames write LANE_MAP3 0x93 before the ring reset and LANE_MAP2
    // 0xB1 after it, at node 0 on an aligned link, and the trainings that the
    // writes start take them, so flits are bad until a later training takes
    // the map in use again. The exact model does not follow that.
    model_exact = 1'b0;
    am_spacing = training_spacing;
    slot_grant_use = 128;
    desc_grant_use = desc_depth;
    ring_reset_frames_phase();

    // the training that this write starts takes every register as the ring
    // holds it
    ring_read(REG_SLOT_GRANT, grant);
    slot_grant_use = (grant > 16'd128) ? 128 : int'(grant);
    ring_read(REG_DESC_GRANT, grant);
    desc_grant_use = (int'(grant) > desc_depth) ? desc_depth : int'(grant);
    ring_write(8'h02, 16'h00E4);
    wait_cycles(2000);
    drain(4000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    model_exact = 1'b1;
  endtask

  task automatic load_vectors();
    logic [1191:0] crc_vectors [0:63];
    logic [1023:0] f;
    logic [31:0] remainder;
    int count;
    for (int i = 0; i < 64; i++) begin
      crc_vectors[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      vector_stream[i] = '0;
      vector_beats[i] = '0;
      vector_events[i] = '0;
    end
    $readmemh({cases_dir, "/crc_vectors.hex"}, crc_vectors);
    $readmemh({cases_dir, "/vectors_stream.hex"}, vector_stream);
    $readmemh({cases_dir, "/vectors_beats.hex"}, vector_beats);
    $readmemh({cases_dir, "/vectors_events.hex"}, vector_events);

    // the bench's CRC against the reference model's
    count = 0;
    for (int i = 0; i < 64 && crc_vectors[i][1191:1188] == 4'h1; i++) begin
      f = crc_vectors[i][1023:0];
      remainder = flit_remainder(f);
      count++;
      if (remainder !== crc_vectors[i][1183:1152]) begin
        fail($sformatf("CRC vector %0d: remainder %h, the reference model gives %h", i, remainder, crc_vectors[i][1183:1152]));
      end
      if ((remainder == CRC_RESIDUE) !== crc_vectors[i][1184]) begin
        fail($sformatf("CRC vector %0d judged %b, the reference model says %b", i, remainder == CRC_RESIDUE, crc_vectors[i][1184]));
      end
      if (crc_vectors[i][1184] && with_crc(f) !== f) begin
        fail($sformatf("CRC vector %0d: the bench's CRC field differs", i));
      end
      for (int k = 0; k < 4; k++) begin
        if (crc_divide(f >> (256 * k), 256, 32'h0) !== crc_vectors[i][1024 + 32 * k +: 32]) begin
          fail($sformatf("CRC vector %0d: partial of slice %0d differs", i, k));
        end
      end
    end
    if (count < 20) begin
      fail($sformatf("only %0d CRC vectors read", count));
    end
    if (vector_stream[0][1027:1024] != 4'h1 || vector_beats[0][911:908] != 4'h1 || vector_events[0][63:56] == 8'h0) begin
      fail("vector files missing or empty");
    end
    for (int i = 0; i < 1024 && vector_beats[i][911:908] == 4'h1; i++) begin
      vector_beat_queue[int'(vector_beats[i][906:904])].push_back(i);
    end
  endtask

  task automatic run_vectors();
    int index;
    logic [63:0] event_word;
    load_vectors();
    set_phy(3, 2, 1'b1);
    vectors_mode = 1'b1;

    // The reference model takes the stream's first totals as they are. Our
    // null flits ahead of it carry no ack and the same credit totals, so the
    // receiver holds what the model starts from.
    for (int i = 0; i < 1024 && vector_stream[i][1027:1024] == 4'h1; i++) begin
      if (flit_remainder(vector_stream[i][1023:0]) == CRC_RESIDUE) begin
        fixed_scred = vector_stream[i][896 + SCRED_LO +: 9];
        fixed_dcred = vector_stream[i][896 + DCRED_LO +: 40];
        break;
      end
    end
    totals_fixed = 1'b1;
    acks_off = 1'b1;
    bring_up();
    am_spacing = 2048;
    am_countdown = 2047;
    vector_index = 0;
    vector_play = 1'b1;
    while (!vector_done) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    drain(2000);
    stop_far_end();
    for (int i = 0; i < 1024 && vector_events[i][63:56] != 8'h0; i++) begin
      if (vector_events[i][63:56] == 8'd4 && vector_events[i][23:16] == REG_FLITS_ACCEPTED) begin
        new_flits = int'(vector_events[i][15:0]);
      end
    end
    for (int i = 0; i < 1024 && vector_beats[i][911:908] == 4'h1; i++) begin
      if (vector_beats[i][901]) begin
        packets_new[int'(vector_beats[i][906:904])]++;
      end
    end
    end_checks(1'b0);

    // the bench's model against the reference model's events
    index = 0;
    for (int i = 0; i < 1024 && vector_events[i][63:56] != 8'h0; i++) begin
      event_word = vector_events[i];
      if (event_word[63:56] == 8'd4) begin
        expect_register(event_word[23:16], int'(event_word[15:0]), $sformatf("counter %h", event_word[23:16]));
      end else begin
        if (index >= vector_model_events.size()) begin
          fail($sformatf("reference event %0d (%h) not produced by the bench's model", i, event_word));
          break;
        end
        if (vector_model_events[index] !== event_word) begin
          fail($sformatf("reference event %0d is %h, the bench's model gives %h", i, event_word, vector_model_events[index]));
        end
        index++;
      end
    end
    if (index != vector_model_events.size()) begin
      fail($sformatf("the bench's model gives %0d events, the reference model %0d", vector_model_events.size(), index));
    end
    expect_overflows(0, 0, 0, 0);
  endtask


  // Directed cases

  // A core reset and a new training with the defaults of every knob. On an
  // aligned link the writes start a training that can take them before the
  // core reset, so the grants in use are set first.
  task automatic fresh_link(input int max_skew);
    far_end_on = 1'b1;
    traffic_on = 1'b0;
    slot_grant_use = 128;
    desc_grant_use = desc_depth;
    ring_write(REG_SLOT_GRANT, 16'd128);
    ring_write(REG_DESC_GRANT, 16'(desc_depth));
    ring_write(REG_REPLAY_TIMEOUT, 16'd16);
    assert_core_reset(20);
    model_timeout = 16;
    model_exact = 1'b1;
    merge_requests = 1'b0;
    credit_check_off = 1'b0;
    reserve_on = !no_reserve;
    ignore_slot_credit = 1'b0;
    slot_limit = -1;
    profile_min = 7;
    profile_max = 63;
    profile_step = 7;
    profile_channels = 8'hFF;
    pause_permille = 0;
    gap_permille = 0;
    data_pause = 0;
    replay_loop = REPLAY_LOOP;
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 63;
    end
    set_phy(max_skew, 2, 1'b1);
    far_end_reset();
  endtask

  // Channels 0 and 1 are blocked until a packet of channel 2 has reached the
  // switch. At a grant of 100 their 63-sector packets would take every slot
  // without the far end's reservation, because 12 of them need 108.
  task automatic blocked_channels_phase();
    int waited;
    int held;
    fresh_link(4);
    ring_write(REG_SLOT_GRANT, 16'd100);
    assert_core_reset(20);
    slot_grant_use = 100;
    switch_full[0] = 0;
    switch_full[1] = 0;
    far_end_reset();
    release_core();
    link_up();
    profile_channels = 8'h03;
    profile_min = 63;
    profile_max = 63;
    traffic_on = 1'b1;
    held = -1;
    for (waited = 0; waited < 3000 && new_flits != held; waited += 200) begin
      held = new_flits;
      wait_cycles(200);
    end
    planned_packets.push_back('{2, 63});
    waited = 0;
    while (packets_out[2] == 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("channel 2's packet not at the switch 3000 cycles after it was queued, %0d data flits held on channels 0 and 1",
                       new_flits));
        traffic_on = 1'b0;
        return;
      end
    end
    $display("blocked channels: %0d data flits held on channels 0 and 1, channel 2's packet out %0d cycles after it was queued",
             held, waited);
    switch_return[0] += 63;
    switch_return[1] += 63;
    drain(4000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Flit 20 carries ack 100 and is corrupted, a null flit with ack 130
  // follows, and flit 20 is resent as first sent. No flit carries an ack
  // before flit 20, so 100 is the first one taken.
  task automatic stale_totals_phase();
    int waited;
    fresh_link(3);
    acks_off = 1'b1;
    release_core();
    link_up();
    profile_min = 7;
    profile_max = 7;
    data_limit = 20;
    traffic_on = 1'b1;
    for (waited = 0; waited < 2000 && model_accepted < 20; waited++) begin
      wait_cycles(1);
    end
    wait_link_quiet();
    forced_acks.push_back(10'd100);
    forced_acks.push_back(10'd130);
    inject_bit = 512;
    inject_pending = 1'b1;
    data_limit = 21;
    for (waited = 0; waited < 2000 && model_accepted < 21; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    if (store_info[20].ack !== 10'd100 || !store_info[20].ackv) begin
      fail($sformatf("flit 20 was sent with ack %0d, the case needs 100", store_info[20].ack));
    end
    if (model_accepted < 21 || resent_flits == 0) begin
      fail("flit 20 was not resent and accepted");
    end
    if (tx_ack_seq !== 10'd130) begin
      fail($sformatf("tx_ack_seq %0d after flit 20 was resent with ack 100, expected 130", tx_ack_seq));
    end
    $display("stale totals: flit 20 resent with ack 100, tx_ack_seq %0d, tx_slot_credit %0d", tx_ack_seq, tx_slot_credit);
    acks_off = 1'b0;
    data_limit = -1;
    profile_max = 63;
    wait_cycles(300);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    if (step_back_errors > 0) begin
      fail($sformatf("%0d held totals stepped back", step_back_errors));
    end
  endtask

  // Expected 100, a bad null flit, flits 100 to 139 accepted, then the far
  // end answers the request 60 cycles later with 100 to 139 again
  task automatic duplicates_phase();
    int waited;
    int rises_before;
    int resent_before;
    fresh_link(3);
    release_core();
    link_up();
    profile_min = 7;
    profile_max = 7;
    data_limit = 100;
    traffic_on = 1'b1;
    for (waited = 0; waited < 3000 && model_accepted < 100; waited++) begin
      wait_cycles(1);
    end
    drain(3000);
    rises_before = replay_rises;
    resent_before = resent_flits;
    replay_loop = 60;
    for (int v = 0; v < 8; v++) begin
      planned_packets.push_back('{v, 35});
    end
    data_limit = 140;
    inject_bit = 900;
    corrupt_null_pending = 1'b1;
    traffic_on = 1'b1;
    for (waited = 0; waited < 3000 && (resent_flits - resent_before < 40 || replaying); waited++) begin
      wait_cycles(1);
    end
    data_limit = -1;
    profile_max = 63;
    wait_cycles(300);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    $display("duplicates: %0d flits resent, %0d replay requests raised after the bad null flit, %0d sequence errors",
             resent_flits - resent_before, replay_rises - rises_before, model_seq_errors);
    if (resent_flits - resent_before != 40) begin
      fail($sformatf("%0d flits resent, the case needs 100 to 139 again", resent_flits - resent_before));
    end
    if (replay_rises - rises_before != 1) begin
      fail($sformatf("tx_replay_valid rose %0d times after the bad null flit, expected once", replay_rises - rises_before));
    end
    expect_register(REG_REPLAY_REQUESTS, 2, "REPLAY_REQUESTS (the training's and the bad null flit's)");
    expect_register(REG_SEQ_ERRORS, 0, "SEQ_ERRORS");
  endtask

  // SEQ_ERRORS counts the sequence gaps that raise a request. Flit 20 is
  // corrupted and flits 21 to 25 follow it back to back, so five good data
  // flits ahead of the expected number arrive in replay wait and none counts.
  // Then flit 40 is lost and 41 to 44 follow: 41 raises the request and
  // counts once, 42 to 44 arrive in replay wait. Release 1.0 read 5 and 9.
  task automatic seq_errors_phase();
    int waited;
    int waiting_before;
    fresh_link(3);
    release_core();
    link_up();
    profile_min = 7;
    profile_max = 7;
    data_limit = 20;
    traffic_on = 1'b1;
    for (waited = 0; waited < 2000 && model_accepted < 20; waited++) begin
      wait_cycles(1);
    end
    wait_link_quiet();

    // a bad flit and five in flight behind it
    waiting_before = model_ahead_waiting;
    inject_bit = 700;
    inject_pending = 1'b1;
    data_limit = 26;
    for (waited = 0; waited < 2000 && model_accepted < 26; waited++) begin
      wait_cycles(1);
    end
    wait_link_quiet();
    if (model_ahead_waiting - waiting_before != 5) begin
      fail($sformatf("%0d good data flits ahead arrived in replay wait after bad flit 20, the case needs 5",
                     model_ahead_waiting - waiting_before));
    end
    expect_counters(1, 0, 2, 26);

    // a lost flit, then four more
    data_limit = 40;
    for (waited = 0; waited < 2000 && model_accepted < 40; waited++) begin
      wait_cycles(1);
    end
    wait_link_quiet();
    waiting_before = model_ahead_waiting;
    drop_pending = 1'b1;
    data_limit = 45;
    for (waited = 0; waited < 2000 && model_accepted < 45; waited++) begin
      wait_cycles(1);
    end
    wait_link_quiet();
    if (model_ahead_waiting - waiting_before != 3) begin
      fail($sformatf("%0d good data flits ahead arrived in replay wait after lost flit 40, the case needs 3",
                     model_ahead_waiting - waiting_before));
    end
    expect_counters(1, 1, 3, 45);
    $display("sequence errors: %0d flits ahead arrived in replay wait, %0d gap outside it", model_ahead_waiting, model_seq_errors);

    data_limit = -1;
    profile_max = 63;
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  // A data flit sent while the link trains again after a partial marker is
  // lost, and only the request that ends the training brings it back: the
  // re-request timer is off and the far end is idle after it.
  task automatic training_gap_phase();
    int waited;
    logic [9:0] gap_seq;
    logic [15:0] realigns;
    fresh_link(8);
    release_core();
    link_up();
    start_traffic(256);
    wait_cycles(400);
    drain(3000);
    ring_write(REG_REPLAY_TIMEOUT, 16'd0);
    model_exact = 1'b0;
    gap_seq = next_seq;
    watched_request = gap_seq;
    watched_request_seen = 1'b0;
    am_corrupt = 1;
    while (am_corrupt != 0) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    if (ignore_training_request) begin
      ignore_requests = 1000;
    end
    planned_packets.push_back('{3, 7});
    data_limit = new_flits + 1;
    traffic_on = 1'b1;
    while (new_flits < data_limit) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    data_limit = -1;
    for (waited = 0; waited < 4000 && tx_accept_seq !== 10'(gap_seq + 1); waited++) begin
      wait_cycles(1);
    end
    if (tx_accept_seq !== 10'(gap_seq + 1)) begin
      fail($sformatf("flit %0d, sent while the link trained, not accepted 4000 cycles later (tx_accept_seq %0d)",
                     gap_seq, tx_accept_seq));
      return;
    end
    if (!watched_request_seen) begin
      fail($sformatf("flit %0d was accepted with no replay request from it, so it was not lost in the training", gap_seq));
    end
    $display("training gap: flit %0d recovered by the request that ended the training, %0d cycles after it was sent", gap_seq,
             waited);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    if (realigns != 16'd1) begin
      fail($sformatf("REALIGNS %0d after one partial marker", realigns));
    end
    model_exact = 1'b1;
  endtask

  // Markers 128 words apart and 60 words of skew between the sublinks. The
  // search starts at the end of the configuration pull (tx_ready), which is
  // timed once and then placed between the earliest and the latest sublink's
  // copy of one marker.
  task automatic marker_phase();
    longint released;
    longint pull;
    int earliest;
    int latest;
    fresh_link(60);
    release_core_only();
    released = cycle_count;
    wait_tx_ready(400);
    pull = cycle_count - released;
    assert_core_reset(20);
    far_end_reset();
    release_core_only();
    released = cycle_count;
    am_spacing = training_spacing;
    am_countdown = int'(pull) - 30;
    watch_marker = 1'b1;
    wait_tx_ready(400);
    pull = cycle_count - released;
    link_up();
    earliest = 0;
    latest = 0;
    for (int k = 0; k < 4; k++) begin
      if (skew[k] < skew[earliest]) begin
        earliest = k;
      end
      if (skew[k] > skew[latest]) begin
        latest = k;
      end
    end
    $display("marker spacing: search from cycle %0d, the marker on sublink %0d at %0d and on sublink %0d at %0d",
             released + pull, earliest, watched_seen[earliest], latest, watched_seen[latest]);
    if (!(watched_seen[earliest] >= 0 && watched_seen[earliest] < released + pull
          && watched_seen[latest] > released + pull)) begin
      fail("the training did not start between the early and the late sublinks' copies of one marker");
    end
    start_traffic(300);
    wait_cycles(1500);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    expect_overflows(0, 0, 0, 0);
  endtask

  // The workload at 60 words of skew: with the default return the loop
  // stays at 64 cycles, and a return of 64 cycles shows the slower loop.
  int loop_return = -1;

  task automatic credit_loop_phase(input int delay, input bit judged);
    int start_flits;
    int window_flits;
    int window;
    real gbps;
    fresh_link(60);
    return_delay = delay;
    release_core();
    link_up();
    window = WORKLOAD_WINDOW / 2;
    start_flits = new_flits;
    start_traffic(WINDOW_AM_SPACING);
    wait_cycles(window);
    window_flits = new_flits - start_flits;
    gbps = 1024.0 * window_flits / (window * core_period_ns);
    $display("credit loop: return %0d cycles, latest flight %0d cycles: %0d data flits in %0d cycles, %0.1f Gb/s",
             (delay < 0) ? CREDIT_LOOP - 1 - far_end_lag : delay, far_end_lag, window_flits, window, gbps);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    return_delay = -1;
    if (judged) begin
      $display("FIGURE rx_gbps_skew60 %0.1f", gbps);
      if (gbps < RX_GBPS_GOAL) begin
        fail($sformatf("%0.1f Gb/s at 60 words of skew, below the goal of %0.0f", gbps, RX_GBPS_GOAL));
      end
    end else begin
      $display("note: at a return of %0d cycles the rate is %0.3f of full rate (128/157 = %0.3f)", delay,
               window_flits * 4096.0 / (window * 4095.0), 128.0 / 157.0);
    end
  endtask

  // Switch credit around the rise of sw_ready

  // Channel v takes one sw_credit pulse in the cycle that ends at edge v + 1
  // after core_rst_n is released, and no switch credit besides, so its packet
  // may leave only if that cycle was one of sw_ready. With shift set, the
  // demux partition's reset is released one edge before or after the top's.
  task automatic ready_credit_phase(input int shift);
    int first_ready;
    int moves;
    int waited;
    int top_up;
    string variant;
    if (shift < 0) begin
      variant = "one edge early";
    end else if (shift > 0) begin
      variant = "one edge late";
    end else begin
      variant = "with the top's";
    end
    assert_core_reset(20);
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 0;
    end
    far_end_reset();
    demux_reset_shift = shift;
    moves = demux_reset_moves;

    // edge 1 is the first rising edge after the release
    first_ready = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      credit_pulse = 8'(1 << (edge_number - 1));
      if (first_ready == 0 && sw_ready === 1'b1) begin
        first_ready = edge_number;
      end
      @(negedge core_clk);
    end
    credit_pulse = '0;
    demux_reset_shift = 0;
    if (shift != 0 && demux_reset_moves != moves + 1) begin
      fail($sformatf("the demux reset was not released %s: the run needs the simulator's bench files, which move it", variant));
    end
    if (first_ready == 0) begin
      fail("sw_ready not high in the 8 cycles after core_rst_n was released");
    end
    $display("ready credit, demux reset %s: sw_ready first high in the cycle that ends at edge %0d", variant, first_ready);
    wait_tx_ready(400);
    link_up();

    // one packet on every channel
    profile_channels = 8'h00;
    for (int v = 0; v < 8; v++) begin
      planned_packets.push_back('{v, 7});
    end
    traffic_on = 1'b1;
    waited = 0;
    while ((planned_packets.size() > 0 || packet_open || model_accepted < new_flits) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    traffic_on = 1'b0;
    wait_cycles(200);
    for (int v = 0; v < 8; v++) begin
      if (first_ready > 0 && v + 1 >= first_ready && packets_out[v] != 1) begin
        fail($sformatf("channel %0d: the credit in the cycle that ends at edge %0d, with sw_ready high, was not counted (%0d packets out)",
                       v, v + 1, packets_out[v]));
      end else if ((first_ready == 0 || v + 1 < first_ready) && packets_out[v] != 0) begin
        fail($sformatf("channel %0d: a packet left on the credit given in the cycle that ends at edge %0d, with sw_ready low",
                       v, v + 1));
      end
    end

    // the switch returns its full count
    profile_channels = 8'hFF;
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 63;
      top_up = 63 - switch_held[v] - switch_return[v] - switch_due[v].size();
      switch_return[v] += (top_up > 0) ? top_up : 0;
    end
    drain(3000);
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Marker pattern in the data of an aligned link

  function automatic string lane_list(input logic [3:0] lanes);
    string text;
    text = "";
    for (int j = 0; j < 4; j++) begin
      if (lanes[j]) begin
        text = (text == "") ? $sformatf("%0d", j) : $sformatf("%s, %0d", text, j);
      end
    end
    return text;
  endfunction

  // One flit with the pattern on the given lanes of one sublink. Each flit
  // must be accepted within the check latency's limit, which the exact model
  // checks at the next edge. Once one is late the model can no longer follow
  // the link, so it is let go and the counters are read.
  task automatic plant_step(input int sublink, input logic [3:0] lanes, output bit accepted);
    int waited;
    logic [15:0] realigns;
    logic [15:0] flits;
    accepted = 1'b0;
    plant_sublink = sublink;
    plant_lanes = lanes;
    plant_pending = 1'b1;
    waited = 0;
    while (plant_pending || 10'(tx_accept_seq - planted_seq) == 10'd0 || 10'(tx_accept_seq - planted_seq) >= 10'd512) begin
      if (accept_times.size() > 0 && cycle_count >= accept_times[0] + REPLAY_LATENCY_LIMIT + 1) begin
        fail($sformatf("flit %0d not accepted %0d cycles after it was on the pins; the marker pattern is on lanes %s of sublink %0d in flit %0d",
                       tx_accept_seq, cycle_count - accept_times[0], lane_list(lanes), sublink, planted_seq));
        break;
      end
      if (waited > 3000) begin
        fail($sformatf("the flit with the marker pattern on lanes %s of sublink %0d not accepted 3000 cycles after it was queued",
                       lane_list(lanes), sublink));
        break;
      end
      wait_cycles(1);
      waited++;
    end
    if (!plant_pending && 10'(tx_accept_seq - planted_seq) != 10'd0 && 10'(tx_accept_seq - planted_seq) < 10'd512) begin
      accepted = 1'b1;
      return;
    end
    plant_pending = 1'b0;
    model_exact = 1'b0;
    traffic_on = 1'b0;
    wait_cycles(8000);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    ring_read(REG_FLITS_ACCEPTED, flits);
    fail($sformatf("8000 cycles later: REALIGNS %0d, FLITS_ACCEPTED %0d of %0d data flits sent, tx_accept_seq %0d",
                   realigns, flits, new_flits, tx_accept_seq));
  endtask

  // Every set of one to three lanes in sublinks 0 to 2, and lanes 0 and 1 of
  // sublink 3 (its lanes 2 and 3 carry the control sector), with permuted
  // lane maps, lane skew and bit offsets
  task automatic run_marker_data();
    bit accepted;
    int planted;
    set_phy(6, 3, 1'b1);
    power_on();
    read_depth();
    lane_map[0] = 8'h1B;
    lane_map[1] = 8'h4E;
    lane_map[2] = 8'hB1;
    lane_map[3] = 8'h93;
    for (int k = 0; k < 4; k++) begin
      ring_write(8'(k), 16'(lane_map[k]));
    end
    release_core();
    link_up();
    start_traffic(1024);
    wait_cycles(300);
    planted = 0;
    for (int k = 0; k < 4; k++) begin
      for (int lanes = 1; lanes < 15; lanes++) begin
        if (k == 3 && lanes > 3) begin
          break;
        end
        plant_step(k, 4'(lanes), accepted);
        if (!accepted) begin
          return;
        end
        planted++;
      end
    end
    wait_cycles(200);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
    expect_overflows(0, 0, 0, 0);
    $display("marker pattern in data: %0d flits with the pattern on one to three lanes of a sublink, all accepted, %0d packets delivered",
             planted, delivered);
    if (planted != 45 || planted_flits != 45) begin
      fail($sformatf("%0d flits planted, the run needs 45", planted_flits));
    end
  endtask

  // Marker pattern in the data while the link trains

  // One training after a core reset with the pattern on one lane, or with
  // one lane slipping by a bit at the middle of a marker interval. The first
  // marker comes half an interval into the search, so that data precedes it.
  // The link must align within 16 marker intervals of that marker and then
  // carry data.
  task automatic pattern_case(input int lane, input int shift, input int near, input int count, input int lane_skew,
                              input bit offsets, input int spacing, input int slip_interval);
    string what;
    if (slip_interval >= 0) begin
      what = $sformatf("lane %0d slips a bit in marker interval %0d", lane, slip_interval);
    end else if (shift > 0 && pattern_walk != 0) begin
      what = $sformatf("pattern on lane %0d from bit %0d, %0d bits later each time", lane, shift, pattern_walk);
    end else if (shift > 0) begin
      what = $sformatf("pattern on lane %0d from bit %0d", lane, shift);
    end else if (count == 1 && near < 0) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d before the first marker", lane, -near);
    end else if (count == 1) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d after the first marker", lane, near);
    end else if (count > 0 && near < 0) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d before each of the first %0d markers", lane,
                       -near, count);
    end else if (count > 0) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d after each of the first %0d markers", lane,
                       near, count);
    end else if (near < 0) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d before each marker", lane, -near);
    end else begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d after each marker", lane, near);
    end
    if (offsets) begin
      what = $sformatf("%s, lane skew up to %0d and bit offsets, markers %0d apart", what, lane_skew, spacing);
    end else begin
      what = $sformatf("%s, lane skew up to %0d at offset 0, markers %0d apart", what, lane_skew, spacing);
    end
    assert_core_reset(20);
    set_phy(0, lane_skew, offsets);
    if (slip_interval >= 0 && bit_offset[lane] == 63) begin
      bit_offset[lane] = 62;
    end
    far_end_reset();
    pattern_lanes = (slip_interval >= 0) ? 16'h0 : 16'(1 << lane);
    pattern_shift = shift;
    pattern_near = near;
    pattern_left = count;
    pattern_phases.delete();
    pattern_training(what, spacing, lane, slip_interval);
  endtask

  // The pattern across two flits on the lanes set in lanes, with each lane
  // delayed by its entry in skews. Every bit offset is 0 and the sublinks
  // are not skewed against each other. Each marker interval takes the next
  // entry of phases.
  task automatic lock_case(input logic [15:0] lanes, input int skews [16], input int shift, input int period,
                           input int phases [$], input int spacing);
    string what;
    what = "pattern on lanes";
    for (int lane = 0; lane < 16; lane++) begin
      if (lanes[lane]) begin
        what = $sformatf("%s %0d", what, lane);
      end
    end
    what = $sformatf("%s from bit %0d", what, shift);
    if (period < spacing) begin
      what = $sformatf("%s every %0d flits", what, period);
    end
    what = $sformatf("%s from flit %0d", what, phases[0] + 1);
    for (int i = 1; i < phases.size(); i++) begin
      what = $sformatf("%s or %0d", what, phases[i] + 1);
    end
    what = {what, " after each marker, lane skews"};
    for (int k = 0; k < 4; k++) begin
      what = $sformatf("%s %0d%0d%0d%0d", what, skews[4 * k], skews[4 * k + 1], skews[4 * k + 2], skews[4 * k + 3]);
    end
    what = $sformatf("%s, markers %0d apart", what, spacing);
    assert_core_reset(20);
    set_phy(0, 0, 1'b0);
    for (int lane = 0; lane < 16; lane++) begin
      set_lane_skew(lane, skews[lane]);
    end
    far_end_reset();
    pattern_lanes = lanes;
    pattern_shift = shift;
    pattern_period = period;
    pattern_phases = phases;
    pattern_interval = 0;
    pattern_phase = phases[0];
    pattern_training(what, spacing, 0, -1);
    pattern_phases.delete();
    pattern_period = 2;
    pattern_phase = 0;
  endtask

  // The pattern at the block boundary of one lane, near flits from every
  // marker, with the lanes of its sublink at the given skews
  task automatic boundary_case(input int lane, input int near, input int skews [4], input bit offsets, input int spacing);
    string what;
    if (near < 0) begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d before each marker", lane, -near);
    end else begin
      what = $sformatf("pattern on lane %0d at the block boundary of the flit %0d after each marker", lane, near);
    end
    what = $sformatf("%s, lane skews %0d %0d %0d %0d", what, skews[0], skews[1], skews[2], skews[3]);
    if (offsets) begin
      what = {what, " and bit offsets"};
    end
    what = $sformatf("%s, markers %0d apart", what, spacing);
    assert_core_reset(20);
    set_phy(0, 0, offsets);
    for (int j = 0; j < 4; j++) begin
      set_lane_skew(4 * (lane / 4) + j, skews[j]);
    end
    far_end_reset();
    pattern_lanes = 16'(1 << lane);
    pattern_shift = 0;
    pattern_near = near;
    pattern_left = -1;
    pattern_phases.delete();
    pattern_training(what, spacing, lane, -1);
  endtask

  // Training from a core reset with the pattern set up, then data. The lane
  // slip_lane slips a bit in marker interval slip_interval, if that is not
  // below zero.
  task automatic pattern_training(input string what, input int spacing, input int slip_lane, input int slip_interval);
    int waited;
    int limit;
    logic [15:0] realigns;
    pattern_index = 0;
    pattern_second = 1'b0;
    patterns_sent = 0;
    release_core();

    // The search starts half an interval ahead of the first marker, and the
    // pattern keeps its place as if a marker had come before
    am_spacing = spacing;
    am_countdown = spacing / 2;
    pattern_index = spacing - 1 - am_countdown;
    limit = 16 * spacing + spacing / 2;
    waited = 0;
    while (!link_seen && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (slip_interval >= 0 && waited == spacing * slip_interval + spacing) begin
        bit_offset[slip_lane]++;
      end
    end
    if (!link_seen) begin
      pattern_lanes = '0;
      repeat (16) @(posedge ring_clk);
      ring_read(REG_REALIGNS, realigns);
      fail($sformatf("%s: link not aligned %0d cycles after the search started, REALIGNS %0d", what, limit, realigns));
      return;
    end
    link_up();
    pattern_lanes = '0;
    if (slip_interval < 0 && patterns_sent == 0) begin
      fail($sformatf("%s: no pattern was sent while the link trained", what));
    end
    start_traffic(spacing);
    wait_cycles(300);
    drain(3000);
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    ring_read(REG_REALIGNS, realigns);
    $display("%s: aligned %0d cycles after the search started, the pattern sent %0d times, REALIGNS %0d", what, waited,
             patterns_sent, realigns);
    if (slip_interval < 0 && realigns != 0) begin
      fail($sformatf("%s: REALIGNS %0d, the pattern in data is no realignment event", what, realigns));
    end
    expect_register(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, 0, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");
  endtask

  // Sublinks far apart in flight, with the search starting between the early
  // and the late sublinks' copies of one marker, so that the late ones write
  // the next marker as their first marker slice and the early ones the one
  // after. Lane slip_lane, in a late sublink, slips two bits slip_delay cycles
  // after that next marker is on its sublink's pins. Its later markers are
  // then data, and the training must still end in a realignment event and
  // align.
  task automatic late_slip_case(input int flights [4], input int slip_lane, input int slip_delay, input int spacing);
    string what;
    longint released;
    longint pull;
    longint search_start;
    longint first_seen [4];
    int slip_sublink;
    int lowest;
    int highest;
    int early;
    int waited;
    int limit;
    logic [15:0] realigns;
    slip_sublink = slip_lane / 4;
    what = $sformatf("lane %0d slips two bits %0d cycles after sublink %0d's first marker slice, sublink flights %0d %0d %0d %0d",
                     slip_lane, slip_delay, slip_sublink, flights[0], flights[1], flights[2], flights[3]);
    what = $sformatf("%s, lane skew up to 3 and bit offsets, markers %0d apart", what, spacing);

    // physical layer
    assert_core_reset(20);
    set_phy(0, 3, 1'b1);
    lowest = flights[0];
    highest = flights[0];
    for (int k = 0; k < 4; k++) begin
      skew[k] = 3 + flights[k] - lane_lag[k];
      lowest = (flights[k] < lowest) ? flights[k] : lowest;
      highest = (flights[k] > highest) ? flights[k] : highest;
    end
    bit_offset[slip_lane] = 6;
    pattern_lanes = '0;
    pattern_phases.delete();
    far_end_reset();

    // Release the core on a ring clock edge both times, so that the second
    // configuration pull takes as long as the timed one. The pull crosses to
    // the ring clock and back.
    @(posedge ring_clk);
    release_core_only();
    released = cycle_count;
    wait_tx_ready(400);
    pull = cycle_count - released;
    assert_core_reset(20);

    // One marker across the search start. A marker reaches a sublink's pins
    // about five cycles plus the sublink's flight after it is made, so the
    // search starts halfway between the shortest and the longest flight.
    @(posedge ring_clk);
    release_core_only();
    released = cycle_count;
    am_spacing = spacing;
    am_countdown = int'(pull) - 5 - (lowest + highest) / 2;
    if (am_countdown <= 0) begin
      fail($sformatf("%s: a configuration pull of %0d cycles leaves no time to place the marker", what, pull));
      return;
    end
    watch_marker = 1'b1;
    wait_tx_ready(400);
    search_start = cycle_count;
    for (waited = 0; waited < spacing; waited++) begin
      if (watched_seen[0] >= 0 && watched_seen[1] >= 0 && watched_seen[2] >= 0 && watched_seen[3] >= 0) begin
        break;
      end
      wait_cycles(1);
    end
    early = 0;
    for (int k = 0; k < 4; k++) begin
      first_seen[k] = watched_seen[k];
      early += int'(first_seen[k] >= 0 && first_seen[k] < search_start);
    end
    $display("%s: search from cycle %0d (pulls of %0d and %0d cycles), the marker on sublinks 0 to 3 at %0d %0d %0d %0d",
             what, search_start, pull, search_start - released, first_seen[0], first_seen[1], first_seen[2], first_seen[3]);
    if (early == 0 || first_seen[slip_sublink] <= search_start) begin
      fail($sformatf("%s: the search did not start between the early sublinks' copies of the marker and sublink %0d's",
                     what, slip_sublink));
      return;
    end

    // slip after the late sublink's next marker
    for (int k = 0; k < 4; k++) begin
      watched_seen[k] = -1;
    end
    watch_marker = 1'b1;
    while (watched_seen[slip_sublink] < 0 && cycle_count < search_start + 2 * spacing) begin
      wait_cycles(1);
    end
    if (watched_seen[slip_sublink] < 0) begin
      fail($sformatf("%s: no second marker on sublink %0d's pins %0d cycles after the search started", what,
                     slip_sublink, 2 * spacing));
      return;
    end
    wait_cycles(slip_delay);
    bit_offset[slip_lane] += 2;

    limit = 16 * spacing;
    while (!link_seen && cycle_count < search_start + limit) begin
      wait_cycles(1);
    end
    waited = int'(cycle_count - search_start);
    if (!link_seen) begin
      repeat (16) @(posedge ring_clk);
      ring_read(REG_REALIGNS, realigns);
      fail($sformatf("%s: link not aligned %0d cycles after the search started, REALIGNS %0d", what, limit, realigns));
      return;
    end

    // data after the training
    link_up();
    start_traffic(spacing);
    wait_cycles(300);
    drain(3000);
    end_checks(1'b0);
    expect_counters(0, 0, 1, new_flits);
    ring_read(REG_REALIGNS, realigns);
    $display("%s: aligned %0d cycles after the search started, REALIGNS %0d", what, waited, realigns);
    if (realigns == 0) begin
      fail($sformatf("%s: REALIGNS 0, the slip needs a realignment event", what));
    end
    expect_register(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, 0, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");
  endtask

  task automatic run_marker_training();
    int lane;
    int shift;
    int near;
    int count;
    int lane_skew;
    int offsets;
    int slip;
    int spacing;
    int delay;
    power_on();
    read_depth();

    // one case from the plusargs alone
    if ($value$plusargs("late_slip_lane=%d", lane)) begin
      delay = 128;
      spacing = 256;
      void'($value$plusargs("late_slip_delay=%d", delay));
      void'($value$plusargs("pattern_spacing=%d", spacing));
      late_slip_case('{4, 40, 48, 0}, lane, delay, spacing);
      stop_far_end();
      return;
    end
    if ($value$plusargs("pattern_lane=%d", lane)) begin
      shift = 1;
      near = 0;
      count = -1;
      lane_skew = 0;
      offsets = 0;
      slip = -1;
      spacing = 300;
      void'($value$plusargs("pattern_shift=%d", shift));
      void'($value$plusargs("pattern_near=%d", near));
      void'($value$plusargs("pattern_count=%d", count));
      void'($value$plusargs("pattern_period=%d", pattern_period));
      void'($value$plusargs("pattern_phase=%d", pattern_phase));
      void'($value$plusargs("pattern_lane_skew=%d", lane_skew));
      void'($value$plusargs("pattern_offsets=%d", offsets));
      void'($value$plusargs("slip_interval=%d", slip));
      void'($value$plusargs("pattern_spacing=%d", spacing));
      void'($value$plusargs("pattern_walk=%d", pattern_walk));
      pattern_case(lane, shift, near, count, lane_skew, offsets != 0, spacing, slip);
      stop_far_end();
      return;
    end

    // lane 0 of sublink 0 at offset 0 with no skew, across two words
    pattern_case(0, 1, 0, -1, 0, 1'b0, 300, -1);
    pattern_case(0, 13, 0, -1, 0, 1'b0, 200, -1);
    pattern_case(0, 32, 0, -1, 0, 1'b0, 256, -1);
    pattern_case(0, 51, 0, -1, 0, 1'b0, 350, -1);
    pattern_case(0, 63, 0, -1, 0, 1'b0, 400, -1);

    // other lanes, with lane skew and bit offsets
    pattern_case(0, 7, 0, -1, 3, 1'b1, 256, -1);
    pattern_case(5, 29, 0, -1, 3, 1'b1, 300, -1);
    pattern_case(10, 44, 0, -1, 3, 1'b1, 256, -1);
    pattern_case(13, 60, 0, -1, 3, 1'b1, 300, -1);

    // dense, at another offset each time, so that no offset repeats near a
    // marker
    pattern_walk = 11;
    pattern_case(6, 5, 0, -1, 3, 1'b1, 256, -1);
    pattern_walk = 0;

    // at the block boundary, in one flit near the first marker
    pattern_case(0, 0, -1, 1, 0, 1'b0, 256, -1);
    pattern_case(6, 0, 1, 1, 0, 1'b0, 256, -1);
    pattern_case(9, 0, -3, 1, 3, 1'b1, 300, -1);
    pattern_case(12, 0, 2, 1, 3, 1'b1, 256, -1);

    // the same, near every marker, with lane 11 two words late so that the
    // pattern is four words from lane 11's marker
    boundary_case(9, -2, '{0, 0, 0, 2}, 1'b1, 300);

    // A lane that slips before its sublink's first marker slice leaves a
    // slice with the marker on three lanes, which must restart the training
    pattern_case(9, 0, 0, -1, 3, 1'b1, 256, 0);
    pattern_case(2, 0, 0, -1, 3, 1'b1, 256, 1);

    // A lane that slips after its sublink's first marker slice, while the
    // sublinks with short flights start at the next marker, turns the rest
    // of its sublink's markers into data. The search must give up on them.
    late_slip_case('{4, 40, 48, 0}, 8, 128, 256);
    stop_far_end();
  endtask

  // The pattern at the block boundary of one lane, at the same place within
  // three words of every marker group. Its hits share the marker's offset and
  // come again at every group, so the lock can't pick the marker by offset
  // or by the next group. The interface still requires the link to align.
  task automatic run_marker_ambiguous();
    power_on();
    read_depth();
    boundary_case(0, -1, '{0, 0, 0, 0}, 1'b0, 256);
    boundary_case(6, 1, '{0, 1, 0, 2}, 1'b1, 256);
    boundary_case(12, 3, '{0, 1, 2, 0}, 1'b1, 256);
    stop_far_end();
  endtask

  // Marker groups spread by gaps in phy_valid

  // Knobs of the spread and slip cases back to their defaults
  task automatic training_case_end();
    spread_watch = 1'b0;
    quiet_sublink = -1;
    gap_every = 0;
    am_jitter = 0;
    traffic_on = 1'b0;
    data_limit = -1;
  endtask

  // Traffic from the end of the configuration pull. The data flits sent
  // before alignment stay below the far end's replay buffer, so that a
  // training that never ends is reported as such and not first as a full
  // buffer.
  task automatic training_traffic();
    data_limit = replay_buffer / 2;
    traffic_on = 1'b1;
  endtask

  // Counters of a training that did not end, for the failure message
  task automatic training_stuck(input string what, input string since, input int cycles);
    logic [15:0] realigns;
    logic [15:0] requests;
    logic [15:0] flits;
    repeat (16) @(posedge ring_clk);
    ring_read(REG_REALIGNS, realigns);
    ring_read(REG_REPLAY_REQUESTS, requests);
    ring_read(REG_FLITS_ACCEPTED, flits);
    fail($sformatf("%s: link not aligned %0d cycles after %s, REALIGNS %0d, REPLAY_REQUESTS %0d, FLITS_ACCEPTED %0d",
                   what, cycles, since, realigns, requests, flits));
  endtask

  task automatic spread_skew_check(input string what);
    if (word_skew_peak > 60) begin
      fail($sformatf("%s: the case is broken, its word skew reached %0d words, beyond the 60 that the link absorbs", what,
                     word_skew_peak));
    end
  endtask

  // The request that ends the training has reached the far end. Unlike
  // link_up, this keeps the case's marker spacing.
  task automatic training_request_out();
    data_limit = -1;
    while (training_request_due) begin
      wait_cycles(1);
    end
    wait_cycles(REPLAY_LOOP + 8);
  endtask

  // One training after a core reset with lane skews 0, random bit offsets,
  // the given sublink flights, markers 200 to 300 words apart and traffic.
  // From the second marker of the training on, every "every"-th group is
  // spread: the latest sublink holds phy_valid low for "gap" cycles from
  // "lead" words ahead of its marker, and every other sublink for "gap"
  // cycles right after its own marker. The link must align with REALIGNS 0
  // and then carry data.
  //
  // The gaps keep the word skew within the flights' spread. Every sublink
  // loses the same number of words at a group, and the latest starts losing
  // them only after the earliest has started, so the skew between those two
  // shrinks and then grows back to their difference. The transmitter pause
  // after the group leaves the skew as it is. The bench measures the peak
  // word skew, and a case above 60 words fails as a broken case.
  task automatic spread_case(input int flights [4], input int gap, input int lead, input int every);
    string what;
    string which;
    int latest;
    int waited;
    int groups;
    logic [15:0] realigns;
    latest = 0;
    for (int k = 1; k < 4; k++) begin
      latest = (flights[k] > flights[latest]) ? k : latest;
    end
    which = (every == 1) ? "every marker group" : (every == 2) ? "every other marker group"
                                                 : $sformatf("one marker group in %0d", every);
    what = $sformatf("phy_valid gaps of %0d cycles at %s, sublink %0d's from %0d words ahead of its marker", gap, which,
                     latest, lead);
    what = $sformatf("%s, sublink flights %0d %0d %0d %0d", what, flights[0], flights[1], flights[2], flights[3]);

    // physical layer
    assert_core_reset(20);
    set_phy(0, 0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      skew[k] = flights[k];
      gap_cycles[k] = gap;
      gap_from[k] = (k == latest) ? -lead : 1;
    end
    far_end_reset();
    far_end_on = 1'b1;
    release_core();

    // first marker 24 words into the search, unspread
    am_spacing = 200;
    am_jitter = 100;
    am_countdown = 24;
    gap_every = every;
    gap_phase = 1;
    spread_block = -1;
    spread_peak = 0;
    spread_groups = 0;
    word_skew_peak = 0;
    spread_watch = 1'b1;
    training_traffic();
    waited = 0;
    while (!link_seen && waited < 16 * 300) begin
      wait_cycles(1);
      waited++;
    end
    if (!link_seen) begin
      training_case_end();
      training_stuck(what, "the search started", waited);
      $display("%s: groups over 64 cycles wide %0d, widest group %0d cycles, word skew at most %0d", what, spread_groups,
               spread_peak, word_skew_peak);
      spread_skew_check(what);
      return;
    end
    groups = spread_groups;

    // data, with the gaps going on
    training_request_out();
    wait_cycles(600);
    drain(3000);
    stop_far_end();
    training_case_end();
    end_checks(1'b1);
    ring_read(REG_REALIGNS, realigns);
    $display("%s: aligned %0d cycles after the search started, groups over 64 cycles wide before that %0d, widest group %0d cycles, word skew at most %0d, REALIGNS %0d",
             what, waited, groups, spread_peak, word_skew_peak, realigns);
    if (realigns != 0) begin
      fail($sformatf("%s: REALIGNS %0d, a marker group spread in cycles within 60 words of skew is no realignment event",
                     what, realigns));
    end
    if (groups == 0) begin
      fail($sformatf("%s: no marker group wider than 64 cycles reached the pins before the link aligned", what));
    end
    spread_skew_check(what);
    expect_register(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, 0, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");
  endtask

  task automatic run_marker_spread();
    int gap;
    int skew_words;
    int lead;
    int every;
    bit single;
    power_on();
    read_depth();

    // one case from the plusargs alone
    gap = 10;
    skew_words = 56;
    lead = 20;
    every = 2;
    single = 1'b0;
    single |= $value$plusargs("spread_gap=%d", gap);
    single |= $value$plusargs("spread_skew=%d", skew_words);
    single |= $value$plusargs("spread_lead=%d", lead);
    single |= $value$plusargs("spread_every=%d", every);
    if (single) begin
      if (gap < 1 || every < 1 || skew_words < 0 || lead < 0) begin
        fail($sformatf("+spread_gap=%0d +spread_skew=%0d +spread_lead=%0d +spread_every=%0d: gap and every start at 1",
                       gap, skew_words, lead, every));
        return;
      end
      spread_case('{0, skew_words / 2, skew_words / 2, skew_words}, gap, lead, every);
      return;
    end

    spread_case('{0, 28, 28, 56}, 10, 20, 2);
    spread_case('{0, 28, 28, 56}, 10, 20, 1);

    // 90 cycles wide at the full 60 words of skew
    spread_case('{0, 30, 30, 60}, 30, 20, 1);

    // the latest sublink gaps before the earliest one's gap ends
    spread_case('{44, 0, 60, 22}, 20, 50, 2);
  endtask

  // Lanes of one sublink that slip together after its lock

  // One training after a core reset with lane skew up to 3, random bit
  // offsets, the given sublink flights, markers 128 to 160 words apart and
  // traffic. The first marker comes 24 words into the search, so every
  // sublink locks on it and writes the second as its first marker slice. The lanes of "sublink" set in "lanes"
  // slip by "bits" together, "delay" cycles after the first marker is on
  // that sublink's pins (below zero: "place" thousandths into the window).
  // The window starts 16 cycles after that marker, by which time its group
  // has been judged, and ends 8 cycles before the next, whose first bits
  // the earliest lane carries up to four words ahead. The sublink's later
  // markers then miss two or more lanes, which makes them data, so the
  // training must end in a realignment event, align and carry data.
  //
  // A nonzero "gap" spreads every marker group from the second on as
  // spread_case does, with the markers 200 to 300 words apart. The slipping
  // sublink holds phy_valid low for "gap" cycles from "lead" words ahead of
  // its marker, and every other sublink for "gap" cycles right after its own.
  // With a lead a few words beyond the sublink's flight behind the earliest
  // one, the sublink carries no word while the earliest copy of each group
  // reaches the top, and the bench fails the case as broken unless it saw
  // that margin, two cycles or more on each side, at every group. Note that
  // a gap cannot start before the transmitter has sent its marker, so the
  // lead must stay within the sublink's flight plus 4 words. A longer lead
  // never starts the gap.
  task automatic group_slip_case(input int flights [4], input int sublink, input logic [3:0] lanes, input int bits,
                                 input int delay, input int place, input int gap = 0, input int lead = 0);
    string what;
    longint search_start;
    longint first_seen;
    longint slip_cycle;
    int interval;
    logic [15:0] realigns;
    what = $sformatf("lanes %s of sublink %0d slip %0d bits together after its lock", lane_list(lanes), sublink, bits);
    if (gap > 0) begin
      what = $sformatf("%s, phy_valid gaps of %0d cycles at every marker group, sublink %0d's from %0d words ahead of its marker",
                       what, gap, sublink, lead);
    end
    what = $sformatf("%s, sublink flights %0d %0d %0d %0d", what, flights[0], flights[1], flights[2], flights[3]);

    // physical layer, with room for the slip in the slipping lanes' offsets
    assert_core_reset(20);
    set_phy(0, 3, 1'b1);
    for (int k = 0; k < 4; k++) begin
      skew[k] = 3 + flights[k] - lane_lag[k];
      gap_cycles[k] = gap;
      gap_from[k] = (k == sublink) ? -lead : 1;
    end
    for (int j = 0; j < 4; j++) begin
      if (lanes[j]) begin
        bit_offset[4 * sublink + j] = random_range(0, 63 - bits);
      end
    end
    far_end_reset();
    far_end_on = 1'b1;
    release_core();
    search_start = cycle_count;
    am_spacing = (gap > 0) ? 200 : 128;
    am_jitter = (gap > 0) ? 100 : 32;
    am_countdown = 24;
    for (int k = 0; k < 4; k++) begin
      watched_seen[k] = -1;
    end
    watch_marker = 1'b1;
    if (gap > 0) begin
      gap_every = 1;
      gap_phase = 1;
      spread_block = -1;
      word_skew_peak = 0;
      quiet_sublink = sublink;
      quiet_least = gap;
      quiet_groups = 0;
      spread_watch = 1'b1;
    end
    training_traffic();

    // the first marker on the sublink's pins
    while (watched_seen[sublink] < 0 && cycle_count < search_start + 200) begin
      wait_cycles(1);
    end
    if (watched_seen[sublink] < 0) begin
      fail($sformatf("%s: no marker on sublink %0d's pins 200 cycles after the search started", what, sublink));
      training_case_end();
      return;
    end
    first_seen = watched_seen[sublink];
    interval = watched_interval;
    for (int k = 0; k < 4; k++) begin
      watched_seen[k] = -1;
    end
    watch_marker = 1'b1;
    if (delay < 0) begin
      delay = 16 + place * (interval - 24) / 1000;
    end
    what = $sformatf("%s, %0d cycles after its first marker", what, delay);
    if (delay < 16 || delay > interval - 8) begin
      fail($sformatf("%s: the slip must come 16 to %0d cycles after the first marker", what, interval - 8));
      training_case_end();
      return;
    end

    // slip
    while (cycle_count < first_seen + delay) begin
      wait_cycles(1);
    end
    slip_cycle = cycle_count;
    if (watched_seen[sublink] >= 0) begin
      fail($sformatf("%s: the sublink's second marker was on its pins before the slip", what));
    end
    for (int j = 0; j < 4; j++) begin
      if (lanes[j]) begin
        bit_offset[4 * sublink + j] += bits;
      end
    end

    while (!link_seen && cycle_count < slip_cycle + 16 * (am_spacing + am_jitter)) begin
      wait_cycles(1);
    end
    if (watched_seen[sublink] >= 0 && watched_seen[sublink] < slip_cycle + 8) begin
      fail($sformatf("%s: the sublink's second marker was on its pins %0d cycles after the slip, 8 are needed", what,
                     watched_seen[sublink] - slip_cycle));
    end
    if (!link_seen) begin
      training_case_end();
      training_stuck(what, "the slip", int'(cycle_count - slip_cycle));
      if (gap > 0) begin
        quiet_check(what, sublink);
      end
      return;
    end

    // data after the training
    $display("%s: search from cycle %0d, first marker on the sublink's pins at %0d, slip at %0d, aligned at %0d", what,
             search_start, first_seen, slip_cycle, cycle_count);
    training_request_out();
    wait_cycles(400);
    drain(3000);
    stop_far_end();
    training_case_end();
    end_checks(1'b1);
    ring_read(REG_REALIGNS, realigns);
    $display("%s: REALIGNS %0d", what, realigns);
    if (realigns == 0) begin
      fail($sformatf("%s: REALIGNS 0, the slip needs a realignment event", what));
    end
    if (gap > 0) begin
      if (realigns > 1) begin
        fail($sformatf("%s: REALIGNS %0d, the slip needs one realignment event and the spread groups none", what,
                       realigns));
      end
      quiet_check(what, sublink);
    end
    expect_register(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW");
    expect_register(REG_DESC_OVERFLOW, 0, "DESC_OVERFLOW");
    expect_register(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");
  endtask

  task automatic quiet_check(input string what, input int sublink);
    $display("%s: sublink %0d without a word for %0d cycles or more on each side of the first copy of %0d spread groups, word skew at most %0d",
             what, sublink, quiet_least, quiet_groups, word_skew_peak);
    if (quiet_groups == 0 || quiet_least < 2) begin
      fail($sformatf("%s: the case is broken, sublink %0d must hold phy_valid low for two cycles or more on each side of the first copy of every spread group",
                     what, sublink));
    end
    spread_skew_check(what);
  endtask

  task automatic run_group_slip();
    int sublink;
    logic [3:0] lanes;
    int bits;
    int delay;
    bit single;
    int random_flights [3][4];
    int random_sublink [3];
    logic [3:0] random_lanes [3];
    int random_bits [3];
    int random_place [3];
    int count;
    power_on();
    read_depth();

    // one case from the plusargs alone
    sublink = 1;
    lanes = 4'b0011;
    bits = 44;
    delay = -1;
    single = 1'b0;
    single |= $value$plusargs("group_slip_sublink=%d", sublink);
    single |= $value$plusargs("group_slip_lanes=%h", lanes);
    single |= $value$plusargs("group_slip_bits=%d", bits);
    single |= $value$plusargs("group_slip_delay=%d", delay);
    if (single) begin
      if (sublink < 0 || sublink > 3 || lanes == 0 || bits < 1 || bits > 63) begin
        fail($sformatf("+group_slip_sublink=%0d +group_slip_lanes=%h +group_slip_bits=%0d: sublink 0 to 3, lanes a mask, bits 1 to 63",
                       sublink, lanes, bits));
        return;
      end
      group_slip_case('{49, 26, 32, 31}, sublink, lanes, bits, delay, random_range(0, 1000));
      return;
    end

    // The random cases are drawn ahead of the others, whose traffic takes
    // from the generator as the design lets it. Each design under test then
    // runs the same cases from one seed.
    for (int t = 0; t < 3; t++) begin
      random_sublink[t] = random_range(0, 3);
      random_lanes[t] = '0;
      count = random_range(2, 4);
      while ($countones(random_lanes[t]) < count) begin
        random_lanes[t][random_range(0, 3)] = 1'b1;
      end
      random_bits[t] = random_range(1, 63);
      for (int k = 0; k < 4; k++) begin
        random_flights[t][k] = random_range(0, 56);
      end
      random_place[t] = random_range(0, 1000);
    end

    group_slip_case('{49, 26, 32, 31}, 1, 4'b0011, 44, 100, 0);
    group_slip_case('{49, 26, 32, 31}, 0, 4'b1110, 17, 60, 0);
    group_slip_case('{49, 26, 32, 31}, 3, 4'b1111, 5, 24, 0);

    // random sublink, lanes, bit count, flights and place in the window
    for (int t = 0; t < 3; t++) begin
      group_slip_case(random_flights[t], random_sublink[t], random_lanes[t], random_bits[t], -1, random_place[t]);
    end
  endtask

  // Configuration writes while the link is aligned

  // A training on an aligned link shows at the pins as the replay request
  // that ends it, from the expected number. One data flit then ends the
  // replay wait, so that no timed request follows.
  task automatic expect_write_training(input string what);
    int requests_before;
    int waited;
    requests_before = requests_taken;
    waited = 0;
    while (requests_taken == requests_before && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (requests_taken == requests_before) begin
      fail($sformatf("no training after %s while the link was aligned: no replay request in 3000 cycles", what));
    end else if (last_request_seq !== tx_accept_seq) begin
      fail($sformatf("replay request from %0d after %s, the expected number is %0d", last_request_seq, what, tx_accept_seq));
    end else begin
      $display("%s: training ended %0d cycles later with a request from %0d", what, waited, last_request_seq);
    end
    planned_packets.push_back('{0, 1});
    traffic_on = 1'b1;
    waited = 0;
    while ((planned_packets.size() > 0 || tx_accept_seq !== 10'(new_flits)) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    traffic_on = 1'b0;
    if (tx_accept_seq !== 10'(new_flits)) begin
      fail($sformatf("a data flit after %s not accepted in 3000 cycles", what));
    end
    wait_cycles(50);
  endtask

  task automatic run_config_write();
    logic [7:0] addresses [7];
    logic [15:0] values [7];
    string names [7];
    int waited;
    logic [15:0] errors_read;
    addresses = '{REG_LANE_MAP0, 8'h01, 8'h02, 8'h03, REG_SLOT_GRANT, REG_DESC_GRANT, REG_REPLAY_TIMEOUT};
    values = '{16'h00B1, 16'h00B1, 16'h00B1, 16'h00B1, 16'd120, 16'd5, 16'd20};
    names = '{"a write of LANE_MAP0", "a write of LANE_MAP1", "a write of LANE_MAP2", "a write of LANE_MAP3",
              "a write of SLOT_GRANT", "a write of DESC_GRANT", "a write of REPLAY_TIMEOUT"};
    set_phy(4, 2, 1'b1);
    power_on();
    read_depth();

    // The far end swaps the lanes in pairs and the ring holds 0xE4. The maps
    // are written while the link trains, and the training that follows its
    // alignment takes them.
    for (int k = 0; k < 4; k++) begin
      lane_map[k] = 8'hB1;
    end
    model_exact = 1'b0;
    release_core();
    am_spacing = training_spacing;
    am_countdown = 0;
    for (int k = 0; k < 4; k++) begin
      ring_write(8'(k), 16'h00B1);
    end
    training_request_due = 1'b0;
    if (requests_taken != 0) begin
      fail("the link aligned before the lane maps were written, the case needs the writes inside the training");
    end
    waited = 0;
    while (!link_seen && waited < 6000) begin
      wait_cycles(1);
      waited++;
    end
    if (!link_seen) begin
      repeat (16) @(posedge ring_clk);
      ring_read(REG_CRC_ERRORS, errors_read);
      fail($sformatf("no good flit 6000 cycles after LANE_MAP0 to LANE_MAP3 were written in the training, CRC_ERRORS %0d",
                     errors_read));

      // a core reset takes the maps, so the writes on an aligned link can follow
      assert_core_reset(20);
      far_end_reset();
      training_request_due = 1'b0;
      release_core();
      link_up();
    end else begin
      $display("lane maps written in the training: a good flit %0d cycles after the writes", waited);
      link_up();
    end
    start_traffic(1024);
    wait_cycles(300);
    drain(3000);
    am_spacing = training_spacing;
    profile_channels = 8'h00;

    // each register written on an aligned, idle link
    foreach (addresses[i]) begin
      ring_write(addresses[i], values[i]);
      expect_write_training(names[i]);
      if (addresses[i] == REG_SLOT_GRANT) begin
        slot_grant_use = 120;
        if (tx_free_slot !== 9'((slot_grant_use + new_flits - flits_dropped) & 511)) begin
          fail($sformatf("tx_free_slot %0d after SLOT_GRANT 120 was taken, expected %0d", tx_free_slot,
                         (slot_grant_use + new_flits - flits_dropped) & 511));
        end
      end else if (addresses[i] == REG_DESC_GRANT) begin
        desc_grant_use = 5;
        if (tx_free_desc[4:0] !== 5'((desc_grant_use + packets_new[0] - packets_lost[0]) & 31)) begin
          fail($sformatf("tx_free_desc channel 0 is %0d after DESC_GRANT 5 was taken, expected %0d", tx_free_desc[4:0],
                         (desc_grant_use + packets_new[0] - packets_lost[0]) & 31));
        end
      end
    end
    expect_overflows(0, 0, 0, 0);
    profile_channels = 8'hFF;
    start_traffic(1024);
    wait_cycles(600);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    expect_overflows(0, 0, 0, 0);
  endtask

  // Writes of REPLAY_TIMEOUT with the value in use on an aligned, idle link
  // with markers 128 words apart and lane skew of up to 3 words. Each comes
  // a different number of ring cycles after the last one's training, so the
  // trainings start at many places between two markers. None of them is a
  // realignment event, so REALIGNS must not move.
  task automatic run_write_sweep();
    logic [15:0] realigns;
    logic [15:0] realigns_before;
    int moved;
    set_phy(20, 3, 1'b1);
    bring_up();
    model_exact = 1'b0;
    profile_channels = 8'h00;
    am_spacing = training_spacing;
    planned_packets.push_back('{0, 1});
    traffic_on = 1'b1;
    while (planned_packets.size() > 0 || tx_accept_seq !== 10'(new_flits)) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    realigns_before = 0;
    moved = 0;
    for (int i = 0; i < 30; i++) begin
      repeat (i % 11) @(posedge ring_clk);
      ring_write(REG_REPLAY_TIMEOUT, 16'd16);
      expect_write_training($sformatf("write %0d of REPLAY_TIMEOUT", i));
      ring_read(REG_REALIGNS, realigns);
      if (realigns != realigns_before) begin
        fail($sformatf("REALIGNS went from %0d to %0d in the training that write %0d of REPLAY_TIMEOUT started",
                       realigns_before, realigns, i));
        moved++;
      end
      realigns_before = realigns;
    end
    $display("write sweep: 30 trainings started by writes, REALIGNS moved in %0d of them", moved);
    profile_channels = 8'hFF;
    start_traffic(1024);
    wait_cycles(300);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
  endtask

  // The fault report's case: maps of 0xB1, a ring reset alone, a partial
  // marker before the controller writes the maps again, then the writes
  task automatic run_ring_reset_realign();
    int requests_before;
    int waited;
    logic [15:0] crc_before;
    logic [15:0] crc_after;
    logic [15:0] realigns;
    set_phy(4, 2, 1'b1);
    power_on();
    read_depth();
    for (int k = 0; k < 4; k++) begin
      lane_map[k] = 8'hB1;
      ring_write(8'(k), 16'h00B1);
    end
    release_core();
    link_up();
    start_traffic(256);
    wait_cycles(400);

    // ring reset alone in mid-traffic
    ring_reset_pulse();
    expect_register(REG_LANE_MAP0, 16'h00E4, "LANE_MAP0 after ring reset");
    wait_cycles(200);
    drain(3000);

    // the training after the partial marker takes the defaults
    model_exact = 1'b0;
    requests_before = requests_taken;
    am_corrupt = 1;
    waited = 0;
    while ((am_corrupt != 0 || requests_taken == requests_before) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (requests_taken == requests_before) begin
      fail("no training ended 4000 cycles after the partial marker was queued");
    end
    wait_cycles(300);
    repeat (16) @(posedge ring_clk);
    ring_read(REG_CRC_ERRORS, crc_before);
    if (crc_before == 0) begin
      fail("no CRC error after the training that took the default lane maps, the case needs the link on the wrong maps");
    end

    // the controller writes the maps again, and a few data flits follow
    for (int k = 0; k < 4; k++) begin
      ring_write(8'(k), 16'h00B1);
    end
    profile_channels = 8'h00;
    planned_packets.push_back('{2, 7});
    planned_packets.push_back('{5, 7});
    traffic_on = 1'b1;
    while (planned_packets.size() > 0 || packet_open) begin
      wait_cycles(1);
    end
    traffic_on = 1'b0;
    profile_channels = 8'hFF;
    waited = 0;
    while (tx_accept_seq !== 10'(new_flits) && waited < 8000) begin
      wait_cycles(1);
      waited++;
    end
    repeat (16) @(posedge ring_clk);
    ring_read(REG_CRC_ERRORS, crc_after);
    ring_read(REG_REALIGNS, realigns);
    if (tx_accept_seq !== 10'(new_flits)) begin
      fail($sformatf("no flit accepted 8000 cycles after LANE_MAP0 to LANE_MAP3 were written again (tx_accept_seq %0d of %0d); CRC_ERRORS went from %0d to %0d, REALIGNS %0d",
                     tx_accept_seq, new_flits, crc_before, crc_after, realigns));
      return;
    end
    $display("ring reset and realignment: flits accepted again %0d cycles after the maps were written, CRC_ERRORS %0d, REALIGNS %0d",
             waited, crc_after, realigns);
    start_traffic(256);
    wait_cycles(600);
    drain(3000);
    stop_far_end();
    end_checks(1'b0);
    expect_register(REG_REALIGNS, 1, "REALIGNS (the partial marker alone)");
  endtask

  // Main

  localparam string RUN_NAMES [32] = '{"workload", "replay_latency", "skew", "idle", "short_packets", "replay",
                                       "credits", "realign", "core_reset", "ring_reset", "ring", "vectors",
                                       "light_load", "idle_link", "blocked_channels", "stale_totals",
                                       "duplicates", "training_gap", "marker_spacing", "credit_loop",
                                       "seq_errors", "ring_address", "ready_credit", "ready_credit_skew",
                                       "marker_data", "marker_training", "marker_ambiguous", "config_write",
                                       "ring_reset_realign", "write_sweep", "marker_spread", "group_slip"};
  string light_fault = "";
  string idle_fault = "";
  bit run_started = 1'b0;

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d packets delivered, %0d errors", test_name, cycle_count, delivered, errors);
    if (worst_accept_latency >= 0) begin
      $display("tx_accept_seq followed the flits on the pins by %0d to %0d cycles", best_accept_latency, worst_accept_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    longint watchdog_cycles;
    bit known_run;
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("ERROR: +period_ns is missing");
      $display("BENCH FAIL");
      $finish;
    end
    verbose = $test$plusargs("verbose");

    // far-end rules broken on purpose, to see a directed run fail
    no_reserve = $test$plusargs("no_reserve");
    reserve_on = !no_reserve;
    ignore_accept = $test$plusargs("ignore_accept");
    duplicates_ahead = $test$plusargs("duplicates_ahead");
    ignore_training_request = $test$plusargs("ignore_training_request");
    void'($value$plusargs("light_fault=%s", light_fault));
    void'($value$plusargs("idle_fault=%s", idle_fault));
    void'($value$plusargs("training_spacing=%d", training_spacing));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) begin
      fail("+seed=0, the generator needs a seed other than 0");
    end
    void'($value$plusargs("return_delay=%d", loop_return));
    if ($value$plusargs("replay_buffer=%d", replay_buffer) && (replay_buffer < 1 || replay_buffer > 511)) begin
      fail($sformatf("+replay_buffer=%0d, the far end keeps 1 to 511 flits", replay_buffer));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int v = 0; v < 8; v++) begin
      switch_full[v] = 63;
    end
    $display("run %s, core_clk period %0.4f ns", test_name, core_period_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #5.0 ring_clk = ~ring_clk;
    join_none

    watchdog_cycles = (test_name == "marker_training" || test_name == "marker_ambiguous" || test_name == "marker_spread"
                       || test_name == "group_slip") ? 120000 : 40000;
    fork
      begin
        wait (cycle_count >= watchdog_cycles);
        $display("ERROR: watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    known_run = 1'b0;
    foreach (RUN_NAMES[i]) begin
      if (test_name == RUN_NAMES[i]) begin
        known_run = 1'b1;
      end
    end
    if (!known_run) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  // Each run has a process of its own, so that each compiles to a function of
  // its own rather than one very large one
  initial begin : workload
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : replay_latency
    wait (run_started);
    if (test_name == "replay_latency") begin
      run_replay_latency();
      finish_run();
    end
  end

  initial begin : skew_run
    wait (run_started);
    if (test_name == "skew") begin
      run_skew();
      finish_run();
    end
  end

  initial begin : idle_run
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin : short_packets
    wait (run_started);
    if (test_name == "short_packets") begin
      run_short_packets();
      finish_run();
    end
  end

  initial begin : replay_run
    wait (run_started);
    if (test_name == "replay") begin
      run_replay();
      finish_run();
    end
  end

  // The credits run takes the idle run's phases first, both holding switch
  // credits back
  initial begin : credits_run
    wait (run_started);
    if (test_name == "credits") begin
      run_idle();
      run_credits();
      run_lock_candidates();
      finish_run();
    end
  end

  initial begin : realign_run
    wait (run_started);
    if (test_name == "realign") begin
      run_realign();
      finish_run();
    end
  end

  initial begin : core_reset_run
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin : ring_reset_run
    wait (run_started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      finish_run();
    end
  end

  initial begin : ring_run
    wait (run_started);
    if (test_name == "ring") begin
      run_ring_reset();
      run_ring_address();
      run_ring();
      finish_run();
    end
  end

  initial begin : vectors_run
    wait (run_started);
    if (test_name == "vectors") begin
      run_vectors();
      run_lock_odd_lanes();
      finish_run();
    end
  end

  initial begin : light_load_run
    wait (run_started);
    if (test_name == "light_load") begin
      run_light_load(light_fault);
      finish_run();
    end
  end

  initial begin : idle_link_run
    wait (run_started);
    if (test_name == "idle_link") begin
      run_idle_link(idle_fault);
      finish_run();
    end
  end

  // The ring run's addressing phases alone
  initial begin : ring_address_run
    wait (run_started);
    if (test_name == "ring_address") begin
      run_ring_address();
      finish_run();
    end
  end

  initial begin : ready_credit_run
    wait (run_started);
    if (test_name == "ready_credit") begin
      set_phy(2, 1, 1'b1);
      power_on();
      read_depth();
      ready_credit_phase(0);
      stop_far_end();
      finish_run();
    end
  end

  // The demux reset moved by the simulator's bench files, so this run
  // stays out of the sign-off command's list
  initial begin : ready_credit_skew_run
    wait (run_started);
    if (test_name == "ready_credit_skew") begin
      set_phy(2, 1, 1'b1);
      power_on();
      read_depth();
      ready_credit_phase(-1);
      ready_credit_phase(1);
      stop_far_end();
      finish_run();
    end
  end

  initial begin : marker_data_run
    wait (run_started);
    if (test_name == "marker_data") begin
      run_marker_data();
      finish_run();
    end
  end

  initial begin : marker_training_run
    wait (run_started);
    if (test_name == "marker_training") begin
      run_marker_training();
      finish_run();
    end
  end

  initial begin : marker_ambiguous_run
    wait (run_started);
    if (test_name == "marker_ambiguous") begin
      run_marker_ambiguous();
      finish_run();
    end
  end

  initial begin : marker_spread_run
    wait (run_started);
    if (test_name == "marker_spread") begin
      run_marker_spread();
      stop_far_end();
      finish_run();
    end
  end

  initial begin : group_slip_run
    wait (run_started);
    if (test_name == "group_slip") begin
      run_group_slip();
      stop_far_end();
      finish_run();
    end
  end

  initial begin : config_write_run
    wait (run_started);
    if (test_name == "config_write") begin
      run_config_write();
      finish_run();
    end
  end

  initial begin : write_sweep_run
    wait (run_started);
    if (test_name == "write_sweep") begin
      run_write_sweep();
      finish_run();
    end
  end

  initial begin : ring_reset_realign_run
    wait (run_started);
    if (test_name == "ring_reset_realign") begin
      run_ring_reset_realign();
      finish_run();
    end
  end

  // Each directed case alone, after its own core reset

  initial begin : blocked_channels_run
    wait (run_started);
    if (test_name == "blocked_channels") begin
      power_on();
      read_depth();
      blocked_channels_phase();
      finish_run();
    end
  end

  initial begin : stale_totals_run
    wait (run_started);
    if (test_name == "stale_totals") begin
      power_on();
      read_depth();
      stale_totals_phase();
      finish_run();
    end
  end

  initial begin : duplicates_run
    wait (run_started);
    if (test_name == "duplicates") begin
      power_on();
      read_depth();
      duplicates_phase();
      finish_run();
    end
  end

  initial begin : seq_errors_run
    wait (run_started);
    if (test_name == "seq_errors") begin
      power_on();
      read_depth();
      seq_errors_phase();
      finish_run();
    end
  end

  initial begin : training_gap_run
    wait (run_started);
    if (test_name == "training_gap") begin
      power_on();
      read_depth();
      training_gap_phase();
      finish_run();
    end
  end

  initial begin : marker_spacing_run
    wait (run_started);
    if (test_name == "marker_spacing") begin
      power_on();
      read_depth();
      marker_phase();
      finish_run();
    end
  end

  initial begin : credit_loop_run
    wait (run_started);
    if (test_name == "credit_loop") begin
      power_on();
      read_depth();
      credit_loop_phase(loop_return, 1'b1);
      credit_loop_phase(64, 1'b0);
      finish_run();
    end
  end

  `include "tb/rxl_tb_lock.svh"

endmodule
