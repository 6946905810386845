module dbg_test_gate (
  input  logic test_mode,
  input  logic d,
  output logic q
);

  // A library cell of its own, kept through synthesis and layout, so that with
  // test_mode held low its output is a constant and d reaches no register.
  AND2x2_ASAP7_75t_R u_gate (
    .A (test_mode),
    .B (d),
    .Y (q)
  );

endmodule
