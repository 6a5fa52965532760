// Group release of the four deskew FIFOs. While aligning we discard every
// head that is not a marker and pop the four markers together; once aligned
// we pop all four FIFOs whenever all four hold an entry. The flags are one pop
// behind, so for a FIFO popped in the cycle before we read the second entry's
// flags. Released flits are tracked until their slices reach the sublink pins.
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

  // Effective heads
  assign entry_valid    = (popped & next_valid) | (~popped & head_valid);
  assign entry_marker   = (popped & next_marker) | (~popped & head_marker);
  assign marker_at_head = entry_valid & entry_marker;

  assign all_valid   = &entry_valid;
  assign all_markers = &marker_at_head;
  assign any_marker  = |marker_at_head;

  // Read enables go straight to the sublinks' read-enable registers
  for (genvar k = 0; k < 4; k++) begin : g_pop
    assign rd_en[k] = (aligned && all_valid) || (aligning && entry_valid[k] && (!entry_marker[k] || all_markers));
  end

  assign align_done    = aligning && all_markers;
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
