// Fall-through queue of demapped photons waiting for their strobes
// When full, a new photon pushes out the oldest one.
module corr_photon_queue
  import rtr_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      push,
  input  logic [SYMBOL_COUNT_W-1:0] push_count,
  input  logic [SLOT_W-1:0]         push_slot,
  output logic                      head_valid,
  output logic [SYMBOL_COUNT_W-1:0] head_count,
  output logic [SLOT_W-1:0]         head_slot,
  input  logic                      pop
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [SYMBOL_COUNT_W-1:0] stored_count [DEPTH];
  logic [SLOT_W-1:0]         stored_slot [DEPTH];
  logic [POINTER_W:0]        read_pointer;
  logic [POINTER_W:0]        write_pointer;
  logic                      empty;
  logic                      full;
  logic                      store;
  logic                      advance;

  assign empty = read_pointer == write_pointer;
  assign full = read_pointer == {~write_pointer[POINTER_W], write_pointer[POINTER_W-1:0]};

  // Head, straight from the input when nothing waits
  assign head_valid = !empty || push;
  assign head_count = empty ? push_count : stored_count[read_pointer[POINTER_W-1:0]];
  assign head_slot = empty ? push_slot : stored_slot[read_pointer[POINTER_W-1:0]];

  assign store = push && !(empty && pop);
  assign advance = (!empty && pop) || (full && push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else if (clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        stored_count[entry] <= '0;
        stored_slot[entry] <= '0;
      end
    end else if (store) begin
      stored_count[write_pointer[POINTER_W-1:0]] <= push_count;
      stored_slot[write_pointer[POINTER_W-1:0]] <= push_slot;
    end
  end

endmodule
