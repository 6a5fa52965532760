// Group release of the four deskew FIFOs. Under skew the sublinks can start
// their FIFOs at different markers, so a training first discards every head
// until all four have shown a marker head within one search window. A window
// opens at a marker head and closes once a sublink that showed a marker head
// in it has discarded 63 more heads, so it is counted in words and not in
// cycles, and gaps in phy_valid do not close it early. From the next marker
// on the release discards the heads that are not markers, pops the four
// markers together and then pops all four FIFOs whenever all four hold an
// entry. For a FIFO popped in the cycle before, the second entry's flags are
// used, because the flags do not yet show that pop. A sublink that discards
// heads through a window that closes without its marker head, after it has
// shown a marker head or after it did so through an earlier window of the
// search, has lost its markers, and this is reported as marker_lost.
module rxl_release (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       aligning,
  input  logic       aligned,
  input  logic [3:0] head_valid,
  input  logic [3:0] head_marker,
  input  logic [3:0] next_valid,
  input  logic [3:0] next_marker,
  output logic [3:0] rd_en,
  output logic       align_done,
  output logic       mixed_markers,
  output logic       marker_lost,
  output logic       flit_valid
);

  logic [3:0] popped;
  logic [3:0] entry_valid;
  logic [3:0] entry_marker;
  logic [3:0] marker_at_head;
  logic       all_valid;
  logic       all_markers;
  logic       any_marker;
  logic       flit_release;
  logic [3:0] flit_pipe;
  logic       searching;
  logic [3:0] marker_discarded;
  logic [3:0] marker_seen;
  logic [3:0] head_discarded;
  logic [3:0] discarded_in_window;
  logic [3:0] suspect;
  logic [5:0] words [4];
  logic [3:0] words_full;
  logic       window_close;

  // Effective heads
  assign entry_valid    = (popped & next_valid) | (~popped & head_valid);
  assign entry_marker   = (popped & next_marker) | (~popped & head_marker);
  assign marker_at_head = entry_valid & entry_marker;

  assign all_valid   = &entry_valid;
  assign all_markers = &marker_at_head;
  assign any_marker  = |marker_at_head;

  // Read enables go straight to the sublinks' read-enable registers
  for (genvar k = 0; k < 4; k++) begin : g_pop
    assign rd_en[k] = (aligned && all_valid) || (aligning && entry_valid[k] && (searching || !entry_marker[k] || all_markers));
  end

  assign align_done    = aligning && !searching && all_markers;
  assign mixed_markers = aligned && all_valid && any_marker && !all_markers;
  assign flit_release  = aligned && all_valid && !any_marker;

  // Own copy of the last release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 4'b0;
    end else begin
      popped <= rd_en;
    end
  end

  // Marker search. The markers of one group reach the heads within 60 words
  // of each other, the most skew that the FIFOs absorb, counted in the words
  // of the earliest sublink. With markers at least 128 words apart, a
  // sublink's marker head of the next group comes 128 words after its marker
  // head of this one, while the others are at most 60 words behind it. So a
  // window that closes when a sublink in it is 63 words past its own marker
  // head holds every marker head of one group and none of another, whatever
  // the gaps in phy_valid.
  for (genvar k = 0; k < 4; k++) begin : g_words
    assign words_full[k] = &words[k];
  end

  assign window_close = |(marker_seen & words_full);

  always_ff @(posedge clk) begin
    if (!rst_n || !aligning) begin
      searching           <= 1'b1;
      marker_discarded    <= 4'b0;
      head_discarded      <= 4'b0;
      marker_seen         <= 4'b0;
      discarded_in_window <= 4'b0;
      suspect             <= 4'b0;
      for (int k = 0; k < 4; k++) begin
        words[k] <= 6'd0;
      end
    end else begin
      searching        <= searching && !(&marker_seen);
      marker_discarded <= {4{searching}} & marker_at_head;
      head_discarded   <= {4{searching}} & entry_valid;
      suspect          <= suspect | marker_discarded
                        | ({4{window_close}} & discarded_in_window & ~marker_seen);
      if (marker_seen == 4'b0 || window_close) begin
        marker_seen         <= marker_discarded;
        discarded_in_window <= head_discarded;
        for (int k = 0; k < 4; k++) begin
          words[k] <= 6'd0;
        end
      end else begin
        marker_seen         <= marker_seen | marker_discarded;
        discarded_in_window <= discarded_in_window | head_discarded;
        for (int k = 0; k < 4; k++) begin
          if (marker_seen[k] && head_discarded[k]) begin
            words[k] <= words[k] + 6'd1;
          end
        end
      end
    end
  end

  // A sublink that has shown a marker head shows one in every later window,
  // and one locked on a group discards data through at most one window before
  // its first marker slice. So a sublink that discards heads through a window
  // that closes without its marker head, once it has shown a marker head or
  // once it did so through an earlier window, has lost its markers: a lane
  // slipped after its first marker slice, or two or more lanes slipped
  // together after its lock. Without this event the search would wait for it
  // until a core reset.
  assign marker_lost = searching && window_close && |(discarded_in_window & ~marker_seen & suspect);

  // The popped slices leave the sublinks four cycles after the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_pipe <= 4'b0;
    end else begin
      flit_pipe <= {flit_pipe[2:0], flit_release};
    end
  end

  assign flit_valid = flit_pipe[3];

endmodule
