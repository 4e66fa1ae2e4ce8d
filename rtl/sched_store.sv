// The schedule keeps transmit-marker epochs in four interleaved single-port
// banks, index i in bank i mod 4 at row (i / 4) mod 1024. A read of index j
// returns entries j to j + 3 four cycles later and takes any entry that still
// waits in the write buffer from there. Writes drain from the buffer in cycles
// without a read, and a marker that finds four writes waiting goes straight
// to its bank and holds off the read of that cycle.
module sched_store
  import rtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       txm_valid,
  input  logic [EPOCH_W-1:0]         txm_epoch,
  input  logic                       read,
  input  logic [SCHED_INDEX_W-1:0]   read_index,
  output logic                       read_ready,
  output logic                       write_waiting,
  output logic                       data_valid,
  output logic [4*EPOCH_W-1:0]       data,
  output logic [3:0]                 data_written,
  output logic [SCHED_INDEX_W-1:0]   head,
  output logic [SCHED_INDEX_W:0]     count,
  output logic [15:0]                overflows,
  input  logic                       bist_clk,
  input  logic                       bist_rst_n,
  input  mbist_op_t                  bist,
  output logic [3:0]                 bist_fail,
  output logic [3:0][5:0]            bist_fail_bit
);

  // Incoming marker
  logic                 marker_valid;
  logic [EPOCH_W-1:0]   marker_epoch;
  logic                 marker_clk;

  rtr_clock_gate u_marker_gate (
    .clk      (clk),
    .enable   (txm_valid),
    .scan_en  (scan_en),
    .clk_gated(marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_epoch <= '0;
    end else begin
      marker_epoch <= txm_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= txm_valid & ~flush;
    end
  end

  // Write buffer
  logic                             fill_ready;
  logic                             drain_valid;
  logic [SCHED_INDEX_W-1:0]         drain_index;
  logic [EPOCH_W-1:0]               drain_epoch;
  logic                             drain;
  logic [3:0]                       lookup_hit;
  logic [3:0][1:0]                  lookup_slot;
  logic [3:0][EPOCH_W-1:0]          slot_epoch;

  sched_write_buffer u_write_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .fill_ready   (fill_ready),
    .fill         (marker_valid & fill_ready),
    .fill_index   (head),
    .fill_epoch   (marker_epoch),
    .drain_valid  (drain_valid),
    .drain_index  (drain_index),
    .drain_epoch  (drain_epoch),
    .drain        (drain),
    .lookup_index (read_index),
    .lookup_hit   (lookup_hit),
    .lookup_slot  (lookup_slot),
    .slot_epoch   (slot_epoch)
  );

  // Port arbitration
  logic                       direct_write;
  logic                       read_go;
  logic                       write_go;
  logic [SCHED_INDEX_W-1:0]   write_index;
  logic [EPOCH_W-1:0]         write_epoch;

  assign write_waiting = drain_valid;
  assign direct_write = marker_valid & ~fill_ready;
  assign read_ready = ~direct_write;
  assign read_go = read & ~direct_write;
  assign drain = drain_valid & ~read & ~direct_write;
  assign write_go = direct_write | drain;
  assign write_index = direct_write ? head : drain_index;
  assign write_epoch = direct_write ? marker_epoch : drain_epoch;

  // Write count and head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      overflows <= '0;
    end else begin
      if (flush) begin
        head <= '0;
        count <= '0;
      end else if (marker_valid) begin
        head <= head + 1'b1;
        if (!count[SCHED_INDEX_W]) begin
          count <= count + 1'b1;
        end
      end

      if (direct_write && !flush) begin
        overflows <= overflows + 16'd1;
      end
    end
  end

  // Bank addresses and controls
  logic [3:0]          bank_enable;
  logic [3:0]          bank_write;
  logic [3:0][9:0]     bank_row;
  logic [EPOCH_W-1:0]  write_data;
  logic                write_data_clk;
  logic [9:0]          row_base;
  logic [9:0]          row_next;
  logic [1:0]          read_lane;

  assign row_base = read_index[SCHED_INDEX_W-1:2];
  assign row_next = row_base + 10'd1;
  assign read_lane = read_index[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_row <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_go) begin
          bank_enable[b] <= 1'b1;
          bank_write[b] <= 1'b0;
          bank_row[b] <= (2'(b) < read_lane) ? row_next : row_base;
        end else if (write_go && write_index[1:0] == 2'(b)) begin
          bank_enable[b] <= 1'b1;
          bank_write[b] <= 1'b1;
          bank_row[b] <= write_index[SCHED_INDEX_W-1:2];
        end else begin
          bank_enable[b] <= 1'b0;
          bank_write[b] <= 1'b0;
        end
      end
    end
  end

  rtr_clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (write_go),
    .scan_en  (scan_en),
    .clk_gated(write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= write_epoch;
    end
  end

  // Banks
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rtr_sched_ram u_ram (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .enable       (bank_enable[b]),
      .write        (bank_write[b]),
      .addr         (bank_row[b]),
      .wdata        ({4'd0, write_data}),
      .rdata        (bank_data[b]),
      .bist_clk     (bist_clk),
      .bist_rst_n   (bist_rst_n),
      .bist         (bist),
      .bist_fail    (bist_fail[b]),
      .bist_fail_bit(bist_fail_bit[b])
    );
  end

  // Read pipeline
  logic       address_valid;
  logic       array_valid;
  logic       pins_valid;
  logic [1:0] address_lane;
  logic [1:0] array_lane;
  logic [1:0] pins_lane;
  logic [3:0] address_forward;
  logic [3:0] array_forward;
  logic [3:0] pins_forward;
  logic [3:0][1:0] address_slot;
  logic [3:0][1:0] array_slot;
  logic [3:0][1:0] pins_slot;
  logic [3:0] address_written;
  logic [3:0] array_written;
  logic [3:0] pins_written;
  logic [3:0] lookup_written;

  // Written flags against the count at the read
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookup_written[k] = count[SCHED_INDEX_W]
                        || (read_index + SCHED_INDEX_W'(k)) < count[SCHED_INDEX_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      array_valid <= 1'b0;
      pins_valid <= 1'b0;
      data_valid <= 1'b0;
      address_lane <= '0;
      array_lane <= '0;
      pins_lane <= '0;
      address_forward <= '0;
      array_forward <= '0;
      pins_forward <= '0;
      address_slot <= '0;
      array_slot <= '0;
      pins_slot <= '0;
      address_written <= '0;
      array_written <= '0;
      pins_written <= '0;
    end else begin
      address_valid <= read_go & ~flush;
      array_valid <= address_valid & ~flush;
      pins_valid <= array_valid & ~flush;
      data_valid <= pins_valid & ~flush;
      address_lane <= read_lane;
      array_lane <= address_lane;
      pins_lane <= array_lane;
      address_forward <= lookup_hit;
      array_forward <= address_forward;
      pins_forward <= array_forward;
      address_slot <= lookup_slot;
      array_slot <= address_slot;
      pins_slot <= array_slot;
      address_written <= lookup_written;
      array_written <= address_written;
      pins_written <= array_written;
    end
  end

  // Registers at the bank pins
  logic [3:0][EPOCH_W-1:0] pins;
  logic                    pins_clk;

  rtr_clock_gate u_pins_gate (
    .clk      (clk),
    .enable   (array_valid),
    .scan_en  (scan_en),
    .clk_gated(pins_clk)
  );

  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      pins <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pins[b] <= bank_data[b][EPOCH_W-1:0];
      end
    end
  end

  // Entries in index order, waiting writes taken from the buffer
  logic [3:0][EPOCH_W-1:0] ordered;
  logic                    output_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (pins_forward[k]) begin
        ordered[k] = slot_epoch[pins_slot[k]];
      end else begin
        ordered[k] = pins[pins_lane + 2'(k)];
      end
    end
  end

  rtr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (pins_valid),
    .scan_en  (scan_en),
    .clk_gated(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
      data_written <= '0;
    end else begin
      data <= ordered;
      data_written <= pins_written;
    end
  end

endmodule
