// Wrapper of the 64x64 register file macro
module rxl_rf64x64 (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Shift loads arbitrary enables and addresses, so both enables are held low
  // while scan_en is high.
  logic macro_write_enable;
  logic macro_read_enable;
  logic mask_high;

  assign macro_write_enable = write_enable && !scan_en;
  assign macro_read_enable  = read_enable && !scan_en;

  // One tie for the whole write mask, which the layout keeps whole
  (* keep *) TIEHIx1_ASAP7_75t_R u_mask_tie (.H(mask_high));

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (macro_read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{mask_high}}),
    .wen_in    (macro_write_enable),
    .wclk      (clk)
  );

  // The macro leaves a read and a write of one address in one cycle undefined.
  // The check rests while the partition's reset port is low, because flops
  // hold no defined value before the reset has reached them.
  same_address : assert property (@(posedge clk) disable iff (scan_en || !port_reset_n)
    write_enable && read_enable |-> write_address != read_address);

endmodule
