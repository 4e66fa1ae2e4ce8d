// Test-mode select for a reset, kept as one cell
// Synthesis would otherwise fold the select into shared gates, and the
// raw reset could then reach registers through paths that can glitch.
module rtr_test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic out
);

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(func_in),
    .A1(test_in),
    .S (test_mode),
    .X (out)
  );

endmodule
