// The bank hands us each photon already shifted by the sweep base, so the
// lane only takes off its own index LANE to find its lane symbol and slot.
// Four open symbols are filed by the low bits of the lane symbol, and each
// strobe moves the oldest into a 32-symbol history, or clears the history
// when the symbol is void. The next stage counts the matches with the marker.
module corr_lane
  import rtr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Photon, relative to the sweep base
  input  logic                        photon_valid,
  input  logic [1:0]                  photon_symbol,
  input  logic [SLOT_W-1:0]           photon_slot,
  input  logic [SLOT_W:0]             photon_slot_extended,
  input  logic [SLOT_W:0]             photon_wrap_limit,

  // Symbol close
  input  logic                        close_valid,
  input  logic                        close_void,
  input  logic [1:0]                  close_symbol,

  input  logic [4*MARKER_SYMBOLS-1:0] marker_pattern,
  input  logic [MATCH_W-1:0]          match_threshold,
  output logic                        hit
);

  localparam int OPEN_SYMBOLS = 4;

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    SINGLE = 2'd1,
    MULTIPLE = 2'd2
  } occupancy_t;

  // Lane symbol and slot of the photon
  logic              above_offset;
  logic [SLOT_W:0]   shifted_slot;
  logic [SLOT_W:0]   lane_slot;
  logic              data_slot;
  logic [3:0]        photon_value;
  logic              wraps;
  logic [1:0]        photon_entry;

  assign above_offset = photon_slot >= SLOT_W'(LANE);
  assign shifted_slot = above_offset ? {1'b0, photon_slot} : photon_slot_extended;
  assign lane_slot = shifted_slot - (SLOT_W + 1)'(LANE);
  assign data_slot = lane_slot[SLOT_W:4] == '0;
  assign photon_value = lane_slot[3:0];
  assign wraps = (SLOT_W + 1)'(LANE) >= photon_wrap_limit;
  assign photon_entry = photon_symbol + {1'b0, wraps} - {1'b0, ~above_offset};

  // Open symbols
  occupancy_t entry_occupancy [OPEN_SYMBOLS];
  logic [3:0] entry_value [OPEN_SYMBOLS];
  logic       photon_write;

  assign photon_write = photon_valid & data_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < OPEN_SYMBOLS; entry++) begin
        entry_occupancy[entry] <= EMPTY;
        entry_value[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < OPEN_SYMBOLS; entry++) begin
        if (close_valid && close_symbol == 2'(entry)) begin
          entry_occupancy[entry] <= EMPTY;
        end else if (photon_write && photon_entry == 2'(entry)) begin
          if (entry_occupancy[entry] == EMPTY) begin
            entry_occupancy[entry] <= SINGLE;
            entry_value[entry] <= photon_value;
          end else begin
            entry_occupancy[entry] <= MULTIPLE;
          end
        end
      end
    end
  end

  // Closing symbol
  // A photon in the same cycle as the strobe counts as arriving before it,
  // so a photon for the symbol being closed is merged here.
  occupancy_t closing_occupancy;
  logic [3:0] closing_value;
  logic       merge_photon;
  logic       closed_single;
  logic [3:0] closed_value;

  assign closing_occupancy = entry_occupancy[close_symbol];
  assign closing_value = entry_value[close_symbol];
  assign merge_photon = photon_write && photon_entry == close_symbol;

  // With a photon already filed the merge gives an erasure, so its value
  // does not matter.
  assign closed_value = merge_photon ? photon_value : closing_value;
  assign closed_single = merge_photon ? closing_occupancy == EMPTY : closing_occupancy == SINGLE;

  // History, newest in position 0
  logic       history_clk;
  logic       history_valid [MARKER_SYMBOLS-1:0];
  logic [3:0] history_value [MARKER_SYMBOLS];

  rtr_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (close_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < MARKER_SYMBOLS; position++) begin
        history_valid[position] <= 1'b0;
        history_value[position] <= '0;
      end
    end else begin
      history_valid[0] <= closed_single & ~close_void;
      history_value[0] <= closed_value;
      for (int position = 1; position < MARKER_SYMBOLS; position++) begin
        history_valid[position] <= history_valid[position-1] & ~close_void;
        history_value[position] <= history_value[position-1];
      end
    end
  end

  // Match count
  // Marker symbol 0 is sent first, so it meets the oldest history entry.
  logic [MARKER_SYMBOLS-1:0] symbol_match;
  logic [MATCH_W-1:0]        match_count;

  always_comb begin
    for (int symbol = 0; symbol < MARKER_SYMBOLS; symbol++) begin
      symbol_match[symbol] = history_valid[MARKER_SYMBOLS-1-symbol]
                           & (history_value[MARKER_SYMBOLS-1-symbol] == marker_pattern[4*symbol +: 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_count <= '0;
    end else begin
      match_count <= MATCH_W'($countones(symbol_match));
    end
  end

  // A threshold of 0 acts as 1
  assign hit = (match_count != '0) && (match_count >= match_threshold);

endmodule
