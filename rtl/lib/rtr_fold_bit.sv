// Read-data bit of an SRAM wrapper: the array's output, or in the test
// modes the data pin with one more macro pin folded in
// Both gates are kept cells, so that the flow can find the fold's taps and
// move them to the macro pins' nets after hold repair.
module rtr_fold_bit #(
  parameter bit FOLD = 1'b1
) (
  input  logic array_out,
  input  logic data_pin,
  input  logic fold_pin,
  input  logic test_mode,
  output logic read_bit
);

  logic test_bit;

  if (FOLD) begin : g_fold
    (* keep *)
    sg13g2_xor2_1 u_fold_xor (
      .A(data_pin),
      .B(fold_pin),
      .X(test_bit)
    );
  end else begin : g_plain
    assign test_bit = data_pin;
  end

  (* keep *)
  sg13g2_mux2_1 u_read_mux (
    .A0(array_out),
    .A1(test_bit),
    .S (test_mode),
    .X (read_bit)
  );

endmodule
