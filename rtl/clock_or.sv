// Three-leg clock OR at the root of the core tree, as a NOR and a strong inverter.
module clock_or (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clock_c,
  output logic clock_out
);

  logic combined_n;

  // An OR3 cell falls through three PMOS in series inside its first stage, which left the root's falling edge
  // 27 ps behind its rising edge at the slow corner. A separate NOR3x2 loads only the inverter, and the two
  // stages' rise and fall differences then cancel to about 2 ps.
  NOR3x2_ASAP7_75t_SL u_cell (
    .A (clock_a),
    .B (clock_b),
    .C (clock_c),
    .Y (combined_n)
  );

  INVx13_ASAP7_75t_SL u_drive (
    .A (combined_n),
    .Y (clock_out)
  );

endmodule
