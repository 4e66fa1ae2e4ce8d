// Hit queue: up to four hits in, one out per cycle
module range_hit_queue
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,
  input  logic                      push,
  input  logic [3:0]                push_hit,
  input  logic [3:0][BIN_W-1:0]     push_bin,
  input  logic [3:0][11:0]          push_residual,
  input  logic                      pop,
  output logic [5:0]                used,
  output logic [BIN_W-1:0]          head_bin,
  output logic [11:0]               head_residual
);

  localparam int DEPTH = HIT_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int HIT_W = BIN_W + 12;

  logic [DEPTH-1:0][HIT_W-1:0] entry;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [2:0]                  push_count;

  // Pack the hits of the group to the front
  logic [3:0][HIT_W-1:0] packed_hit;
  logic [2:0]            rank;

  always_comb begin
    packed_hit = '0;
    rank = '0;
    for (int k = 0; k < 4; k++) begin
      if (push_hit[k]) begin
        packed_hit[rank[1:0]] = {push_bin[k], push_residual[k]};
        rank = rank + 3'd1;
      end
    end
    push_count = rank;
  end

  // Entry e takes packed hit (e - write_pointer) mod 4, the same for every
  // fourth entry
  logic [3:0][HIT_W-1:0] column_hit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_hit[c] = packed_hit[2'(c) - write_pointer[1:0]];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [POINTER_W-1:0] distance;
    logic                 take;
    logic                 entry_clk;
    logic [HIT_W-1:0]     value;

    assign distance = POINTER_W'(e) - write_pointer;
    assign take = push && distance < POINTER_W'(push_count);

    rtr_clock_gate u_gate (
      .clk      (clk),
      .enable   (take),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= column_hit[e % 4];
      end
    end

    assign entry[e] = value;
  end

  assign {head_bin, head_residual} = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(push_count);
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      used <= used + (push ? 6'(push_count) : 6'd0) - 6'(pop);
    end
  end

endmodule
