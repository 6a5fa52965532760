// Freed credit totals for the transmit layer: grant plus what the demux freed
module rxl_credit_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  slot_grant,
  input  logic [3:0]  desc_grant,
  input  logic [7:0]  free_slot,
  input  logic [31:0] free_desc,
  output logic [7:0]  tx_free_slot,
  output logic [31:0] tx_free_desc
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_free_slot <= 8'd0;
    end else begin
      tx_free_slot <= slot_grant + free_slot;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_free_desc[4*channel +: 4] <= 4'd0;
      end else begin
        tx_free_desc[4*channel +: 4] <= desc_grant + free_desc[4*channel +: 4];
      end
    end
  end

endmodule
