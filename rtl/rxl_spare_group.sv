// One group of spare cells for a later metal-only fix, as kit cells
//
// The cells are instantiated here, in the RTL, so that every level's spares
// are in the one synthesized netlist that revisions A and B share, and so
// that the equivalence and RTL checks see each spare flop as a register on
// both sides. Every gate input and each flop's D is tied to the group's one
// tie-low cell; gate outputs are left open. The tie-high cell is a spare
// constant 1 for a fix. Each flop is clocked by its domain's ungated clock
// pin, so the clock tree builder balances it with the other registers, and
// the layout swaps it for the kit's scan flop and stitches it into that
// domain's chains like any other register. Unity-RXL specification, section
// "Spare cells", gives the mix of each level and the placement pattern.
module rxl_spare_group #(
  parameter int CLOCKS = 1,  // one spare flop for each clock
  parameter int XORS   = 1,  // XOR2 gates, for the CRC trees
  parameter int AO221S = 0   // AO221 gates, for the wider select trees
) (
  input logic [CLOCKS-1:0] clk
);

  logic tie_lo;

  (* keep *) TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_lo));
  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H());

  for (genvar i = 0; i < CLOCKS; i++) begin : g_ff
    (* keep *) DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk[i]), .D(tie_lo), .QN());
  end

  for (genvar i = 0; i < XORS; i++) begin : g_xor
    (* keep *) XOR2x2_ASAP7_75t_R u_xor (.A(tie_lo), .B(tie_lo), .Y());
  end

  for (genvar i = 0; i < AO221S; i++) begin : g_ao221
    (* keep *) AO221x1_ASAP7_75t_R u_ao221 (.A1(tie_lo), .A2(tie_lo), .B1(tie_lo), .B2(tie_lo), .C(tie_lo), .Y());
  end

  (* keep *) AO22x1_ASAP7_75t_R  u_ao22  (.A1(tie_lo), .A2(tie_lo), .B1(tie_lo), .B2(tie_lo), .Y());
  (* keep *) NAND2x1_ASAP7_75t_R u_nand2 (.A(tie_lo), .B(tie_lo), .Y());
  (* keep *) NOR2x1_ASAP7_75t_R  u_nor2  (.A(tie_lo), .B(tie_lo), .Y());
  (* keep *) INVx1_ASAP7_75t_R   u_inv   (.A(tie_lo), .Y());
  (* keep *) BUFx2_ASAP7_75t_R   u_buf   (.A(tie_lo), .Y());

endmodule
