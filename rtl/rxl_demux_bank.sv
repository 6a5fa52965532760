// One bank of the packet buffer with its port registers and output sector.
// The bank holds sector BANK of every slot in two macros side by side. Every
// macro input comes from a register of this module, which is placed beside the
// macros. The output sector BANK of a beat is selected here from the seven bank
// buses and registered, so the rotate crossbar is spread along the macro row.
module rxl_demux_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic [127:0] write_data_next,
  input  logic [6:0]   write_slot_next,
  input  logic         write_enable_next,
  input  logic         write_load,
  input  logic [6:0]   read_slot_next,
  input  logic         read_enable_next,
  input  logic [2:0]   rotation_next,
  input  logic         sector_enable,
  input  logic [895:0] bank_buses,
  output logic [127:0] read_data,
  output logic [8:0]   header_field,
  output logic [127:0] sector
);

  logic [127:0] write_data;
  logic [6:0]   write_slot;
  logic         write_enable;
  logic [6:0]   read_slot;
  logic         read_enable;
  logic [6:0]   select_next;
  logic [6:0]   select;
  logic [127:0] sector_next;
  logic         write_clk;
  logic         sector_clk;

  // Macro port registers. The write data only loads for a released flit.
  rxl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_data_next;
  end

  always_ff @(posedge clk) begin
    write_slot <= write_slot_next;
    read_slot <= read_slot_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= write_enable_next;
      read_enable <= read_enable_next;
    end
  end

  assign header_field = write_data[8:0];

  // Low and high halves
  rxl_rf128x64 u_low (
    .clk           (clk),
    .port_reset_n  (port_reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    (write_data[63:0])
  );

  rxl_rf128x64 u_high (
    .clk           (clk),
    .port_reset_n  (port_reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    (write_data[127:64])
  );

  // Output sector select
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      select_next[k] = (4'(rotation_next) + 4'(BANK)) % 4'd7 == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
  end

  always_comb begin
    sector_next = '0;
    for (int k = 0; k < 7; k++) begin
      sector_next = sector_next | ({128{select[k]}} & bank_buses[128*k +: 128]);
    end
  end

  // Output sector register
  rxl_clock_gate u_sector_gate (
    .clk       (clk),
    .enable    (sector_enable),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    sector <= sector_next;
  end

endmodule
