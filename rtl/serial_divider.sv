// Restoring divider, one quotient bit per cycle
// The quotient must fit, so the dividend's top DIVISOR_W bits stay below the divisor.
module serial_divider #(
  parameter int DIVISOR_W = 10,
  parameter int QUOTIENT_W = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [DIVISOR_W+QUOTIENT_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  done,
  output logic [QUOTIENT_W-1:0] quotient
);

  localparam int STEP_W = $clog2(QUOTIENT_W + 1);

  logic [DIVISOR_W-1:0]  remainder;
  logic [DIVISOR_W-1:0]  held_divisor;
  logic [STEP_W-1:0]     steps;
  logic [DIVISOR_W:0]    trial;
  logic [DIVISOR_W:0]    difference;

  assign trial = {remainder, quotient[QUOTIENT_W-1]};
  assign difference = trial - {1'b0, held_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      held_divisor <= '0;
      quotient <= '0;
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= dividend[DIVISOR_W+QUOTIENT_W-1 -: DIVISOR_W];
        quotient <= dividend[QUOTIENT_W-1:0];
        held_divisor <= divisor;
        steps <= STEP_W'(QUOTIENT_W);
      end else if (steps != '0) begin
        if (!difference[DIVISOR_W]) begin
          remainder <= difference[DIVISOR_W-1:0];
        end else begin
          remainder <= trial[DIVISOR_W-1:0];
        end
        quotient <= {quotient[QUOTIENT_W-2:0], ~difference[DIVISOR_W]};
        steps <= steps - 1'b1;
        done <= steps == STEP_W'(1);
      end
    end
  end

endmodule
