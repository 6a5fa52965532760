// The sublink partition takes the four PHY lanes of one sublink at its south
// edge, aligns and deskews them, and queues each slice in the inter-sublink
// deskew FIFO. A popped slice leaves at the north edge with its partial CRC.
// Every port is registered with nothing but wire between pin and register.
module rxl_sublink (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [255:0] phy_data,
  input  logic         phy_valid,
  input  logic [7:0]   lane_map,
  input  logic         retrain,
  input  logic         rd_en,
  output logic [3:0]   flags,
  output logic [255:0] slice,
  output logic [31:0]  crc,
  output logic         realign,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         reset_n;
  logic         retrain_request;
  logic         word_valid;
  logic [7:0]   lane_map_held;
  logic         link_clear;
  logic [3:0]   hit;
  logic [23:0]  hit_offset;
  logic         load;
  logic [23:0]  load_offset;
  logic [255:0] block;
  logic         block_valid;
  logic [255:0] deskewed_slice;
  logic         deskewed_marker;
  logic         deskewed_valid;
  logic         partial_marker;
  logic         skew_error;
  logic         overflow;
  logic [255:0] read_data;
  logic         read_data_valid;

  // Boundary input registers
  always_ff @(posedge core_clk) begin
    reset_n         <= rst_n;
    retrain_request <= retrain;
    word_valid      <= phy_valid;
    lane_map_held   <= lane_map;
  end

  assign link_clear = !reset_n || retrain_request;

  // Block alignment (E1, E2)
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rxl_sublink_aligner u_aligner (
      .clk         (core_clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .lane_data   (phy_data[64*lane +: 64]),
      .word_valid  (word_valid),
      .load        (load),
      .load_offset (load_offset[6*lane +: 6]),
      .hit         (hit[lane]),
      .hit_offset  (hit_offset[6*lane +: 6]),
      .block       (block[64*lane +: 64])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= word_valid;
    end
  end

  // Lane lock, deskew and lane map (E3)
  rxl_sublink_deskew u_deskew (
    .clk            (core_clk),
    .clear          (link_clear),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .hit            (hit),
    .hit_offset     (hit_offset),
    .load           (load),
    .load_offset    (load_offset),
    .block          (block),
    .block_valid    (block_valid),
    .lane_map       (lane_map_held),
    .slice          (deskewed_slice),
    .slice_marker   (deskewed_marker),
    .slice_valid    (deskewed_valid),
    .partial_marker (partial_marker),
    .skew_error     (skew_error)
  );

  // Deskew FIFO (E4 to E8)
  rxl_sublink_fifo u_fifo (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .port_reset_n    (rst_n),
    .clear           (link_clear),
    .scan_en         (scan_en),
    .slice           (deskewed_slice),
    .slice_marker    (deskewed_marker),
    .slice_valid     (deskewed_valid),
    .rd_en           (rd_en),
    .flags           (flags),
    .overflow        (overflow),
    .read_data       (read_data),
    .read_data_valid (read_data_valid)
  );

  // Slice and partial CRC (E9)
  rxl_sublink_crc u_crc (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .data       (read_data),
    .data_valid (read_data_valid),
    .slice      (slice),
    .crc        (crc)
  );

  // Realignment pulse
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      realign <= 1'b0;
    end else begin
      realign <= overflow || partial_marker || skew_error;
    end
  end

  // The chains are stitched after synthesis
  assign scan_out = 4'b0;

  // Spare cells for a metal-only fix: 16 groups of ten cells, one core_clk
  // flop each (specification, section "Spare cells")
  localparam int SPARE_GROUPS = 16;
  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
    rxl_spare_group #(.CLOCKS(1), .XORS(2), .AO221S(0)) u_group (.clk(core_clk));
  end

endmodule
