// Proof clock and reset: both copies start in reset with the clock low, and the clock toggles on every step
module clock_rule (
  input clk,
  input rst_n
);

  reg last_clk;

  always @($global_clock)
    last_clk <= clk;

  always @* begin
    if ($initstate) begin
      assume (!clk);
      assume (!rst_n);
    end else begin
      assume (clk != last_clk);
    end
  end

endmodule
