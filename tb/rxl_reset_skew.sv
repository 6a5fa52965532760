// Demux partition reset released one core_clk edge before or after the top's
`timescale 1ns / 1ps

// Two synchronizers of one pin can release on neighbouring edges on silicon.
// The bench asks for a shift of -1 or 1 in demux_reset_shift before it
// releases core_rst_n, and this module forces the demux synchronizer's output
// just after the edges concerned, so every flop behind it sees the release
// one edge early or late. It reaches inside the design, so only the
// simulator's own runs compile it.
module rxl_demux_reset_skew;

  localparam realtime SETTLE = 0.05;

  always @(posedge rxl_tb.core_rst_n) begin
    if (rxl_tb.demux_reset_shift < 0) begin
      @(posedge rxl_tb.core_clk);
      #SETTLE;
      force rxl_tb.dut.u_demux_reset_sync.rst_out_n = 1'b1;
      @(posedge rxl_tb.core_clk);
      #SETTLE;
      release rxl_tb.dut.u_demux_reset_sync.rst_out_n;
      rxl_tb.demux_reset_moves++;
    end else if (rxl_tb.demux_reset_shift > 0) begin
      @(posedge rxl_tb.core_clk);
      #SETTLE;
      force rxl_tb.dut.u_demux_reset_sync.rst_out_n = 1'b0;
      repeat (2) @(posedge rxl_tb.core_clk);
      #SETTLE;
      force rxl_tb.dut.u_demux_reset_sync.rst_out_n = 1'b1;
      @(posedge rxl_tb.core_clk);
      #SETTLE;
      release rxl_tb.dut.u_demux_reset_sync.rst_out_n;
      rxl_tb.demux_reset_moves++;
    end
  end

endmodule

bind rxl_tb rxl_demux_reset_skew u_demux_reset_skew ();
