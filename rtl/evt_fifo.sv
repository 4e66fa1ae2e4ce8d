// Eight-word asynchronous FIFO from the event clock to the core clock
// Each side keeps a binary pointer and a registered Gray copy that the other
// side synchronises. The read side pops whenever it sees a word and holds it
// in an output register for one cycle, since the core never stalls the
// intake.
module evt_fifo #(
  parameter int WIDTH = 24
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = 3;

  logic             write_open;
  logic [ADDR_W:0]  write_pointer;
  logic [ADDR_W:0]  write_pointer_next;
  logic [ADDR_W:0]  write_gray;
  logic [ADDR_W:0]  read_gray_sync;
  logic             full;
  logic             push;
  logic [WIDTH-1:0] rows [DEPTH];

  logic [ADDR_W:0]  read_pointer;
  logic [ADDR_W:0]  read_pointer_next;
  logic [ADDR_W:0]  read_gray;
  logic [ADDR_W:0]  write_gray_sync;
  logic             pop;
  logic             read_clk_gated;

  // Write side
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_read_pointer_sync
    rtr_sync u_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_sync[i])
    );
  end

  assign full = write_gray == {~read_gray_sync[ADDR_W:ADDR_W-1], read_gray_sync[ADDR_W-2:0]};
  assign write_ready = write_open & ~full;
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + {{ADDR_W{1'b0}}, push};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_open <= 1'b1;
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage, one clock gate per word
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;

    rtr_clock_gate u_row_gate (
      .clk      (write_clk),
      .enable   (push && write_pointer[ADDR_W-1:0] == row),
      .scan_en  (scan_en),
      .clk_gated(row_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge row_clk)
      word <= write_data;

    assign rows[row] = word;
  end

  // Read side
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_write_pointer_sync
    rtr_sync u_sync (
      .clk  (read_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_sync[i])
    );
  end

  assign pop = read_gray != write_gray_sync;
  assign read_pointer_next = read_pointer + {{ADDR_W{1'b0}}, pop};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_valid <= pop;
    end
  end

  // Output word
  // It loads only on a pop, so it never holds a word that was not written.
  rtr_clock_gate u_read_gate (
    .clk      (read_clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .clk_gated(read_clk_gated)
  );

  always_ff @(posedge read_clk_gated)
    read_data <= rows[read_pointer[ADDR_W-1:0]];

endmodule
