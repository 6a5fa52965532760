// Inter-sublink deskew FIFO: 64 slices in four 64x64 macros, one per lane, with
// the marker flag of each entry in flops. The flags of the first two entries are
// registered for the top's release; they include a write made at the same edge
// but not a pop captured at that edge. A write into a full FIFO is dropped, and
// rd_en is ignored when the top's view of the FIFO holds no entry.
module rxl_sublink_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic [255:0] slice,
  input  logic         slice_marker,
  input  logic         slice_valid,
  input  logic         rd_en,
  output logic [3:0]   flags,
  output logic         overflow,
  output logic [255:0] read_data,
  output logic         read_data_valid
);

  logic [6:0]  count;
  logic [6:0]  count_next;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic        write_pending;
  logic        write_marker;
  logic        write_next;
  logic        read_request;
  logic        read_allowed;
  logic        read_allowed_next;
  logic        pop;
  logic        read_pending;
  logic [63:0] markers;
  logic [63:0] markers_written;
  logic        head_valid;
  logic        next_valid;
  logic        head_marker;
  logic        next_marker;
  logic [255:0] read_data_raw;
  logic        read_clk;

  // Occupancy at the next edge
  assign pop        = read_request && read_allowed;
  assign count_next = count + 7'(write_pending) - 7'(pop);
  assign write_next = slice_valid && !count_next[6];
  assign overflow   = slice_valid && count_next[6];

  assign write_pointer_next = write_pointer + 6'(write_pending);
  assign read_pointer_next  = read_pointer + 6'(pop);

  // The next pop may only take an entry that the flags have shown the top
  assign read_allowed_next = (count - 7'(pop)) != 7'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      count         <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      write_pending <= 1'b0;
      read_allowed  <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      write_pending <= write_next;
      read_allowed  <= read_allowed_next;
    end
  end

  // Read-enable register, with no logic in front of it
  always_ff @(posedge clk) begin
    read_request <= rd_en;
  end

  // Marker flags
  always_ff @(posedge clk) begin
    if (write_next) begin
      write_marker <= slice_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      markers[write_pointer] <= write_marker;
    end
  end

  always_comb begin
    markers_written = markers;
    if (write_pending) begin
      markers_written[write_pointer] = write_marker;
    end
  end

  assign head_valid  = count_next != 7'd0;
  assign next_valid  = count_next > 7'd1;
  assign head_marker = pop ? markers_written[read_pointer + 6'd1] : markers_written[read_pointer];
  assign next_marker = pop ? markers_written[read_pointer + 6'd2] : markers_written[read_pointer + 6'd1];

  always_ff @(posedge clk) begin
    if (clear) begin
      flags <= 4'b0;
    end else begin
      flags <= {next_marker && next_valid, next_valid, head_marker && head_valid, head_valid};
    end
  end

  // Macros, each fed from its own registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        write_clk;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data_n;
    logic        read_enable_request;
    logic        read_enable_allowed;
    logic [5:0]  read_address;

    rxl_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_next),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    // The write data register holds the complement, so that the flops'
    // inverting outputs drive the macro pins with no inverter between
    always_ff @(posedge write_clk) begin
      write_address <= write_pointer_next;
      write_data_n  <= ~slice[64*lane +: 64];
    end

    always_ff @(posedge clk) begin
      read_enable_request <= rd_en;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        write_enable        <= 1'b0;
        read_enable_allowed <= 1'b0;
        read_address        <= 6'd0;
      end else begin
        write_enable        <= write_next;
        read_enable_allowed <= read_allowed_next;
        read_address        <= read_pointer_next;
      end
    end

    rxl_rf64x64 u_ram (
      .clk           (clk),
      .port_reset_n  (port_reset_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (~write_data_n),
      .read_enable   (read_enable_request && read_enable_allowed),
      .read_address  (read_address),
      .read_data     (read_data_raw[64*lane +: 64])
    );
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending    <= pop;
      read_data_valid <= read_pending;
    end
  end

  rxl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_data_raw;
  end

endmodule
