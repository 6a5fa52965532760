// E10 CRC combine: P0*x^768 + P1*x^512 + P2*x^256 + P3 mod G, registered
module rxl_crc_combine (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] partial0,
  input  logic [31:0] partial1,
  input  logic [31:0] partial2,
  input  logic [31:0] partial3,
  output logic [31:0] remainder
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Bit j of row t: coefficient of x^t in x^(j+shift) mod G(x)
  function automatic logic [31:0][31:0] shift_rows(int shift);
    logic [31:0][31:0] rows;
    logic [31:0]       power;
    power = 32'd1;
    for (int step = 0; step < shift; step++) begin
      power = power[31] ? ((power << 1) ^ POLYNOMIAL) : (power << 1);
    end
    for (int j = 0; j < 32; j++) begin
      for (int t = 0; t < 32; t++) begin
        rows[t][j] = power[t];
      end
      power = power[31] ? ((power << 1) ^ POLYNOMIAL) : (power << 1);
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] ROWS_768 = shift_rows(768);
  localparam logic [31:0][31:0] ROWS_512 = shift_rows(512);
  localparam logic [31:0][31:0] ROWS_256 = shift_rows(256);

  logic [31:0] combined;
  logic        combine_clk;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      combined[t] = ^{partial0 & ROWS_768[t], partial1 & ROWS_512[t], partial2 & ROWS_256[t], partial3[t]};
    end
  end

  rxl_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    remainder <= combined;
  end

endmodule
