// Partial CRC of a popped slice, registered with the slice at the north edge.
// The slice is read as a polynomial with bit 0 first (bit j is the coefficient of
// x^(255-j)), and bit t of crc is the coefficient of x^t of its remainder
// modulo the IEEE 802.3 polynomial.
module rxl_sublink_crc (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] data,
  input  logic         data_valid,
  output logic [255:0] slice,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Bit j of row t: coefficient of x^t in x^(255-j) mod G(x)
  function automatic logic [31:0][255:0] remainder_rows();
    logic [31:0][255:0] rows;
    logic [31:0]        power;
    power = 32'd1;
    for (int position = 255; position >= 0; position--) begin
      for (int t = 0; t < 32; t++) begin
        rows[t][position] = power[t];
      end
      power = power[31] ? ((power << 1) ^ POLYNOMIAL) : (power << 1);
    end
    return rows;
  endfunction

  localparam logic [31:0][255:0] ROWS = remainder_rows();

  logic [31:0]  remainder;
  logic [255:0] slice_n;
  logic [31:0]  crc_n;
  logic         data_clk;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      remainder[t] = ^(data & ROWS[t]);
    end
  end

  rxl_clock_gate u_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Both registers hold the complement. The kit's flops have only an
  // inverting output, which then drives the pins with no inverter between.
  always_ff @(posedge data_clk) begin
    slice_n <= ~data;
    crc_n   <= ~remainder;
  end

  assign slice = ~slice_n;
  assign crc   = ~crc_n;

endmodule
