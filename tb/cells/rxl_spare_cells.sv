// Simulation models of the kit cells that the spare groups instantiate, for
// the project's own simulator runs. Written from the cells' functions in the
// kit's Liberty; the sign-off command supplies its own.
module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule

module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule

module DFFHQNx1_ASAP7_75t_R (input logic CLK, input logic D, output logic QN);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module XOR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO221x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C,
                            output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule

module NAND2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule

module NOR2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule
