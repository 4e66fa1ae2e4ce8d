// Logic of the two kit cells that the SRAM wrappers' fold instantiates
module sg13g2_xor2_1 (input A, input B, output X);
  assign X = A ^ B;
endmodule

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
