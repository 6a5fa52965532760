// Lane deskew and lane map. Once all four lanes are locked, the next marker
// measures the lane skew: every lane that has shown the marker counts the valid
// words until the last lane shows it, and that count becomes its delay (0 to 3
// words) through a short history of flops. The deskewed lanes then pass the lane
// map into the slice register, with the marker flag set where all four lanes
// carry the marker.
module rxl_sublink_deskew (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  input  logic [255:0] block,
  input  logic [3:0]   block_locked,
  input  logic         block_valid,
  input  logic [7:0]   lane_map,
  output logic [255:0] slice,
  output logic         slice_marker,
  output logic         slice_valid,
  output logic         partial_marker,
  output logic         skew_error
);

  localparam logic [63:0] MARKER = 64'h4B1E_D2C3_87A5_F069;

  logic [3:0]  block_marker;
  logic [63:0] history [4][3];
  logic [2:0]  history_marker [4];
  logic [1:0]  locked_words;
  logic [3:0]  seen;
  logic [3:0]  seen_next;
  logic [1:0]  delay [4];
  logic [3:0]  delay_full;
  logic        deskewed;
  logic        measuring;
  logic [63:0] lane_word [4];
  logic [3:0]  lane_marker;
  logic [255:0] mapped;
  logic        accept;
  logic        history_clk;
  logic        slice_clk;

  // Marker on each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      block_marker[lane] = block[64*lane +: 64] == MARKER;
    end
  end

  // Skew measurement. The last lane to lock does so on its own marker, which
  // it does not pass on, while the other lanes can still show that marker for
  // three more words. So we measure only after three locked words, from the
  // next marker on.
  always_ff @(posedge clk) begin
    if (clear) begin
      locked_words <= 2'd0;
    end else if (block_valid && (&block_locked) && !(&locked_words)) begin
      locked_words <= locked_words + 2'd1;
    end
  end

  assign measuring = block_valid && (&block_locked) && (&locked_words) && !deskewed;
  assign seen_next = seen | block_marker;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delay_full[lane] = seen[lane] && delay[lane] == 2'd3;
    end
  end

  assign skew_error = measuring && (|delay_full);

  always_ff @(posedge clk) begin
    if (clear || skew_error) begin
      seen <= 4'b0;
      for (int lane = 0; lane < 4; lane++) begin
        delay[lane] <= 2'd0;
      end
    end else if (measuring) begin
      seen <= seen_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (seen[lane]) begin
          delay[lane] <= delay[lane] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      deskewed <= 1'b0;
    end else if (measuring && !skew_error && (&seen_next)) begin
      deskewed <= 1'b1;
    end
  end

  // Word history
  rxl_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      history[lane][0]        <= block[64*lane +: 64];
      history[lane][1]        <= history[lane][0];
      history[lane][2]        <= history[lane][1];
      history_marker[lane][0] <= block_marker[lane];
      history_marker[lane][1] <= history_marker[lane][0];
      history_marker[lane][2] <= history_marker[lane][1];
    end
  end

  // Deskewed lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (delay[lane])
        2'd0: begin
          lane_word[lane]   = block[64*lane +: 64];
          lane_marker[lane] = block_marker[lane];
        end
        2'd1: begin
          lane_word[lane]   = history[lane][0];
          lane_marker[lane] = history_marker[lane][0];
        end
        2'd2: begin
          lane_word[lane]   = history[lane][1];
          lane_marker[lane] = history_marker[lane][1];
        end
        default: begin
          lane_word[lane]   = history[lane][2];
          lane_marker[lane] = history_marker[lane][2];
        end
      endcase
    end
  end

  // Lane map
  always_comb begin
    for (int logical = 0; logical < 4; logical++) begin
      mapped[64*logical +: 64] = lane_word[lane_map[2*logical +: 2]];
    end
  end

  // Slice register
  assign accept = block_valid && deskewed;
  assign partial_marker = accept && (|lane_marker) && !(&lane_marker);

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
