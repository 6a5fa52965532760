// Lane lock, lane deskew and lane map of one sublink. While searching, the
// last ten valid words of each lane's marker hits are kept with their offsets.
// A marker group is taken when three or four lanes show a single hit within
// three words of each other. Those lanes lock at their hits, and a fourth lane
// with hits of its own locks at the one hit in reach of the group, preferring
// hits whose offset does not repeat. Where that still leaves several, the next
// group keeps only those seen again at the same age and offset. The ages of
// the hits give each lane's delay (0 to 3 words). The deskewed lanes then pass
// the lane map into the slice register, with the marker flag set where all
// four lanes carry the marker.
module rxl_sublink_deskew (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [3:0]   hit,
  input  logic [23:0]  hit_offset,
  output logic         load,
  output logic [23:0]  load_offset,
  input  logic [255:0] block,
  input  logic         block_valid,
  input  logic [7:0]   lane_map,
  output logic [255:0] slice,
  output logic         slice_marker,
  output logic         slice_valid,
  output logic         partial_marker,
  output logic         skew_error
);

  localparam logic [63:0] MARKER = 64'h4B1E_D2C3_87A5_F069;
  localparam int DEPTH = 10;
  localparam int TRIGGER_AGE = 6;

  logic            searching;
  logic [DEPTH-1:0] seen [4];
  logic [5:0]      seen_offset_held [4][DEPTH];
  logic [5:0]      seen_offset [4][DEPTH];
  logic [DEPTH-1:0] repeated [4];
  logic [DEPTH-1:0] same_offset [4];
  logic            record;
  logic            record_clk;
  logic [2:0]      holdoff;
  logic [3:0]      filled;

  logic [3:0]      single;
  logic [3:0]      in_group;
  logic [3:0]      trigger;
  logic [2:0]      group_size;
  logic [3:0]      age [4];
  logic [3:0]      youngest;
  logic [1:0]      other;
  logic [DEPTH-1:0] reach;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] lone;
  logic [DEPTH-1:0] choice;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] final_choice;
  logic            pending;
  logic [1:0]      pending_lane;
  logic [DEPTH-1:0] pending_seen;
  logic [5:0]      pending_offset [DEPTH];
  logic            decide;
  logic            take_group;
  logic            ambiguous;
  logic            unique_choice;
  logic [3:0]      other_age;
  logic [3:0]      newest_age;

  logic [1:0]      settle;
  logic            settled;
  logic            confirmed;
  logic [63:0]     history_first_n [4];
  logic [63:0]     history_second [4];
  logic [63:0]     history_third_n [4];
  logic [1:0]      delay [4];
  logic [63:0]     even_word_n [4];
  logic [63:0]     odd_word [4];
  logic [63:0]     lane_word [4];
  logic [3:0]      lane_marker;
  logic [255:0]    mapped;
  logic            accept;
  logic            history_clk;
  logic            slice_clk;

  function automatic logic exactly_one(input logic [DEPTH-1:0] bits);
    logic any;
    logic more;
    any  = 1'b0;
    more = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      more = more | (any & bits[k]);
      any  = any | bits[k];
    end
    return any && !more;
  endfunction

  function automatic logic [3:0] first_set(input logic [DEPTH-1:0] bits);
    first_set = 4'd0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (bits[k]) begin
        first_set = 4'(k);
      end
    end
  endfunction

  // Hit history, newest at age 0
  assign record = word_valid && searching;

  rxl_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record || clear),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (clear) begin
        seen[lane] <= '0;
      end else begin
        seen[lane] <= {seen[lane][DEPTH-2:0], hit[lane]};
      end
      seen_offset_held[lane][0] <= hit_offset[6*lane +: 6];
      for (int k = 1; k < DEPTH; k++) begin
        seen_offset_held[lane][k] <= ~seen_offset_held[lane][k-1];
      end
    end
  end

  // The offsets at odd ages are held as their complement, so that each age
  // loads from the inverting output of the one before with no inverter
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < DEPTH; k++) begin
        seen_offset[lane][k] = (k % 2 == 1) ? ~seen_offset_held[lane][k] : seen_offset_held[lane][k];
      end
    end
  end

  // An entry is marked once another hit of its lane shares its offset. The
  // newest entry is compared with the rest as it moves to age 1.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 1; k < DEPTH; k++) begin
        same_offset[lane][k] = seen[lane][0] && seen[lane][k] && seen_offset[lane][0] == seen_offset[lane][k];
      end
      same_offset[lane][0] = 1'b0;
    end
  end

  always_ff @(posedge record_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      repeated[lane][0] <= 1'b0;
      repeated[lane][1] <= |same_offset[lane];
      for (int k = 2; k < DEPTH; k++) begin
        repeated[lane][k] <= repeated[lane][k-1] | same_offset[lane][k-1];
      end
    end
  end

  // Marker group
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      single[lane]   = exactly_one(seen[lane]);
      in_group[lane] = single[lane] && (|seen[lane][TRIGGER_AGE:TRIGGER_AGE-3]);
      trigger[lane]  = single[lane] && seen[lane][TRIGGER_AGE];
      age[lane]      = first_set(seen[lane]);
    end
    group_size = 3'(in_group[0]) + 3'(in_group[1]) + 3'(in_group[2]) + 3'(in_group[3]);
    youngest = 4'(TRIGGER_AGE);
    other = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_group[lane] && age[lane] < youngest) begin
        youngest = age[lane];
      end
      if (!in_group[lane]) begin
        other = 2'(lane);
      end
    end
  end

  // The fourth lane's hits within three words of every lane of the group
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      reach[k]      = k >= TRIGGER_AGE - 3 && k <= int'(youngest) + 3;
      candidates[k] = reach[k] && seen[other][k];
      lone[k]       = candidates[k] && !repeated[other][k];
      kept[k]       = pending_seen[k] && seen_offset[other][k] == pending_offset[k];
    end
    choice = (|lone) ? lone : candidates;
    final_choice = (pending && pending_lane == other && |(choice & kept)) ? (choice & kept) : choice;
    unique_choice = exactly_one(final_choice);
  end

  // A group is judged only once all ten words were seen since the search
  // started, so that one cut by the start is not read as a lane skew.
  assign decide     = record && holdoff == 3'd0 && filled == 4'(DEPTH) && (|trigger) && group_size >= 3'd3;
  assign take_group = decide && (group_size == 3'd4 || unique_choice);
  assign ambiguous  = decide && group_size == 3'd3 && |candidates && !unique_choice;
  assign skew_error = decide && group_size == 3'd3 && !(|candidates);

  // Lock: offsets and delays from the ages of the chosen hits
  assign other_age = first_set(final_choice);

  always_comb begin
    newest_age = youngest;
    if (group_size == 3'd3 && other_age < newest_age) begin
      newest_age = other_age;
    end
  end

  assign load = take_group;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_offset[6*lane +: 6] = (in_group[lane] || group_size == 3'd4) ? seen_offset[lane][age[lane]]
                                                                          : seen_offset[lane][other_age];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      searching <= 1'b1;
      pending   <= 1'b0;
      holdoff   <= 3'd0;
      filled    <= 4'd0;
    end else begin
      if (record && filled != 4'(DEPTH)) begin
        filled <= filled + 4'd1;
      end
      if (take_group) begin
        searching <= 1'b0;
      end
      if (take_group || skew_error) begin
        pending <= 1'b0;
      end else if (ambiguous) begin
        pending <= 1'b1;
      end
      if (decide) begin
        holdoff <= 3'd7;
      end else if (record && holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ambiguous) begin
      pending_lane <= other;
      pending_seen <= final_choice;
      for (int k = 0; k < DEPTH; k++) begin
        pending_offset[k] <= seen_offset[other][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (in_group[lane] || group_size == 3'd4) begin
          delay[lane] <= 2'(age[lane] - newest_age);
        end else begin
          delay[lane] <= 2'(other_age - newest_age);
        end
      end
    end
  end

  // The first block after the lock still has the old offset, and the
  // history needs three more before the longest delay holds locked words.
  always_ff @(posedge clk) begin
    if (clear || searching) begin
      settle  <= 2'd0;
      settled <= 1'b0;
    end else if (block_valid && !settled) begin
      settle  <= settle + 2'd1;
      settled <= &settle;
    end
  end

  // Word history
  rxl_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  // Every other stage holds the complement, so that each stage loads from the
  // inverting output of the one before with no inverter between
  always_ff @(posedge history_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      history_first_n[lane] <= ~block[64*lane +: 64];
      history_second[lane]  <= ~history_first_n[lane];
      history_third_n[lane] <= ~history_second[lane];
    end
  end

  // Deskewed lanes
  // The even delays are chosen as a complement and the odd ones as they are,
  // which is how the flops' inverting outputs give them, so that only the
  // last choice inverts.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      even_word_n[lane] = delay[lane][1] ? ~history_second[lane] : ~block[64*lane +: 64];
      odd_word[lane]    = delay[lane][1] ? ~history_third_n[lane] : ~history_first_n[lane];
      lane_word[lane]   = delay[lane][0] ? odd_word[lane] : ~even_word_n[lane];
      lane_marker[lane] = lane_word[lane] == MARKER;
    end
  end

  // Lane map
  always_comb begin
    for (int logical = 0; logical < 4; logical++) begin
      mapped[64*logical +: 64] = lane_word[lane_map[2*logical +: 2]];
    end
  end

  // Slice register. Until the sublink has passed its first marker slice, a
  // slice with the marker on three lanes shows a lane locked on data.
  assign accept = block_valid && settled;
  assign partial_marker = accept && !confirmed
                        && (3'(lane_marker[0]) + 3'(lane_marker[1]) + 3'(lane_marker[2]) + 3'(lane_marker[3]) == 3'd3);

  always_ff @(posedge clk) begin
    if (clear) begin
      confirmed <= 1'b0;
    end else if (accept && &lane_marker) begin
      confirmed <= 1'b1;
    end
  end

  rxl_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice        <= mapped;
    slice_marker <= &lane_marker;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= accept;
    end
  end

endmodule
