// Header analysis of the flit in the claim stage.
// Each header becomes a descriptor whose length is cut at the next boundary (a
// header or an invalid sector), so no two packets share a buffer position
// whatever the far end sends. The one header whose packet runs past the end of
// the flit opens a packet.
module rxl_demux_parse (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accept,
  input  logic            take,
  input  logic [6:0]      slot,
  input  logic [6:0]      hmask,
  input  logic [6:0]      vmask,
  input  logic [62:0]     fields,
  output logic            commit_accept,
  output logic            commit_take,
  output logic [6:0]      commit_slot,
  output logic [7:0][6:0] channel_headers,
  output logic [6:0][6:0] header_rank,
  output logic [7:0][2:0] channel_count,
  output logic [6:0][5:0] header_length,
  output logic [6:0]      header_complete,
  output logic [6:0]      header_opening,
  output logic [2:0]      first_boundary,
  output logic [5:0]      open_remaining,
  output logic [2:0]      open_count
);

  logic [6:0]      boundary;
  logic [2:0]      first_boundary_next;
  logic [6:0][2:0] next_boundary;
  logic [6:0][2:0] vc;
  logic [6:0][5:0] length_field;
  logic [6:0][2:0] span;
  logic [6:0]      runs_over;
  logic [6:0][5:0] length_next;
  logic [6:0]      opening_next;
  logic [5:0]      remaining_next;
  logic [2:0]      open_count_next;
  logic [7:0][6:0] channel_next;
  logic [6:0][2:0] rank;
  logic [6:0][6:0] rank_next;
  logic [7:0][2:0] count_next;

  // Header fields
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      vc[i] = fields[9*i +: 3];
      length_field[i] = fields[9*i+3 +: 6];
    end
  end

  // Packet boundaries
  assign boundary = hmask | ~vmask;

  always_comb begin
    first_boundary_next = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (boundary[k]) begin
        first_boundary_next = 3'(k);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      next_boundary[i] = 3'd7;
      for (int k = 6; k > i; k--) begin
        if (boundary[k]) begin
          next_boundary[i] = 3'(k);
        end
      end
    end
  end

  // Descriptor lengths, as sectors minus one
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      span[i] = next_boundary[i] - 3'(i) - 3'd1;
      runs_over[i] = hmask[i] && next_boundary[i] == 3'd7 && 7'(length_field[i]) + 7'(i) >= 7'd7;
      opening_next[i] = take & runs_over[i];
      if (runs_over[i] || length_field[i] < 6'(span[i])) begin
        length_next[i] = length_field[i];
      end else begin
        length_next[i] = 6'(span[i]);
      end
    end
  end

  // Open packet
  always_comb begin
    remaining_next = 6'd0;
    open_count_next = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (runs_over[i]) begin
        remaining_next = length_field[i] + 6'(i) - 6'd6;
        open_count_next = 3'(7 - i);
      end
    end
  end

  // Headers by channel
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int i = 0; i < 7; i++) begin
        channel_next[v][i] = take && hmask[i] && vc[i] == 3'(v);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      count_next[v] = 3'd0;
      for (int i = 0; i < 7; i++) begin
        count_next[v] = count_next[v] + 3'(channel_next[v][i]);
      end
    end
  end

  // Order of each header among the flit's headers of its channel
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rank[i] = 3'd0;
      for (int k = 0; k < i; k++) begin
        rank[i] = rank[i] + 3'(hmask[k] && vc[k] == vc[i]);
      end
      for (int r = 0; r < 7; r++) begin
        rank_next[i][r] = rank[i] == 3'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_accept <= 1'b0;
      commit_take <= 1'b0;
      channel_headers <= '0;
      channel_count <= '0;
      header_opening <= '0;
    end else begin
      commit_accept <= accept;
      commit_take <= take;
      channel_headers <= channel_next;
      channel_count <= count_next;
      header_opening <= opening_next;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= slot;
    header_length <= length_next;
    header_rank <= rank_next;
    header_complete <= ~runs_over;
    first_boundary <= first_boundary_next;
    open_remaining <= remaining_next;
    open_count <= open_count_next;
  end

endmodule
