// Slot period floor(64 * symbol_period / S) in 1/64 fine steps, two quotient
// bits a cycle
// The result register keeps the old value until a division is done.
module corr_slot_period
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [31:0]       symbol_period,
  input  logic [SLOT_W:0]   symbol_slots,
  output logic              busy,
  output logic [33:0]       slot_period
);

  localparam int STEPS = 17;

  // S is at least 16, so bits 31:28 of the period alone stay below it and
  // start the remainder.
  logic [SLOT_W:0]   divisor;
  logic [SLOT_W-1:0] remainder;
  logic [4:0]        steps;
  logic [SLOT_W+2:0] trial;
  logic [SLOT_W+2:0] divisor_1;
  logic [SLOT_W+2:0] divisor_2;
  logic [SLOT_W+2:0] divisor_3;
  logic [1:0]        digit;
  logic [SLOT_W+2:0] taken;
  logic [33:0]       quotient;

  assign trial = {1'b0, remainder, quotient[33:32]};
  assign divisor_1 = {2'b00, divisor};
  assign divisor_2 = {1'b0, divisor, 1'b0};
  assign divisor_3 = divisor_1 + divisor_2;

  always_comb begin
    if (trial >= divisor_3) begin
      digit = 2'd3;
      taken = divisor_3;
    end else if (trial >= divisor_2) begin
      digit = 2'd2;
      taken = divisor_2;
    end else if (trial >= divisor_1) begin
      digit = 2'd1;
      taken = divisor_1;
    end else begin
      digit = 2'd0;
      taken = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      steps <= '0;
      quotient <= '0;
      slot_period <= '0;
    end else if (start) begin
      divisor <= symbol_slots;
      remainder <= {2'b00, symbol_period[31:28]};
      steps <= 5'(STEPS);
      quotient <= {symbol_period[27:0], 6'd0};
    end else if (steps != '0) begin
      remainder <= SLOT_W'(trial - taken);
      quotient <= {quotient[31:0], digit};
      steps <= steps - 1'b1;
      if (steps == 5'd1) begin
        slot_period <= {quotient[31:0], digit};
      end
    end
  end

  assign busy = steps != '0;

endmodule
