// Compared groups waiting for the hit queue
module range_group_fifo #(
  parameter int WIDTH = 94,
  parameter int DEPTH = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W:0]          used;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rtr_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_W'(e)),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[e] = value;
  end

  assign head_valid = used != '0;
  // Select by compare so that no pointer value reads outside the array
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        head_data = entry[e];
      end
    end
  end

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
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      used <= used + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

endmodule
