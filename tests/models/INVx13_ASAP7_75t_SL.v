// Behavioural model of the kit's large inverter.
module INVx13_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
