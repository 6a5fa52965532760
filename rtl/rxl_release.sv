// Group release of the four deskew FIFOs. Under skew the sublinks can start
// their FIFOs at different markers, so a training first discards every head
// until all four have shown a marker within a window of 64 cycles. From the
// next marker on it discards the heads that are not markers, pops the four
// markers together and then pops all four FIFOs whenever all four hold an
// entry. For a FIFO popped in the cycle before, the second entry's flags are
// used, because the flags do not yet show that pop. A window that closes
// without all four, after every sublink has shown a marker in the search,
// means that a sublink lost its marker, and is reported as marker_lost.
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
  logic [3:0] marker_shown;
  logic [5:0] window;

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

  // Marker search. The markers of one group reach the heads at most 62 cycles
  // apart, the most skew that the FIFOs absorb. With markers at least 128 words
  // apart, the first marker of the next group comes 66 cycles or more after the
  // first of this one, so a window of 64 cycles never holds two groups.
  always_ff @(posedge clk) begin
    if (!rst_n || !aligning) begin
      searching        <= 1'b1;
      marker_discarded <= 4'b0;
      marker_seen      <= 4'b0;
      marker_shown     <= 4'b0;
      window           <= 6'd0;
    end else begin
      searching        <= searching && !(&marker_seen);
      marker_discarded <= {4{searching}} & marker_at_head;
      marker_shown     <= marker_shown | marker_discarded;
      if (marker_seen == 4'b0 || &window) begin
        marker_seen <= marker_discarded;
        window      <= 6'd0;
      end else begin
        marker_seen <= marker_seen | marker_discarded;
        window      <= window + 6'd1;
      end
    end
  end

  // Once each sublink has shown a marker, every later group reaches the heads
  // within one window. A sublink whose lane slipped after its first marker
  // slice writes that group as data, and without this event the search would
  // wait for it until a core reset.
  assign marker_lost = searching && (&window) && !(&marker_seen) && (&(marker_shown | marker_seen));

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
