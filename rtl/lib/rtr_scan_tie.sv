// Scan-out placeholders, replaced by the chain ends when the flow stitches
module rtr_scan_tie #(
  parameter int WIDTH = 8
) (
  output logic [WIDTH-1:0] tie
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_tie
    (* keep *)
    sg13g2_tielo u_tie (
      .L_LO(tie[bit_index])
    );
  end

endmodule
