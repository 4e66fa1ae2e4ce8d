// The lag histogram lives in two ping-ponged two-port halves. The
// accumulating half takes one read-modify-write per cycle, reading the bin at
// port A, updating the word at the pins and writing it back at port B three
// cycles after the read. A hit to a bin still in flight takes the newest word
// from the write-back stages. After a swap the other half is scanned for its
// peak and cleared one bin behind the scan, and the range is formed.
module range_hist
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic [4:0]           bin_shift,
  input  logic [EPOCH_W-1:0]   window_start,
  input  logic                 hit_valid,
  input  logic [BIN_W-1:0]     hit_bin,
  input  logic [11:0]          hit_residual,
  input  logic                 swap,
  output logic                 readout_idle,
  output logic                 cleared,
  output logic                 range_valid,
  output logic [BIN_W-1:0]     range_peak_bin,
  output logic [15:0]          range_peak_count,
  output logic [11:0]          range_mean_residual,
  output logic [EPOCH_W-1:0]   range_value,
  input  logic                 bist_clk,
  input  logic                 bist_rst_n,
  input  mbist_op_t            bist,
  output logic [1:0]           bist_fail,
  output logic [1:0][5:0]      bist_fail_bit
);

  localparam logic [9:0] COUNT_FULL = 10'h3FF;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    SCAN,
    DIVIDE,
    ADD,
    REPORT
  } readout_state_t;

  readout_state_t state;
  logic           accumulate_half;
  logic           readout_half;

  assign readout_half = ~accumulate_half;
  assign readout_idle = state == IDLE;
  assign cleared = state != CLEAR;

  // Update pipeline
  logic               issue_valid;
  logic               issue_half;
  logic [BIN_W-1:0]   issue_bin;
  logic [11:0]        issue_residual;
  logic               array_valid;
  logic               array_half;
  logic [BIN_W-1:0]   array_bin;
  logic [11:0]        array_residual;
  logic               pins_valid;
  logic               pins_half;
  logic [BIN_W-1:0]   pins_bin;
  logic [11:0]        pins_residual;
  logic [2:0]         pins_forward;
  logic [2:0][1:0]    back_valid_half;
  logic [2:0][BIN_W-1:0] back_bin;
  logic [2:0][HIST_WORD_W-1:0] back_word;
  logic [2:0]         array_forward;
  logic               skip_read;

  // Forwarding
  // A hit that follows another to the same bin by one, two or three cycles
  // reads the array before that write lands, so it takes the word from the
  // write-back stage instead. At three cycles the array read would meet the
  // write on the same edge, so the read is not issued.
  assign skip_read = pins_valid && pins_half == accumulate_half && pins_bin == hit_bin;

  assign array_forward[0] = pins_valid && pins_half == array_half && pins_bin == array_bin;

  for (genvar k = 1; k < 3; k++) begin : g_forward
    assign array_forward[k] = back_valid_half[k-1][1]
                           && back_valid_half[k-1][0] == array_half
                           && back_bin[k-1] == array_bin;
  end

  // Word update
  logic [1:0][HIST_WORD_W-1:0] pins_word;
  logic [HIST_WORD_W-1:0]      old_word;
  logic [HIST_WORD_W-1:0]      new_word;

  always_comb begin
    if (pins_forward[0]) begin
      old_word = back_word[0];
    end else if (pins_forward[1]) begin
      old_word = back_word[1];
    end else if (pins_forward[2]) begin
      old_word = back_word[2];
    end else begin
      old_word = pins_word[pins_half];
    end

    if (old_word[31:22] == COUNT_FULL) begin
      new_word = old_word;
    end else begin
      new_word = {old_word[31:22] + 10'd1, old_word[21:0] + 22'(pins_residual)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
      issue_bin <= '0;
      issue_residual <= '0;
      array_valid <= 1'b0;
      array_half <= 1'b0;
      array_bin <= '0;
      array_residual <= '0;
      pins_valid <= 1'b0;
      pins_half <= 1'b0;
      pins_bin <= '0;
      pins_residual <= '0;
      pins_forward <= '0;
      back_valid_half <= '0;
      back_bin <= '0;
      back_word <= '0;
    end else begin
      issue_valid <= hit_valid & ~flush;
      issue_half <= accumulate_half;
      issue_bin <= hit_bin;
      issue_residual <= hit_residual;
      array_valid <= issue_valid & ~flush;
      array_half <= issue_half;
      array_bin <= issue_bin;
      array_residual <= issue_residual;
      pins_valid <= array_valid & ~flush;
      pins_half <= array_half;
      pins_bin <= array_bin;
      pins_residual <= array_residual;
      pins_forward <= array_forward;
      back_valid_half[0] <= {pins_valid & ~flush, pins_half};
      back_bin[0] <= pins_bin;
      back_word[0] <= new_word;
      for (int k = 1; k < 3; k++) begin
        back_valid_half[k] <= {back_valid_half[k-1][1] & ~flush, back_valid_half[k-1][0]};
        back_bin[k] <= back_bin[k-1];
        back_word[k] <= back_word[k-1];
      end
    end
  end

  // Readout sweep and clear
  logic [BIN_W:0]     sweep_bin;
  logic               scan_issue;
  logic               scan_address_valid;
  logic [BIN_W-1:0]   scan_address_bin;
  logic               scan_array_valid;
  logic [BIN_W-1:0]   scan_array_bin;
  logic               scan_pins_valid;
  logic [BIN_W-1:0]   scan_pins_bin;
  logic               old_half_busy;

  assign scan_issue = state == SCAN && !sweep_bin[BIN_W];
  assign old_half_busy = (issue_valid && issue_half == readout_half)
                      || (array_valid && array_half == readout_half)
                      || (pins_valid && pins_half == readout_half)
                      || (back_valid_half[0][1] && back_valid_half[0][0] == readout_half);

  // Ports of both halves
  logic [1:0]                  read;
  logic [1:0][BIN_W-1:0]       read_addr;
  logic [1:0]                  read_done;
  logic [1:0][HIST_WORD_W-1:0] read_data;
  logic [1:0]                  write;
  logic [1:0][BIN_W-1:0]       write_addr;
  logic [1:0][HIST_WORD_W-1:0] write_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic update_write;
    logic clear_write;
    logic write_next;
    logic write_clk;
    logic pins_clk;
    logic [HIST_WORD_W-1:0] write_value;
    logic [HIST_WORD_W-1:0] pins_value;

    assign update_write = pins_valid && pins_half == 1'(h);
    assign clear_write = (state == CLEAR && !sweep_bin[BIN_W])
                      || (scan_address_valid && readout_half == 1'(h));
    assign write_next = (update_write || clear_write) && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read[h] <= 1'b0;
        read_addr[h] <= '0;
        read_done[h] <= 1'b0;
        write[h] <= 1'b0;
        write_addr[h] <= '0;
      end else begin
        if (accumulate_half == 1'(h)) begin
          read[h] <= hit_valid && !skip_read && !flush;
          if (hit_valid) begin
            read_addr[h] <= hit_bin;
          end
        end else begin
          read[h] <= scan_issue && !flush;
          if (scan_issue) begin
            read_addr[h] <= sweep_bin[BIN_W-1:0];
          end
        end

        read_done[h] <= read[h];
        write[h] <= write_next;
        if (update_write) begin
          write_addr[h] <= pins_bin;
        end else if (state == CLEAR) begin
          write_addr[h] <= sweep_bin[BIN_W-1:0];
        end else begin
          write_addr[h] <= scan_address_bin;
        end
      end
    end

    rtr_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (write_next),
      .scan_en  (scan_en),
      .clk_gated(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_value <= '0;
      end else begin
        write_value <= update_write ? new_word : '0;
      end
    end

    assign write_data[h] = write_value;

    rtr_hist_ram u_ram (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .read         (read[h]),
      .read_addr    (read_addr[h]),
      .read_data    (read_data[h]),
      .write        (write[h]),
      .write_addr   (write_addr[h]),
      .write_data   (write_data[h]),
      .bist_clk     (bist_clk),
      .bist_rst_n   (bist_rst_n),
      .bist         (bist),
      .bist_fail    (bist_fail[h]),
      .bist_fail_bit(bist_fail_bit[h])
    );

    // Register at the macro's pins
    rtr_clock_gate u_pins_gate (
      .clk      (clk),
      .enable   (read_done[h]),
      .scan_en  (scan_en),
      .clk_gated(pins_clk)
    );

    always_ff @(posedge pins_clk or negedge rst_n) begin
      if (!rst_n) begin
        pins_value <= '0;
      end else begin
        pins_value <= read_data[h];
      end
    end

    assign pins_word[h] = pins_value;
  end

  // Peak search
  logic [BIN_W-1:0]   peak_bin;
  logic [9:0]         peak_count;
  logic [21:0]        peak_sum;
  logic [9:0]         scan_count;
  logic               divide_start;
  logic               divide_done;
  logic [11:0]        quotient;
  logic [11:0]        mean;
  logic [40:0]        range_offset;
  logic               range_carry;

  assign scan_count = pins_word[readout_half][31:22];
  assign mean = (peak_count == '0) ? 12'd0 : quotient;
  assign range_offset = 41'({peak_bin, mean}) << (bin_shift - 5'd12);

  serial_divider #(
    .DIVISOR_W (10),
    .QUOTIENT_W(12)
  ) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .dividend(peak_sum),
    .divisor (peak_count),
    .done    (divide_done),
    .quotient(quotient)
  );

  // Readout control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      accumulate_half <= 1'b0;
      sweep_bin <= '0;
      scan_address_valid <= 1'b0;
      scan_address_bin <= '0;
      scan_array_valid <= 1'b0;
      scan_array_bin <= '0;
      scan_pins_valid <= 1'b0;
      scan_pins_bin <= '0;
      peak_bin <= '0;
      peak_count <= '0;
      peak_sum <= '0;
      divide_start <= 1'b0;
      range_carry <= 1'b0;
      range_valid <= 1'b0;
      range_peak_bin <= '0;
      range_peak_count <= '0;
      range_mean_residual <= '0;
      range_value <= '0;
    end else if (flush) begin
      state <= CLEAR;
      accumulate_half <= 1'b0;
      sweep_bin <= '0;
      scan_address_valid <= 1'b0;
      scan_array_valid <= 1'b0;
      scan_pins_valid <= 1'b0;
      divide_start <= 1'b0;
      range_valid <= 1'b0;
    end else begin
      range_valid <= 1'b0;
      divide_start <= 1'b0;

      scan_address_valid <= scan_issue;
      scan_address_bin <= sweep_bin[BIN_W-1:0];
      scan_array_valid <= scan_address_valid;
      scan_array_bin <= scan_address_bin;
      scan_pins_valid <= scan_array_valid;
      scan_pins_bin <= scan_array_bin;

      if (scan_pins_valid && scan_count > peak_count) begin
        peak_bin <= scan_pins_bin;
        peak_count <= scan_count;
        peak_sum <= pins_word[readout_half][21:0];
      end

      unique case (state)
        CLEAR: begin
          if (!sweep_bin[BIN_W]) begin
            sweep_bin <= sweep_bin + 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (swap) begin
            accumulate_half <= ~accumulate_half;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          sweep_bin <= '0;
          peak_bin <= '0;
          peak_count <= '0;
          peak_sum <= '0;
          if (!old_half_busy) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (!sweep_bin[BIN_W]) begin
            sweep_bin <= sweep_bin + 1'b1;
          end
          if (scan_pins_valid && scan_pins_bin == '1) begin
            divide_start <= 1'b1;
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            state <= ADD;
          end
        end

        // The range is added in two halves of 30 bits
        ADD: begin
          {range_carry, range_value[29:0]} <= 31'(window_start[29:0]) + 31'(range_offset[29:0]);
          state <= REPORT;
        end

        REPORT: begin
          range_valid <= 1'b1;
          range_peak_bin <= peak_bin;
          range_peak_count <= 16'(peak_count);
          range_mean_residual <= mean;
          range_value[59:30] <= window_start[59:30] + 30'(range_offset[40:30]) + 30'(range_carry);
          state <= IDLE;
        end

        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

endmodule
