// Register ring node on ring_clk. Every word passes through two registers, and
// the data word of a read frame for node 0 is replaced by the register value on
// its way out. Every command word leaves with its node field one less, modulo
// 128, so that the k-th node along a ring serves node k (positional
// addressing, release 2.1). The node also serves the ring side of both
// crossings. It copies its configuration into a held copy for the core's pull
// and copies the core's counter snapshot into the counter registers.
module rxl_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         config_request,
  output logic         config_idle,
  output logic [31:0]  held_lane_map,
  output logic [7:0]   held_slot_grant,
  output logic [3:0]   held_desc_grant,
  output logic [7:0]   held_replay_timeout,
  output logic         config_written,
  input  logic         snapshot_request,
  input  logic [127:0] snapshot,
  output logic         snapshot_idle
);

  // Must equal the demux partition's DESC_DEPTH
  localparam int unsigned DESC_DEPTH = 6;
  localparam logic [15:0] BLOCK_ID   = 16'h5258;

  logic             word_valid;
  logic [15:0]      word;
  logic             word_is_data;
  logic             word_is_command;
  logic [15:0]      word_forward;
  logic             command_write;
  logic [6:0]       command_node;
  logic [7:0]       command_address;
  logic             frame_hit;
  logic             register_listed;
  logic [15:0]      register_value;
  logic [3:0][7:0]  lane_map;
  logic [7:0]       slot_grant;
  logic [3:0]       desc_grant;
  logic [7:0]       replay_timeout;
  logic [7:0][15:0] counters;
  logic             config_write;
  logic             config_request_sync;
  logic             config_copy;
  logic             config_clk;
  logic             snapshot_request_sync;
  logic             snapshot_copy;
  logic             snapshot_load;
  logic             snapshot_clk;

  // Input word register. A valid word right after a command word is its data word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_is_data <= 1'b0;
      word         <= 16'd0;
    end else begin
      word_valid   <= ring_in_valid;
      word_is_data <= ring_in_valid && word_valid && !word_is_data;
      word         <= ring_in_data;
    end
  end

  // A valid word that is not a data word is a command word. It leaves with its
  // node field one less, modulo 128 (positional addressing).
  assign word_is_command = word_valid && !word_is_data;
  assign word_forward    = word_is_command ? {word[15], word[14:8] - 7'd1, word[7:0]} : word;

  // While the data word is in the input register, its command word is on
  // ring_out, with its node field already one less: a frame that arrived for
  // node 0 shows node 127 there.
  assign command_write   = ring_out_data[15];
  assign command_node    = ring_out_data[14:8];
  assign command_address = ring_out_data[7:0];
  assign frame_hit       = word_is_data && command_node == 7'd127;

  // Register map
  always_comb begin
    register_listed = 1'b1;
    register_value  = 16'd0;
    case (command_address)
      8'h00: register_value = {8'd0, lane_map[0]};
      8'h01: register_value = {8'd0, lane_map[1]};
      8'h02: register_value = {8'd0, lane_map[2]};
      8'h03: register_value = {8'd0, lane_map[3]};
      8'h04: register_value = {8'd0, slot_grant};
      8'h05: register_value = {12'd0, desc_grant};
      8'h06: register_value = {8'd0, replay_timeout};
      8'h10: register_value = counters[0];
      8'h11: register_value = counters[1];
      8'h12: register_value = counters[2];
      8'h13: register_value = counters[3];
      8'h14: register_value = counters[4];
      8'h15: register_value = counters[5];
      8'h16: register_value = counters[6];
      8'h17: register_value = counters[7];
      8'h1F: register_value = BLOCK_ID;
      default: register_listed = 1'b0;
    endcase
  end

  // Output word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_data  <= (frame_hit && !command_write && register_listed) ? register_value : word_forward;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_map       <= {4{8'hE4}};
      slot_grant     <= 8'h80;
      desc_grant     <= 4'(DESC_DEPTH);
      replay_timeout <= 8'h10;
    end else if (frame_hit && command_write) begin
      case (command_address)
        8'h00: lane_map[0] <= word[7:0];
        8'h01: lane_map[1] <= word[7:0];
        8'h02: lane_map[2] <= word[7:0];
        8'h03: lane_map[3] <= word[7:0];
        8'h04: slot_grant <= word[7:0];
        8'h05: desc_grant <= word[3:0];
        8'h06: replay_timeout <= word[7:0];
        default: ;
      endcase
    end
  end

  // A configuration write that no pull has copied yet. The core trains again
  // to take it, so that a write after a ring reset is never left unused.
  assign config_write = frame_hit && command_write && command_address <= 8'h06;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else if (config_write) begin
      config_written <= 1'b1;
    end else if (config_copy) begin
      config_written <= 1'b0;
    end
  end

  // Held copy for the configuration pull. Each acknowledge leaves as an
  // inverted idle flag, so that the core's synchronizer resets to busy.
  rxl_sync u_config_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  assign config_copy = config_request_sync && config_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_idle <= 1'b1;
    end else begin
      config_idle <= !config_request_sync;
    end
  end

  rxl_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_copy),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // A grant above its maximum is used as the maximum
  always_ff @(posedge config_clk) begin
    held_lane_map       <= lane_map;
    held_slot_grant     <= (slot_grant > 8'd128) ? 8'd128 : slot_grant;
    held_desc_grant     <= (desc_grant > 4'(DESC_DEPTH)) ? 4'(DESC_DEPTH) : desc_grant;
    held_replay_timeout <= replay_timeout;
  end

  // Counter copy from the core's snapshot
  rxl_sync u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  assign snapshot_copy = snapshot_request_sync && snapshot_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_idle <= 1'b1;
    end else begin
      snapshot_idle <= !snapshot_request_sync;
    end
  end

  // The gate also opens in reset, so that the counters read 0
  assign snapshot_load = snapshot_copy || !rst_n;

  rxl_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      counters <= snapshot;
    end
  end

endmodule
