// Next-slot table: the slot that follows each slot in arrival order
module rxl_demux_links (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [6:0] write_slot,
  input  logic [6:0] write_next,
  input  logic [6:0] read_slot,
  output logic [6:0] read_next
);

  logic [127:0][6:0] next_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (write_enable && write_slot == 7'(s)) begin
        next_slot[s] <= write_next;
      end
    end
  end

  assign read_next = next_slot[read_slot];

endmodule
