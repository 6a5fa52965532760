// Slot accounting: pending sectors per slot, free slot search, freed count.
// Each cycle the lowest free slot goes to the banks' write registers, and a
// released flit is written there before its accept is known. An accepted flit
// then claims the slot, otherwise the slot simply stays free. A slot is free
// when none of its sectors waits to be sent and no flit in the commit
// pipeline holds it.
module rxl_demux_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  input  logic       flit_valid,
  input  logic       commit_take,
  input  logic [6:0] commit_slot,
  input  logic       settle_take,
  input  logic [6:0] settle_slot,
  input  logic [2:0] settle_count,
  input  logic       sent_first_valid,
  input  logic [6:0] sent_first_slot,
  input  logic [2:0] sent_first_count,
  input  logic       sent_second_valid,
  input  logic [6:0] sent_second_slot,
  input  logic [2:0] sent_second_count,
  output logic [6:0] write_slot_next,
  output logic       write_enable_next,
  output logic       take,
  output logic [6:0] write_slot,
  output logic       err_slot,
  output logic [8:0] free_slot
);

  logic [127:0][2:0] pending;
  logic [127:0][2:0] pending_next;
  logic [127:0]      free;
  logic [127:0]      free_next;
  logic [127:0]      available;
  logic [127:0]      empty_next;
  logic              first_done;
  logic [6:0]        first_done_slot;
  logic              second_done;
  logic [6:0]        second_done_slot;
  logic              write_enable;
  logic              first_freed;
  logic              second_freed;
  logic              settle_freed;

  // Claim of the slot being written
  assign take = accept & write_enable;

  // Free slot search
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      available[s] = free[s] && !(take && write_slot == 7'(s));
    end
  end

  always_comb begin
    write_slot_next = 7'd0;
    write_enable_next = 1'b0;
    for (int s = 127; s >= 0; s--) begin
      if (available[s]) begin
        write_slot_next = 7'(s);
        write_enable_next = flit_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= write_slot_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_enable_next;
    end
  end

  // Pending sectors per slot
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      if (settle_take && settle_slot == 7'(s)) begin
        pending_next[s] = settle_count;
      end else if (sent_first_valid && sent_first_slot == 7'(s)) begin
        pending_next[s] = pending[s] - sent_first_count;
      end else if (sent_second_valid && sent_second_slot == 7'(s)) begin
        pending_next[s] = pending[s] - sent_second_count;
      end else begin
        pending_next[s] = pending[s];
      end
      empty_next[s] = pending_next[s] == 3'd0;
    end
  end

  // A slot claimed now is in the commit stage next cycle and in the settle
  // stage after that, until its count is written.
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      free_next[s] = empty_next[s];
      free_next[s] = free_next[s] && !(take && write_slot == 7'(s));
      free_next[s] = free_next[s] && !(commit_take && commit_slot == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      free <= '1;
    end else begin
      pending <= pending_next;
      free <= free_next;
    end
  end

  // Freed slots
  // A slot that a read has emptied shows in the free map one cycle later,
  // and nothing can claim it before, so the map tells whether it was freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done <= 1'b0;
      second_done <= 1'b0;
      settle_freed <= 1'b0;
    end else begin
      first_done <= sent_first_valid;
      second_done <= sent_second_valid;
      settle_freed <= settle_take && settle_count == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    first_done_slot <= sent_first_slot;
    second_done_slot <= sent_second_slot;
  end

  assign first_freed = first_done && free[first_done_slot];
  assign second_freed = second_done && free[second_done_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 9'd0;
      err_slot <= 1'b0;
    end else begin
      free_slot <= free_slot + 9'(first_freed) + 9'(second_freed) + 9'(settle_freed);
      err_slot <= accept & ~write_enable;
    end
  end

endmodule
