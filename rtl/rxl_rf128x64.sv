// Packet buffer macro, one 64-bit half of a bank
module rxl_rf128x64 (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_active;
  logic write_active;

  // Scan shift loads arbitrary enables and addresses, so both ports stay off
  // while scan_en is high.
  assign read_active = read_enable & ~scan_en;
  assign write_active = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_active),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_active),
    .wclk      (clk)
  );

  // No read and write of one address at one edge in func mode. The check
  // rests while the partition's reset port is low, because flops hold no
  // defined value before the reset has reached them.
  no_collision: assert property (
    @(posedge clk) disable iff (!port_reset_n)
    (!scan_en && read_enable && write_enable) |-> (read_address != write_address)
  );

endmodule
