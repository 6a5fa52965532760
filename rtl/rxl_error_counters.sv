// Error counters and the core side of their snapshot crossing. The counters
// saturate at 0xFFFF. A snapshot is taken whenever the ring's acknowledge is
// low and held while the request is high, so the ring copies a stable word.
module rxl_error_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   events,
  input  logic         ring_idle,
  output logic         snapshot_request,
  output logic [127:0] snapshot
);

  logic [7:0]        event_seen;
  logic [7:0][15:0]  count;
  logic              ring_idle_sync;
  logic              snapshot_take;
  logic              snapshot_load;
  logic              snapshot_clk;

  // Event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= 8'd0;
    end else begin
      event_seen <= events;
    end
  end

  // Saturating counters
  for (genvar index = 0; index < 8; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[index] <= 16'd0;
      end else if (event_seen[index] && count[index] != 16'hFFFF) begin
        count[index] <= count[index] + 16'd1;
      end
    end
  end

  // Snapshot handshake. The synchronizer resets to "not idle", so after a core
  // reset the request waits for a fresh view of the ring's acknowledge.
  rxl_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_idle),
    .sync_out (ring_idle_sync)
  );

  assign snapshot_take = !snapshot_request && ring_idle_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= snapshot_request ? ring_idle_sync : snapshot_take;
    end
  end

  // The snapshot has no reset and holds still in reset, because the ring may
  // still be copying it when a core reset drops the request.
  assign snapshot_load = snapshot_take && rst_n;

  rxl_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
