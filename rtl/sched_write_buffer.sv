// Schedule write buffer: four waiting marker writes, oldest drained first
module sched_write_buffer
  import rtr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             flush,

  output logic                             fill_ready,
  input  logic                             fill,
  input  logic [SCHED_INDEX_W-1:0]         fill_index,
  input  logic [EPOCH_W-1:0]               fill_epoch,

  output logic                             drain_valid,
  output logic [SCHED_INDEX_W-1:0]         drain_index,
  output logic [EPOCH_W-1:0]               drain_epoch,
  input  logic                             drain,

  input  logic [SCHED_INDEX_W-1:0]         lookup_index,
  output logic [3:0]                       lookup_hit,
  output logic [3:0][1:0]                  lookup_slot,
  output logic [3:0][EPOCH_W-1:0]          slot_epoch
);

  logic [3:0]                      slot_valid;
  logic [3:0][SCHED_INDEX_W-1:0]   slot_index;
  logic [1:0]                      write_slot;
  logic [1:0]                      read_slot;
  logic [2:0]                      allocated;
  logic                            released;

  // Slot registers, one gate per slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                      slot_clk;
    logic [SCHED_INDEX_W-1:0]  index_value;
    logic [EPOCH_W-1:0]        epoch_value;

    rtr_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill && write_slot == 2'(s)),
      .scan_en  (scan_en),
      .clk_gated(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_value <= '0;
        epoch_value <= '0;
      end else begin
        index_value <= fill_index;
        epoch_value <= fill_epoch;
      end
    end

    assign slot_index[s] = index_value;
    assign slot_epoch[s] = epoch_value;
  end

  // Occupancy and pointers
  // A drained slot is handed out again only a cycle after the drain. A read
  // that selected it before the drain still takes its epoch two cycles later.
  assign fill_ready = allocated != 3'd4;
  assign drain_valid = slot_valid[read_slot];
  assign drain_index = slot_index[read_slot];
  assign drain_epoch = slot_epoch[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
      allocated <= '0;
      released <= 1'b0;
    end else if (flush) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
      allocated <= '0;
      released <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fill && write_slot == 2'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (drain && read_slot == 2'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end

      if (fill) begin
        write_slot <= write_slot + 2'd1;
      end

      if (drain) begin
        read_slot <= read_slot + 2'd1;
      end

      released <= drain;
      allocated <= allocated + 3'(fill) - 3'(released);
    end
  end

  // Lookup of four consecutive indices
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookup_hit[k] = 1'b0;
      lookup_slot[k] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (slot_valid[s] && slot_index[s] == lookup_index + SCHED_INDEX_W'(k)) begin
          lookup_hit[k] = 1'b1;
          lookup_slot[k] = 2'(s);
        end
      end
    end
  end

endmodule
