// Bench models of the two SRAM macros, with one fault that the bench can plant
`timescale 1ns / 1ps

package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_CELL,
    FAULT_COUPLING,
    FAULT_ALIAS,
    FAULT_STUCK_PIN
  } fault_kind_t;

  typedef enum int {
    PIN_ADDR,
    PIN_DIN,
    PIN_MEN,
    PIN_WEN,
    PIN_REN
  } pin_kind_t;

  // Macros 0 to 3 are schedule banks 0 to 3, 4 and 5 histogram halves 0
  // and 1. Port 0 is port A, port 1 port B.
  //   stuck cell  the cell (address, bit_index) holds value
  //   coupling    a write that takes the aggressor cell to rising forces
  //               the victim cell (address, bit_index) to value
  //   alias       the port's decoder takes address to the row of target
  //   stuck pin   pin pin_index of the port is held at value
  typedef struct {
    fault_kind_t kind;
    int          macro;
    int          port;
    int          address;
    int          bit_index;
    bit          value;
    int          aggressor_address;
    int          aggressor_bit;
    bit          rising;
    int          target;
    pin_kind_t   pin;
    int          pin_index;
  } sram_fault_t;

  localparam sram_fault_t NO_FAULT = '{kind: FAULT_NONE, pin: PIN_ADDR, default: 0};

  sram_fault_t planted = NO_FAULT;

  // Accesses at each macro's pins, either port, read or write
  longint accesses[6];

  // The macro number from an instance name: the digit after g_bank or
  // g_half, whatever the flow made of the separators
  function automatic int macro_of(string path);
    string keys[2];
    keys[0] = "g_bank";
    keys[1] = "g_half";
    for (int k = 0; k < 2; k++)
      for (int i = 0; i + keys[k].len() <= path.len(); i++)
        if (path.substr(i, i + keys[k].len() - 1) == keys[k])
          for (int j = i + keys[k].len(); j < path.len(); j++)
            if (path[j] >= "0" && path[j] <= "9")
              return 4 * k + int'(path[j] - "0");
    return -1;
  endfunction

endpackage

// Array and ports shared by both macros. A port takes its pins on the
// rising clock edge: with the enable and the write enable high it writes
// the masked data, and with the read enable also high it hands the written
// word to its output (write-through); with the enable and only the read
// enable high it reads. Read data stay until the port's next read.
module sram_bench_array #(
  parameter int WIDTH = 64
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [9:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [9:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout,
  input  logic             bist_enable
);
  import sram_fault_pkg::*;

  logic [WIDTH-1:0] memory [1024];
  int macro_number = -1;

  initial begin
    macro_number = macro_of($sformatf("%m"));
    if (macro_number < 0)
      $display("note: SRAM model %m has no macro number, so no fault reaches it");
  end

  typedef struct {
    bit               enable;
    bit               write;
    bit               read;
    logic [9:0]       row;
    logic [WIDTH-1:0] data;
  } access_t;

  // Pins as the array sees them, after a stuck pin, and the row after an alias
  function automatic access_t seen(int port, logic men, logic wen, logic ren, logic [9:0] address,
                                   logic [WIDTH-1:0] data);
    access_t access;
    access.enable = men;
    access.write = wen;
    access.read = ren;
    access.row = address;
    access.data = data;
    if (planted.kind == FAULT_STUCK_PIN && planted.macro == macro_number && planted.port == port)
      case (planted.pin)
        PIN_ADDR: access.row[planted.pin_index] = planted.value;
        PIN_DIN: access.data[planted.pin_index] = planted.value;
        PIN_MEN: access.enable = planted.value;
        PIN_WEN: access.write = planted.value;
        PIN_REN: access.read = planted.value;
      endcase
    if (planted.kind == FAULT_ALIAS && planted.macro == macro_number && planted.port == port &&
        int'(access.row) == planted.address)
      access.row = 10'(planted.target);
    return access;
  endfunction

  // A stuck cell shows its value whatever was written
  function automatic logic [WIDTH-1:0] cell_view(logic [9:0] row, logic [WIDTH-1:0] word);
    if (planted.kind == FAULT_STUCK_CELL && planted.macro == macro_number && int'(row) == planted.address)
      word[planted.bit_index] = planted.value;
    return word;
  endfunction

  // Write of one row, with the victim of a coupling fault
  task automatic write_row(input logic [9:0] row, inout logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] stored;
    stored = cell_view(row, memory[row]);
    word = cell_view(row, word);
    if (planted.kind == FAULT_COUPLING && planted.macro == macro_number && int'(row) == planted.aggressor_address &&
        stored[planted.aggressor_bit] != word[planted.aggressor_bit] && word[planted.aggressor_bit] == planted.rising) begin
      if (planted.address == planted.aggressor_address)
        word[planted.bit_index] = planted.value;
      else
        memory[planted.address][planted.bit_index] <= planted.value;
    end
    memory[row] <= word;
  endtask

  always @(posedge a_clk) begin
    access_t access;
    if (a_men && (a_wen || a_ren) && macro_number >= 0)
      accesses[macro_number]++;
    access = seen(0, a_men, a_wen, a_ren, a_addr, a_din);
    if (access.enable && access.write) begin
      logic [WIDTH-1:0] word;
      word = (cell_view(access.row, memory[access.row]) & ~a_bm) | (access.data & a_bm);
      write_row(access.row, word);
      if (access.read)
        a_dout <= word;
    end else if (access.enable && access.read) begin
      a_dout <= cell_view(access.row, memory[access.row]);
    end
    if (bist_enable === 1'b1)
      $error("%m: a BIST port is enabled, which the model does not serve");
  end

  always @(posedge b_clk) begin
    access_t access;
    if (b_men && (b_wen || b_ren) && macro_number >= 0)
      accesses[macro_number]++;
    access = seen(1, b_men, b_wen, b_ren, b_addr, b_din);
    if (access.enable && access.write) begin
      logic [WIDTH-1:0] word;
      word = (cell_view(access.row, memory[access.row]) & ~b_bm) | (access.data & b_bm);
      write_row(access.row, word);
      if (access.read)
        b_dout <= word;
    end else if (access.enable && access.read) begin
      b_dout <= cell_view(access.row, memory[access.row]);
    end
  end

endmodule

// Single-port 1024x64 macro
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_bench_array #(
    .WIDTH(64)
  ) u_array (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_addr     (A_ADDR),
    .a_din      (A_DIN),
    .a_bm       (A_BM),
    .a_dout     (A_DOUT),
    .b_clk      (1'b0),
    .b_men      (1'b0),
    .b_wen      (1'b0),
    .b_ren      (1'b0),
    .b_addr     (10'd0),
    .b_din      (64'd0),
    .b_bm       (64'd0),
    .b_dout     (),
    .bist_enable(A_BIST_EN)
  );

endmodule

// Two-port 1024x32 macro
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_bench_array #(
    .WIDTH(32)
  ) u_array (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_addr     (A_ADDR),
    .a_din      (A_DIN),
    .a_bm       (A_BM),
    .a_dout     (A_DOUT),
    .b_clk      (B_CLK),
    .b_men      (B_MEN),
    .b_wen      (B_WEN),
    .b_ren      (B_REN),
    .b_addr     (B_ADDR),
    .b_din      (B_DIN),
    .b_bm       (B_BM),
    .b_dout     (B_DOUT),
    .bist_enable(A_BIST_EN | B_BIST_EN)
  );

endmodule
