// Beat sequencer and read pipeline towards the switch bus.
// A beat from (slot, bank b) reads banks b to 6 of the slot and banks 0 to b-1
// of the next slot, taken from the next-slot table in the same cycle, and the
// next beat starts at (next slot, b). Only the banks that hold sectors of the
// beat are read. A new packet is granted in the cycle of the previous packet's
// last beat, so packets follow each other without a gap.
module rxl_demux_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pick_valid,
  input  logic [2:0]      pick_channel,
  input  logic [6:0]      pick_slot,
  input  logic [2:0]      pick_bank,
  input  logic [5:0]      pick_length,
  input  logic [6:0]      next_slot,
  output logic            pick_enable,
  output logic [6:0]      lookup_slot,
  output logic [6:0]      read_enable_next,
  output logic [6:0][6:0] read_slot_next,
  output logic            sent_first_valid,
  output logic [6:0]      sent_first_slot,
  output logic [2:0]      sent_first_count,
  output logic            sent_second_valid,
  output logic [6:0]      sent_second_slot,
  output logic [2:0]      sent_second_count,
  output logic [2:0]      rotation,
  output logic            sector_enable,
  output logic            sw_valid,
  output logic [2:0]      sw_vc,
  output logic            sw_sop,
  output logic            sw_eop,
  output logic [2:0]      sw_count
);

  logic       beat_active;
  logic [2:0] beat_channel;
  logic [6:0] beat_slot;
  logic [2:0] beat_bank;
  logic [6:0] beat_remaining;
  logic       beat_first;
  logic       beat_last;
  logic [2:0] beat_count;
  logic [2:0] room;
  logic [2:0] first_count;

  logic       read_valid;
  logic [2:0] read_channel;
  logic       read_first;
  logic       read_last;
  logic [2:0] read_count;

  logic       cross_valid;
  logic [2:0] cross_channel;
  logic       cross_first;
  logic       cross_last;
  logic [2:0] cross_count;

  // Beat stage
  assign pick_enable = !beat_active || beat_last;
  assign lookup_slot = beat_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_channel <= 3'd0;
      beat_remaining <= 7'd0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (pick_valid) begin
      beat_active <= 1'b1;
      beat_channel <= pick_channel;
      beat_remaining <= 7'(pick_length) + 7'd1;
      beat_first <= 1'b1;
      beat_last <= pick_length < 6'd7;
    end else if (beat_active && !beat_last) begin
      beat_remaining <= beat_remaining - 7'd7;
      beat_first <= 1'b0;
      beat_last <= beat_remaining <= 7'd14;
    end else begin
      beat_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      beat_slot <= pick_slot;
      beat_bank <= pick_bank;
    end else if (beat_active && !beat_last) begin
      beat_slot <= next_slot;
    end
  end

  // Sectors of the beat in each slot
  assign beat_count = beat_last ? beat_remaining[2:0] : 3'd7;
  assign room = 3'd7 - beat_bank;
  assign first_count = beat_count < room ? beat_count : room;

  // Bank reads
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (3'(j) >= beat_bank) begin
        read_enable_next[j] = beat_active && 3'(j) - beat_bank < beat_count;
        read_slot_next[j] = beat_slot;
      end else begin
        read_enable_next[j] = beat_active && 3'(j) + room < beat_count;
        read_slot_next[j] = next_slot;
      end
    end
  end

  // Sent sectors, for the slot counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_first_valid <= 1'b0;
      sent_second_valid <= 1'b0;
    end else begin
      sent_first_valid <= beat_active;
      sent_second_valid <= beat_active && beat_count != first_count;
    end
  end

  always_ff @(posedge clk) begin
    sent_first_slot <= beat_slot;
    sent_first_count <= first_count;
    sent_second_slot <= next_slot;
    sent_second_count <= beat_count - first_count;
  end

  // Read and crossbar stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_channel <= 3'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_count <= 3'd0;
      cross_valid <= 1'b0;
      cross_channel <= 3'd0;
      cross_first <= 1'b0;
      cross_last <= 1'b0;
      cross_count <= 3'd0;
    end else begin
      read_valid <= beat_active;
      read_channel <= beat_channel;
      read_first <= beat_first;
      read_last <= beat_last;
      read_count <= beat_count;
      cross_valid <= read_valid;
      cross_channel <= read_channel;
      cross_first <= read_first;
      cross_last <= read_last;
      cross_count <= read_count;
    end
  end

  always_ff @(posedge clk) begin
    rotation <= beat_bank;
  end

  assign sector_enable = cross_valid;

  // Switch bus control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
      sw_vc <= 3'd0;
      sw_sop <= 1'b0;
      sw_eop <= 1'b0;
      sw_count <= 3'd0;
    end else begin
      sw_valid <= cross_valid;
      sw_vc <= cross_channel;
      sw_sop <= cross_first;
      sw_eop <= cross_last;
      sw_count <= cross_count;
    end
  end

endmodule
