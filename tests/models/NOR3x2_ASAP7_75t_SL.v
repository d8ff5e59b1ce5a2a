// Behavioural model of the kit's three-input NOR gate.
module NOR3x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  input  wire C,
  output wire Y
);

  assign Y = ~(A | B | C);

endmodule
