// Commit stage: descriptor writes, the open packet and the slot chain.
// Only one packet is open at a time. It ends at its length, or is cut short at
// a header, an invalid sector or a flit that finds no free slot, and its queue
// entry is then completed with the length actually stored. Only sectors of kept
// descriptors count as pending, so a slot whose packets were refused drains.
module rxl_demux_commit #(
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       commit_accept,
  input  logic                       commit_take,
  input  logic [6:0]                 commit_slot,
  input  logic [7:0][6:0]            channel_headers,
  input  logic [6:0][5:0]            header_length,
  input  logic [6:0]                 header_opening,
  input  logic [2:0]                 first_boundary,
  input  logic [5:0]                 open_remaining_next,
  input  logic [2:0]                 open_count_next,
  input  logic [7:0][6:0]            channel_keep,
  input  logic [7:0][DEPTH-1:0]      channel_open_position,
  output logic [7:0]                 update,
  output logic [DEPTH-1:0]           update_position,
  output logic [5:0]                 update_length,
  output logic                       link_enable,
  output logic [6:0]                 link_slot,
  output logic [6:0]                 link_next,
  output logic                       settle_take,
  output logic [6:0]                 settle_slot,
  output logic [2:0]                 settle_count,
  output logic                       err_desc
);

  logic             open;
  logic [7:0]       open_channel;
  logic [DEPTH-1:0] open_position;
  logic [5:0]       open_remaining;
  logic [5:0]       open_count;
  logic [6:0]       last_slot;
  logic [6:0]       headers;
  logic [6:0]       keep;
  logic [2:0]       consumed;
  logic             ends;
  logic             closing;
  logic [6:0]       final_count;
  logic             opening_kept;
  logic [7:0]       opening_channel;
  logic [DEPTH-1:0] opening_position;
  logic [6:0]       stored;
  logic [2:0]       stored_count;

  // Headers and kept descriptors over all channels
  always_comb begin
    headers = '0;
    keep = '0;
    opening_position = '0;
    for (int v = 0; v < 8; v++) begin
      headers = headers | channel_headers[v];
      keep = keep | channel_keep[v];
      opening_channel[v] = (channel_headers[v] & header_opening) != 7'd0;
      opening_position = opening_position | channel_open_position[v];
    end
  end

  assign opening_kept = (header_opening & keep) != 7'd0;

  // Open packet in this flit
  always_comb begin
    if (open_remaining < 6'(first_boundary)) begin
      consumed = open_remaining[2:0];
    end else begin
      consumed = first_boundary;
    end
  end

  assign ends = !commit_take || first_boundary != 3'd7 || open_remaining <= 6'd7;
  assign closing = commit_accept && open && ends;
  assign final_count = 7'(open_count) + (commit_take ? 7'(consumed) : 7'd0);

  assign update = closing ? open_channel : 8'd0;
  assign update_position = open_position;
  assign update_length = 6'(final_count - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (commit_accept) begin
      open <= opening_kept || (open && !ends);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_accept && opening_kept) begin
      open_channel <= opening_channel;
      open_position <= opening_position;
      open_remaining <= open_remaining_next;
      open_count <= 6'(open_count_next);
    end else if (commit_accept && open && !ends) begin
      open_remaining <= open_remaining - 6'd7;
      open_count <= open_count + 6'd7;
    end
  end

  // Sectors kept in the slot
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      stored[k] = open && 3'(k) < consumed;
      for (int h = 0; h <= k; h++) begin
        stored[k] = stored[k] | (keep[h] && 6'(k - h) <= header_length[h]);
      end
    end
  end

  always_comb begin
    stored_count = 3'd0;
    for (int k = 0; k < 7; k++) begin
      stored_count = stored_count + 3'(stored[k]);
    end
  end

  // Slot chain in arrival order
  assign link_enable = commit_take;
  assign link_slot = last_slot;
  assign link_next = commit_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 7'd0;
    end else if (commit_take) begin
      last_slot <= commit_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_take <= 1'b0;
      err_desc <= 1'b0;
    end else begin
      settle_take <= commit_take;
      err_desc <= (headers & ~keep) != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    settle_slot <= commit_slot;
    settle_count <= stored_count;
  end

endmodule
