// Descriptor queue of one virtual channel.
// The headers of a flit are written at the tail in sector order as far as
// there is room, and the rest are refused. The open packet's entry is completed
// later through the update port. Pointers are one-hot to keep the head read and
// the tail rotation shallow at any depth.
module rxl_demux_queue #(
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       headers,
  input  logic [6:0][6:0]  ranks,
  input  logic [2:0]       arrivals,
  input  logic [6:0]       slot,
  input  logic [6:0][5:0]  lengths,
  input  logic [6:0]       completes,
  input  logic [6:0]       opening,
  input  logic             update,
  input  logic [DEPTH-1:0] update_position,
  input  logic [5:0]       update_length,
  input  logic             pop,
  output logic [6:0]       keep,
  output logic [DEPTH-1:0] open_position,
  output logic [6:0]       head_slot,
  output logic [2:0]       head_bank,
  output logic [5:0]       head_length,
  output logic             head_ready,
  output logic             next_ready
);

  logic [3:0]                 count;
  logic [DEPTH-1:0]           head;
  logic [DEPTH-1:0]           tail;
  logic [6:0]                 room;
  logic [4:0]                 total;
  logic [2:0]                 kept;
  logic [3:0]                 filled;
  logic [7:0][DEPTH-1:0]      tail_rotated;
  logic [6:0][DEPTH-1:0]      position;
  logic [DEPTH-1:0]           head_following;
  logic [DEPTH-1:0]           write;
  logic [DEPTH-1:0]           update_hit;
  logic [DEPTH-1:0][2:0]      write_bank;
  logic [DEPTH-1:0][5:0]      write_length;
  logic [DEPTH-1:0]           write_done;
  logic [DEPTH-1:0][6:0]      entry_slot;
  logic [DEPTH-1:0][2:0]      entry_bank;
  logic [DEPTH-1:0][5:0]      entry_length;
  logic [DEPTH-1:0]           entry_done;

  // Headers that fit, in sector order
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      room[r] = 5'(count) + 5'(r) < 5'(DEPTH);
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      keep[i] = headers[i] && (ranks[i] & room) != 7'd0;
    end
  end

  // Occupancy after this flit's headers
  assign total = 5'(count) + 5'(arrivals);

  always_comb begin
    if (total > 5'(DEPTH)) begin
      filled = 4'(DEPTH);
      kept = 3'(4'(DEPTH) - count);
    end else begin
      filled = 4'(total);
      kept = arrivals;
    end
  end

  // Entry of each header
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int e = 0; e < DEPTH; e++) begin
        tail_rotated[r][e] = tail[(e + 8 * DEPTH - r) % DEPTH];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      position[i] = '0;
      for (int r = 0; r < 7; r++) begin
        position[i] = position[i] | (ranks[i][r] ? tail_rotated[r] : '0);
      end
    end
  end

  always_comb begin
    open_position = '0;
    for (int i = 0; i < 7; i++) begin
      if (opening[i] && headers[i]) begin
        open_position = position[i];
      end
    end
  end

  // Entry writes
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write[e] = 1'b0;
      write_bank[e] = 3'd0;
      write_length[e] = 6'd0;
      write_done[e] = 1'b0;
      for (int i = 0; i < 7; i++) begin
        if (keep[i] && position[i][e]) begin
          write[e] = 1'b1;
          write_bank[e] = 3'(i);
          write_length[e] = lengths[i];
          write_done[e] = completes[i];
        end
      end
      update_hit[e] = update & update_position[e];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       start_clk;
    logic       state_clk;
    logic [6:0] stored_slot;
    logic [2:0] stored_bank;
    logic [5:0] stored_length;
    logic       stored_done;

    rxl_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (write[e]),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    rxl_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (write[e] | update_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge start_clk) begin
      stored_slot <= slot;
      stored_bank <= write_bank[e];
    end

    always_ff @(posedge state_clk) begin
      stored_length <= update_hit[e] ? update_length : write_length[e];
      stored_done <= update_hit[e] | write_done[e];
    end

    assign entry_slot[e] = stored_slot;
    assign entry_bank[e] = stored_bank;
    assign entry_length[e] = stored_length;
    assign entry_done[e] = stored_done;
  end

  // Head read
  assign head_following = {head[DEPTH-2:0], head[DEPTH-1]};

  always_comb begin
    head_slot = 7'd0;
    head_bank = 3'd0;
    head_length = 6'd0;
    for (int e = 0; e < DEPTH; e++) begin
      head_slot = head_slot | ({7{head[e]}} & entry_slot[e]);
      head_bank = head_bank | ({3{head[e]}} & entry_bank[e]);
      head_length = head_length | ({6{head[e]}} & entry_length[e]);
    end
  end

  assign head_ready = count != 4'd0 && (head & entry_done) != '0;
  assign next_ready = count > 4'd1 && (head_following & entry_done) != '0;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      count <= filled - 4'(pop);
      tail <= tail_rotated[kept];
      if (pop) begin
        head <= head_following;
      end
    end
  end

endmodule
