// Keep the top bit of a register whose next state is the constant 1
//
// Maps a $dff to the same register with its top bit loaded from a tie cell,
// which synthesis cannot see through, so that opt_dff keeps the flop and its
// RTL name. The type becomes $dffe with the enable tied high, so that the
// map does not match its own output; opt_dff turns it back into a $dff.
(* techmap_celltype = "$dff" *)
module keep_top_bit #(
  parameter WIDTH = 2,
  parameter CLK_POLARITY = 1'b1
) (
  input CLK,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire one;
  TIEHIx1_ASAP7_75t_R _TECHMAP_REPLACE_.u_one (.H(one));
  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(1'b1)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .EN(1'b1), .D({one, D[WIDTH-2:0]}), .Q(Q));
endmodule
