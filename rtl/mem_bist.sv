// Memory test controller
// March C- with a solid and a checkerboard background on all six SRAMs in
// step, one operation a cycle, through the collars in their wrappers. Each
// read is registered in its wrapper in the cycle after it and compared in
// the next, and the wrappers' fail flags arrive here a cycle later. While a
// run is in progress the core datapath is held in reset.
module mem_bist
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic                          receiver_enabled,
  output logic                          bist_clk,
  output mbist_op_t                     op,
  input  logic [MBIST_MACROS-1:0]       macro_fail,
  input  logic [MBIST_MACROS-1:0][5:0]  macro_fail_bit,
  output logic                          busy,
  output mbist_status_t                 status
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [MBIST_ADDR_W-1:0] TOP_ADDRESS = '1;

  // Clock gate
  // It opens for every start, so that a refused one still sets rejected.
  rtr_clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (start | busy | ~rst_n),
    .scan_en  (scan_en),
    .clk_gated(bist_clk)
  );

  // Sequencer
  logic                    running;
  logic                    background;
  logic [2:0]              element;
  logic [MBIST_ADDR_W-1:0] address;
  logic                    phase;
  logic                    accept;
  logic                    descending;
  logic                    single_op;
  logic                    address_done;
  logic                    last_op;
  logic                    write_op;
  logic                    op_value;
  logic                    background_bit;
  logic                    word_value;
  logic [2:0]              next_element;

  assign accept = start && !busy && !receiver_enabled;
  assign descending = element == 3'd3 || element == 3'd4;
  assign single_op = element == 3'd0 || element == LAST_ELEMENT;
  assign address_done = single_op || phase;
  assign last_op = running && background && element == LAST_ELEMENT && address == TOP_ADDRESS;
  assign next_element = element + 3'd1;

  // Elements 1 to 4 read ~element[0] and write its complement; 0 writes 0, 5 reads 0
  assign write_op = element == 3'd0 || (element != LAST_ELEMENT && phase);
  assign op_value = element != 3'd0 && element != LAST_ELEMENT && (~element[0] ^ phase);
  assign background_bit = background & (address[0] ^ address[2]);
  assign word_value = op_value ^ background_bit;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (running) begin
      if (!address_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_op) begin
          running <= 1'b0;
        end else if (address != (descending ? '0 : TOP_ADDRESS)) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          background <= 1'b1;
          element <= '0;
          address <= '0;
        end else begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? TOP_ADDRESS : '0;
        end
      end
    end
  end

  // Operation at the collars
  // A read drives the complement of the expected word onto the data pins,
  // so that a write enable stuck on writes a word that the read then fails.
  always_comb begin
    op.select = running;
    op.enable = running;
    op.write = running & write_op;
    op.address = address;
    op.data = word_value ^ ~write_op;
  end

  // Read pipeline: registered in the wrapper, compared, then recorded
  logic                    read_valid [3];
  logic                    read_value [3];
  logic                    read_last [3];
  logic                    read_background [3];
  logic [2:0]              read_element [3];
  logic [MBIST_ADDR_W-1:0] read_address [3];

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_valid[s] <= 1'b0;
        read_value[s] <= 1'b0;
        read_last[s] <= 1'b0;
        read_background[s] <= 1'b0;
        read_element[s] <= '0;
        read_address[s] <= '0;
      end
    end else begin
      read_valid[0] <= running && !write_op;
      read_value[0] <= word_value;
      read_last[0] <= last_op;
      read_background[0] <= background;
      read_element[0] <= element;
      read_address[0] <= address;
      for (int s = 1; s < 3; s++) begin
        read_valid[s] <= read_valid[s-1];
        read_value[s] <= read_value[s-1];
        read_last[s] <= read_last[s-1];
        read_background[s] <= read_background[s-1];
        read_element[s] <= read_element[s-1];
        read_address[s] <= read_address[s-1];
      end
    end
  end

  assign op.compare = read_valid[1];
  assign op.expect_value = read_value[1];

  // First failure: lowest macro number, the wrapper's lowest failing bit
  logic [MBIST_MACROS-1:0] failing;
  logic [2:0]              first_macro;

  assign failing = read_valid[2] ? macro_fail : '0;

  always_comb begin
    first_macro = '0;
    for (int m = MBIST_MACROS - 1; m >= 0; m--) begin
      if (failing[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  // Status
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      status <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        status <= '0;
        status.running <= 1'b1;
      end else begin
        if (start) begin
          status.rejected <= 1'b1;
        end
        if (failing != '0) begin
          status.macro_fail <= status.macro_fail | failing;
          if (!status.fail) begin
            status.fail <= 1'b1;
            status.background <= read_background[2];
            status.element <= read_element[2];
            status.macro <= first_macro;
            status.fail_bit <= macro_fail_bit[first_macro];
            status.address <= read_address[2];
          end
        end
        if (read_last[2]) begin
          busy <= 1'b0;
          status.running <= 1'b0;
          status.done <= 1'b1;
        end
      end
    end
  end

endmodule
