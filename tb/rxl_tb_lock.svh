// Lane lock cases of the top-level testbench, included in rxl_tb

  // Marker pattern in the null flits of a training. A placed hit lands on
  // the given word of its lane, counted from that lane's copy of marker
  // "group" (0 for the first marker of the training, below zero ahead of
  // it). A shift of 0 fills the block, any other starts the pattern at that
  // bit of a block and ends it in the next.
  typedef struct {
    int lane;
    int group;
    int word;
    int shift;
  } lock_hit_t;

  lock_hit_t lock_hits [$];
  int lock_second [16];
  bit lock_on = 1'b0;
  bit lock_gaps = 1'b0;
  bit lock_gap_now = 1'b0;
  int lock_group = -1;
  int lock_seen = 0;
  int lock_placed = 0;

  // Block at which a pattern must start so that the lane's aligner finds it
  // in the given word. With bit offset o on the wire, a pattern from bit s
  // ends in the next block's first s bits, which lie in the same word as
  // the block's own start only while s is at most o.
  function automatic int lock_start(input int lane, input int word, input int shift);
    if (shift == 0 || shift <= bit_offset[lane]) begin
      return word;
    end
    return word - 1;
  endfunction

  // Words of the block just queued, in lane order (the lane maps are 0xE4
  // in every case here)
  function automatic logic [1023:0] lock_queued();
    logic [1023:0] f;
    for (int lane = 0; lane < 16; lane++) begin
      f[64 * lane +: 64] = lane_queue[lane][lane_queue[lane].size() - 1];
    end
    return f;
  endfunction

  task automatic lock_requeue(input logic [1023:0] f);
    for (int lane = 0; lane < 16; lane++) begin
      lane_queue[lane][lane_queue[lane].size() - 1] = f[64 * lane +: 64];
    end
  endtask

  // One block, changed at the falling edge after it was queued. Every
  // sublink lags the transmitter by three blocks or more here, so no word
  // of it has reached the pins yet.
  task automatic lock_block(input int index);
    block_t info;
    logic [1023:0] f;
    logic [63:0] low;
    bit changed;
    int starts [16];
    int since_marker;
    int to_marker;
    int start;
    info = blocks[index % BLOCKS];
    if (info.am) begin
      lock_group++;
      for (int lane = 0; lane < 16; lane++) begin
        lock_second[lane] = 0;
      end
      return;
    end
    if (!info.null_flit) begin
      return;
    end
    f = lock_queued();
    changed = 1'b0;

    // second halves of the patterns started in the block before
    for (int lane = 0; lane < 16; lane++) begin
      if (lock_second[lane] != 0) begin
        low = (64'd1 << lock_second[lane]) - 64'd1;
        f[64 * lane +: 64] = (f[64 * lane +: 64] & ~low) | (ALIGNMENT_MARKER >> (64 - lock_second[lane]));
        lock_second[lane] = 0;
        changed = 1'b1;
      end
    end

    // places in the marker interval, from the last marker and to the next
    since_marker = TRAINING_AM_SPACING - 1 - am_countdown;
    to_marker = -(am_countdown + 1);
    for (int lane = 0; lane < 16; lane++) begin
      starts[lane] = -1;
    end
    foreach (lock_hits[i]) begin
      start = lock_start(lock_hits[i].lane, lock_hits[i].word, lock_hits[i].shift);
      if ((lock_group >= 0 && lock_hits[i].group == lock_group && start == since_marker)
          || (lock_hits[i].group == lock_group + 1 && start == to_marker)) begin
        starts[lock_hits[i].lane] = lock_hits[i].shift;
      end
    end

    // a pattern never runs into a marker
    for (int lane = 0; lane < 16; lane++) begin
      if (starts[lane] == 0) begin
        f[64 * lane +: 64] = ALIGNMENT_MARKER;
      end else if (starts[lane] > 0 && am_countdown > 0) begin
        low = (64'd1 << starts[lane]) - 64'd1;
        f[64 * lane +: 64] = (f[64 * lane +: 64] & low) | (ALIGNMENT_MARKER << starts[lane]);
        lock_second[lane] = starts[lane];
      end
      if (starts[lane] == 0 || (starts[lane] > 0 && am_countdown > 0)) begin
        lock_placed++;
        changed = 1'b1;
      end
    end
    if (changed) begin
      lock_requeue(with_crc(f));
    end
  endtask

  // With lock_gaps set, phy_valid is low on every sublink in every other
  // cycle until the third marker of the training is queued, and the
  // transmitter pauses in the same cycles
  always @(negedge core_clk) begin
    if (lock_on && produced != lock_seen) begin
      lock_block(produced - 1);
      lock_seen = produced;
    end
    if (lock_gaps && lock_group >= 2) begin
      lock_gaps = 1'b0;
    end
    lock_gap_now = lock_gaps && !lock_gap_now;
    if (lock_gap_now) begin
      pause_left = 1;
      for (int k = 0; k < 4; k++) begin
        stall[k] = 1;
      end
    end
  end

  task automatic lock_skews(input int sublink, input int s0, input int s1, input int s2, input int s3);
    lane_skew[4 * sublink] = s0;
    lane_skew[4 * sublink + 1] = s1;
    lane_skew[4 * sublink + 2] = s2;
    lane_skew[4 * sublink + 3] = s3;
  endtask

  // Off the block boundary
  function automatic int lock_shift();
    return random_range(1, 63);
  endfunction

  // Odd lane of a sublink with its marker "age" words older than the
  // youngest of the other three at the moment the group is judged. The
  // other three share one skew, so their markers are judged 6 words old.
  task automatic lock_odd_lane(input int sublink, input int lane, input int age);
    int odd;
    int others;
    odd = (age >= 6) ? 0 : 6 - age;
    others = (age >= 6) ? age - 6 : 0;
    for (int j = 0; j < 4; j++) begin
      lane_skew[4 * sublink + j] = (j == lane) ? odd : others;
    end
  endtask

  task automatic lock_hit(input int sublink, input int lane, input int group, input int word, input int shift);
    lock_hits.push_back('{4 * sublink + lane, group, word, shift});
  endtask

  // The pattern every "period" words at one offset, through one hit at the
  // given word from the first marker, from the start of the search to the
  // third marker
  task automatic lock_series(input int sublink, input int lane, input int word, input int period);
    int shift;
    int place;
    shift = lock_shift();
    place = word;
    while (place - period > -20) begin
      place -= period;
    end
    for (; place < 2 * TRAINING_AM_SPACING; place += period) begin
      if (place % TRAINING_AM_SPACING > TRAINING_AM_SPACING / 2) begin
        lock_hit(sublink, lane, place / TRAINING_AM_SPACING + 1, place % TRAINING_AM_SPACING - TRAINING_AM_SPACING, shift);
      end else if (place % TRAINING_AM_SPACING != 0) begin
        lock_hit(sublink, lane, place / TRAINING_AM_SPACING, place % TRAINING_AM_SPACING, shift);
      end
    end
  endtask

  // One training after a core reset, with the lane skews, patterns and gaps
  // set by the caller. Bit offsets are random, the sublinks have no skew
  // between them, and the first marker comes 24 words into the search. The
  // link must align on marker "markers" of the training (3 where every
  // sublink locks on the first marker), with "realigns" realignment events.
  task automatic lock_training(input string what, input int markers, input int realigns);
    int waited;
    int lag;
    logic [15:0] counted;
    lock_group = -1;
    assert_core_reset(20);
    for (int lane = 0; lane < 16; lane++) begin
      bit_offset[lane] = random_range(0, 63);
      lock_second[lane] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_map[k] = 8'hE4;
      lag = 0;
      for (int j = 0; j < 4; j++) begin
        lag = (lane_skew[4 * k + j] > lag) ? lane_skew[4 * k + j] : lag;
      end
      skew[k] = 4 - lag;
    end
    far_end_reset();
    release_core();
    am_spacing = TRAINING_AM_SPACING;
    am_countdown = 24;
    lock_seen = produced;
    lock_placed = 0;
    lock_on = 1'b1;
    waited = 0;
    while (!link_seen && waited < 16 * TRAINING_AM_SPACING) begin
      wait_cycles(1);
      waited++;
    end
    lock_on = 1'b0;
    lock_gaps = 1'b0;
    if (!link_seen) begin
      repeat (16) @(posedge ring_clk);
      ring_read(REG_REALIGNS, counted);
      fail($sformatf("%s: link not aligned %0d cycles after the search started, REALIGNS %0d", what, waited, counted));
    end else begin
      link_up();
      repeat (16) @(posedge ring_clk);
      ring_read(REG_REALIGNS, counted);
      $display("%s: aligned on marker %0d of the training, %0d patterns placed, REALIGNS %0d", what, training_markers,
               lock_placed, counted);
      if (realigns == 0 && training_markers != markers) begin
        fail($sformatf("%s: aligned on marker %0d of the training, expected %0d", what, training_markers, markers));
      end else if (realigns > 0 && training_markers < markers) begin
        fail($sformatf("%s: aligned on marker %0d of the training, expected %0d or later", what, training_markers, markers));
      end
      if (counted != 16'(realigns)) begin
        fail($sformatf("%s: REALIGNS %0d, expected %0d", what, counted, realigns));
      end
    end
    lock_hits.delete();
  endtask

  // Every sublink locks on the first marker: the odd lane of each carries
  // the pattern one word before the judgement, out of reach of the group.
  // Over the first four trainings each of lanes 0 to 3 is the odd lane with
  // its marker 6 to 9 words old, and one sublink of each has the pattern on
  // its block boundary, where its offset is the marker's own. The pattern
  // comes at the first four markers. In the fifth the odd lane is the late
  // one, its marker 3 to 5 words old, and the pattern, which then falls
  // within 3 words of that lane's marker, comes at the first marker only.
  // Sublink 3 uses lanes 0 and 1 only, because lanes 2 and 3 carry the
  // control sector.
  task automatic lock_far_phase(input int round, input bit gaps);
    int lanes [5][4] = '{'{2, 3, 0, 1}, '{3, 2, 1, 0}, '{2, 3, 1, 0}, '{2, 3, 1, 0}, '{1, 3, 2, 0}};
    int ages [5][4] = '{'{6, 7, 8, 9}, '{8, 9, 6, 7}, '{7, 6, 8, 9}, '{8, 9, 7, 6}, '{4, 4, 5, 3}};
    int shift;
    string what;
    for (int k = 0; k < 4; k++) begin
      lock_odd_lane(k, lanes[round][k], ages[round][k]);
      shift = (k == round) ? 0 : lock_shift();
      for (int group = 0; group < ((ages[round][k] >= 6) ? 4 : 1); group++) begin
        lock_hit(k, lanes[round][k], group, ages[round][k] - 1, shift);
      end
    end
    what = $sformatf("odd lanes %0d, %0d, %0d and %0d", lanes[round][0], lanes[round][1], lanes[round][2], lanes[round][3]);
    if (gaps) begin
      what = {what, ", phy_valid low in every other cycle"};
    end
    lock_gaps = gaps;
    lock_training(what, 3, 0);
  endtask

  // The pattern on lanes 0 and 1 of sublink 3 near the first marker leaves
  // two single hits there, too few for a group, so sublink 3 locks on the
  // second marker and the link aligns on the fourth
  task automatic lock_two_lanes_phase();
    for (int k = 0; k < 4; k++) begin
      lock_skews(k, 0, 0, 0, 0);
    end
    lock_hit(3, 0, 0, 5, lock_shift());
    lock_hit(3, 1, 0, 5, lock_shift());
    lock_training("pattern on lanes 0 and 1 of sublink 3", 4, 0);
  endtask

  // Dense pattern off the block boundary: every 7 and every 9 words on
  // lane 3, with a hit in reach of the first group, every word on lane 2
  // and every other word on lane 1. Its hits repeat their offset, the
  // marker's does not, so each sublink still locks on the first marker.
  task automatic lock_dense_phase();
    lock_odd_lane(0, 3, 6);
    lock_series(0, 3, 2, 7);
    lock_odd_lane(1, 3, 6);
    lock_series(1, 3, 3, 9);
    lock_odd_lane(2, 2, 8);
    lock_series(2, 2, 1, 1);
    lock_odd_lane(3, 1, 7);
    lock_series(3, 1, 1, 2);
    lock_training("dense pattern on lanes 3, 3, 2 and 1", 3, 0);
  endtask

  // Two lone candidates on the odd lane at the first marker, so every
  // sublink waits for the second. The pattern is gone there in sublinks 0
  // to 2, and in sublink 3 it comes back at another word each time, which
  // only the candidates kept from the first group tell from the marker.
  task automatic lock_next_group_phase();
    int odd [3] = '{0, 2, 3};
    int words [3][3] = '{'{3, 5, 2}, '{4, 2, 6}, '{5, 3, 4}};
    lock_odd_lane(0, 3, 3);
    lock_hit(0, 3, 0, -2, lock_shift());
    lock_odd_lane(1, 1, 7);
    lock_hit(1, 1, 0, 3, lock_shift());
    lock_odd_lane(2, 0, 8);
    lock_hit(2, 0, 0, 3, lock_shift());
    lock_odd_lane(3, 1, 9);
    lock_hit(3, 1, 0, 3, lock_shift());
    lock_hit(3, 1, 1, 4, lock_shift());
    lock_hit(3, 1, 2, 5, lock_shift());
    lock_hit(3, 1, 3, 2, lock_shift());
    lock_training("two candidates at the first marker", 4, 0);

    // the same with the pattern back at another word in sublinks 0 to 2,
    // and the odd lane's marker 3 words old in sublink 3
    for (int k = 0; k < 3; k++) begin
      lock_odd_lane(k, odd[k], 9);
      for (int group = 0; group < 3; group++) begin
        lock_hit(k, odd[k], group, words[k][group], lock_shift());
      end
    end
    lock_odd_lane(3, 0, 3);
    lock_hit(3, 0, 0, -2, lock_shift());
    lock_training("two candidates at the first marker, another set", 4, 0);
  endtask

  // The pattern on lanes 0 to 2 of sublink 1 in one flit after the lock and
  // before the sublink's first marker slice: one realignment event
  task automatic lock_partial_phase();
    for (int k = 0; k < 4; k++) begin
      lock_skews(k, 0, 1, 2, 3);
    end
    for (int j = 0; j < 3; j++) begin
      lock_hit(1, j, 0, 24, 0);
    end
    lock_training("pattern on three lanes ahead of the first marker slice", 4, 1);
  endtask

  // Lane lock phases, after a run's own checks

  task automatic lock_begin();
    fresh_link(0);
    vectors_mode = 1'b0;
    vector_play = 1'b0;
    totals_fixed = 1'b0;
    acks_off = 1'b0;
    data_limit = -1;
  endtask

  task automatic lock_end();
    start_traffic(1024);
    wait_cycles(300);
    drain(3000);
    stop_far_end();
    end_checks(1'b1);
  endtask

  task automatic run_lock_odd_lanes();
    lock_begin();
    for (int round = 0; round < 5; round++) begin
      lock_far_phase(round, round == 3);
    end
    lock_two_lanes_phase();
    lock_end();
  endtask

  task automatic run_lock_candidates();
    lock_begin();
    lock_dense_phase();
    lock_next_group_phase();
    lock_partial_phase();
    lock_end();
  endtask
