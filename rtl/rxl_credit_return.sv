// Freed credit totals for the transmit layer: grant plus what the demux freed
module rxl_credit_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  slot_grant,
  input  logic [3:0]  desc_grant,
  input  logic [8:0]  free_slot,
  input  logic [39:0] free_desc,
  output logic [8:0]  tx_free_slot,
  output logic [39:0] tx_free_desc
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_free_slot <= 9'd0;
    end else begin
      tx_free_slot <= {1'b0, slot_grant} + free_slot;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_free_desc[5*channel +: 5] <= 5'd0;
      end else begin
        tx_free_desc[5*channel +: 5] <= {1'b0, desc_grant} + free_desc[5*channel +: 5];
      end
    end
  end

endmodule
