// Packet scheduler and switch credits.
// In each cycle in which the read stage can take a new packet, one ready
// channel is granted in round-robin order, and the grant takes one switch
// credit. The ready flags are registered. They are worked out a cycle ahead for
// both outcomes of the grant, from the head entry and the one behind it, so one
// channel can be granted in consecutive cycles.
module rxl_demux_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      credit_in,
  input  logic [7:0]      head_ready,
  input  logic [7:0]      next_ready,
  input  logic [7:0][6:0] head_slot,
  input  logic [7:0][2:0] head_bank,
  input  logic [7:0][5:0] head_length,
  input  logic            pick_enable,
  output logic [7:0]      grant,
  output logic            pick_valid,
  output logic [2:0]      pick_channel,
  output logic [6:0]      pick_slot,
  output logic [2:0]      pick_bank,
  output logic [5:0]      pick_length,
  output logic [39:0]     free_desc,
  output logic            err_credit
);

  logic [7:0][5:0] credit;
  logic [7:0]      ready;
  logic [7:0]      priority_mask;
  logic [7:0]      request;
  logic [7:0]      upper;
  logic [7:0]      candidates;
  logic [7:0][5:0] credit_left;
  logic [7:0]      overflow;

  // Round-robin grant
  assign request = pick_enable ? ready : 8'd0;
  assign upper = request & priority_mask;
  assign candidates = upper != 8'd0 ? upper : request;

  always_comb begin
    grant = 8'd0;
    for (int v = 7; v >= 0; v--) begin
      if (candidates[v]) begin
        grant = 8'(1 << v);
      end
    end
  end

  assign pick_valid = request != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 8'hFF;
    end else if (pick_valid) begin
      for (int v = 0; v < 8; v++) begin
        priority_mask[v] <= (grant & 8'((1 << v) - 1)) != 8'd0;
      end
    end
  end

  // Granted head
  always_comb begin
    pick_channel = 3'd0;
    pick_slot = 7'd0;
    pick_bank = 3'd0;
    pick_length = 6'd0;
    for (int v = 0; v < 8; v++) begin
      pick_channel = pick_channel | ({3{grant[v]}} & 3'(v));
      pick_slot = pick_slot | ({7{grant[v]}} & head_slot[v]);
      pick_bank = pick_bank | ({3{grant[v]}} & head_bank[v]);
      pick_length = pick_length | ({6{grant[v]}} & head_length[v]);
    end
  end

  // Switch credits
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      credit_left[v] = credit[v] - 6'(grant[v]);
      overflow[v] = credit_in[v] && credit_left[v] == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      ready <= 8'd0;
      free_desc <= 40'd0;
      err_credit <= 1'b0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        credit[v] <= credit_left[v] + 6'(credit_in[v] && !overflow[v]);
        free_desc[5*v +: 5] <= free_desc[5*v +: 5] + 5'(grant[v]);
      end
      for (int v = 0; v < 8; v++) begin
        if (grant[v]) begin
          ready[v] <= next_ready[v] && credit[v] > 6'd1;
        end else begin
          ready[v] <= head_ready[v] && credit[v] != 6'd0;
        end
      end
      err_credit <= overflow != 8'd0;
    end
  end

endmodule
