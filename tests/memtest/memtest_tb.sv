// Memory test of the chip netlist over SPI, and the macro enables in scan shift
`timescale 1ns / 1ps

module memtest_tb;
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int RUN_CYCLES = 20485;
  localparam realtime POLL_LIMIT_US = 400.0;

  localparam int ADDR_CHIP_ID = 'h00;
  localparam int ADDR_MBIST_CTRL = 'h0B;
  localparam int ADDR_MBIST_STATUS = 'h63;
  localparam int ADDR_MBIST_FAIL = 'h64;

  // Pins
  logic core_clk = 1'b0;
  logic evt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_clk = '0;
  logic [15:0] evt_data = '0;
  wire spi_sclk;
  wire spi_csn;
  wire spi_mosi;
  wire spi_miso;
  wire res_clk;
  wire res_valid;
  wire [15:0] res_data;

  owyhee_rtr dut (
    .core_clk  (core_clk),
    .evt_clk   (evt_clk),
    .evt_valid (1'b0),
    .evt_data  (evt_data),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3])
  );

  spi_master u_spi (
    .scan_clk(1'b0),
    .sclk    (spi_sclk),
    .csn     (spi_csn),
    .mosi    (spi_mosi),
    .miso    (spi_miso)
  );

  // Planted fault, set from the plusargs
  int fault_macro = -1;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int fault_changes = 0;

  // Power window, open from the start register to done
  bit access_window;

  `include "memtest_names.svh"

`ifdef MEMTEST_PROBES
  `include "memtest_probes.svh"
`endif

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Functional clocks
  bit functional_clocks;

  always begin
    #(CORE_PERIOD / 2.0);
    if (functional_clocks)
      core_clk = ~core_clk;
  end

  // evt_clk comes from the same reference at another phase
  initial begin
    #3.2;
    forever begin
      #(CORE_PERIOD / 2.0);
      if (functional_clocks)
        evt_clk = ~evt_clk;
    end
  end

  // Register access at the pins
  task automatic reg_write(int address, logic [15:0] value);
    logic [31:0] echo;
    u_spi.write(7'(address), value, echo);
    if (echo !== 32'd0)
      fail($sformatf("spi_miso not low in a write frame to 0x%02h", address));
  endtask

  task automatic reg_read(int address, output logic [15:0] value);
    logic [31:0] frame;
    u_spi.read(7'(address), frame);
    if (frame[23:17] !== 7'd0)
      fail($sformatf("turnaround bits 0x%02h in a read of 0x%02h", frame[23:17], address));
    if (frame[16] !== 1'b1)
      fail($sformatf("ready flag low in a read of 0x%02h", address));
    value = frame[15:0];
  endtask

  task automatic expect_reg(int address, logic [15:0] value, string label);
    logic [15:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", label, address, seen, value));
  endtask

  // Run length, from the registers that start and end it
  realtime start_time = 0;
  realtime done_time = 0;

  always @(posedge start_q)
    if (start_time == 0)
      start_time = $realtime;

  always @(posedge done_q)
    if (done_time == 0)
      done_time = $realtime;

  // Reset and start of a run
  task automatic reset_and_start();
    functional_clocks = 1;
    rst_n = 1'b0;
    #(20 * CORE_PERIOD);
    rst_n = 1'b1;
    $display("Reset released at %0.3f ns", $realtime);
    #(10 * CORE_PERIOD);
    expect_reg(ADDR_CHIP_ID, 16'h5254, "CHIP_ID");
    expect_reg(ADDR_MBIST_STATUS, 16'h0000, "MBIST_STATUS after reset");
    reg_write(ADDR_MBIST_CTRL, 16'h0001);
  endtask

  // Memory test run: start, poll to done, verdict and first failure
  task automatic memory_test(logic [15:0] status_expected, logic [22:0] failure_expected);
    logic [15:0] status;
    logic [15:0] low;
    logic [15:0] high;
    int polls = 0;
    int running_seen = 0;
    realtime limit;

    reset_and_start();
    limit = $realtime + POLL_LIMIT_US * 1000.0;
    do begin
      reg_read(ADDR_MBIST_STATUS, status);
      polls++;
      if (status[0] === 1'b1)
        running_seen++;
      if (status[0] === 1'b1 && status[1] === 1'b1)
        fail($sformatf("MBIST_STATUS 0x%04h has running and done together", status));
      if (status[2] === 1'b1 && status[13:8] === 6'd0)
        fail($sformatf("MBIST_STATUS 0x%04h has fail without a macro flag", status));
      if ($realtime > limit) begin
        fail($sformatf("done not seen within %0.0f us, MBIST_STATUS 0x%04h", POLL_LIMIT_US, status));
        break;
      end
    end while (status[1] !== 1'b1);
    $display("Polls %0d, %0d of them with running", polls, running_seen);
    if (!running_seen)
      fail("running never read 1");

    if (status !== status_expected)
      fail($sformatf("MBIST_STATUS reads 0x%04h, expected 0x%04h", status, status_expected));
    reg_read(ADDR_MBIST_FAIL, low);
    reg_read(ADDR_MBIST_FAIL + 1, high);
    $display("MBIST_STATUS 0x%04h MBIST_FAIL 0x%06h", status, {high[6:0], low});
    if ({high, low} !== 32'(failure_expected))
      fail($sformatf("MBIST_FAIL reads 0x%06h, expected 0x%06h", {high, low}, failure_expected));
    if ({high, low} != 0)
      $display("First failure: macro %0d, address %0d, bit %0d, element %0d, background %s",
               high[2:0], low[9:0], low[15:10], high[5:3], high[6] ? "checkerboard" : "solid");

    report_length();
  endtask

  // The register file applies the start in the cycle before its start
  // register is set, and that cycle counts as the run's first.
  task automatic report_length();
    int cycles;
    if (start_time == 0 || done_time == 0) begin
      fail("start or done register never set");
      return;
    end
    cycles = $rtoi((done_time - start_time) / CORE_PERIOD + 0.5) + 1;
    $display("Run length %0d core cycles, %0.2f us at 100 MHz (start register set at %0.3f ns, done at %0.3f ns)",
             cycles, cycles * CORE_PERIOD / 1000.0, start_time, done_time);
    if (cycles != RUN_CYCLES)
      fail($sformatf("run took %0d core cycles, expected %0d", cycles, RUN_CYCLES));
  endtask

  // Activity window: from the start register to done, where the simulation
  // ends. Every macro must read and write each word ten times.
  always @(posedge start_q)
    access_window = 1;

  always @(posedge done_q)
    access_window = 0;

  task automatic power_window();
    string path = "accesses.tsv";
    void'($value$plusargs("accesses=%s", path));
    reset_and_start();
    fork
      wait (done_q === 1'b1);
      #(POLL_LIMIT_US * 1000.0);
    join_any
    disable fork;
    $display("WINDOW start %0.0f ps, end %0.0f ps", start_time * 1000.0, done_time * 1000.0);
    if (fail_q !== 1'b0)
      fail("fail set in the power run");
    report_length();
    check_accesses(10240, 10240);
    write_accesses(path);
  endtask

  // Scan shift with random fill: every macro enable must stay low while
  // scan_en is high. The controller's sequencer register is loaded at random,
  // so the collars ask for an access in about half of the periods.
  int shift_periods = 3000;
  int enable_violations;
  int requested_edges;
  bit shift_checking;

  function automatic void check_enables();
    if (shift_checking && scan_en === 1'b1)
      for (int index = 0; index < ENABLE_PINS; index++)
        if (macro_enable[index] !== 1'b0) begin
          enable_violations++;
          fail($sformatf("%s is %b while scan_en is high", enable_name(index), macro_enable[index]));
        end
  endfunction

  always @(macro_enable or scan_en)
    check_enables();

  task automatic shift_test();
    int seed = 1;
    int forced_pin = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("force_enable=%d", forced_pin));
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    #(2 * SCAN_PERIOD);
    rst_n = 1'b1;
    #(SCAN_PERIOD);
    shift_checking = 1;

    for (int period = 0; period < shift_periods; period++) begin
      // A bad input for the check: one macro enable forced on in mid-shift
      if (forced_pin >= 0 && period == shift_periods / 2)
        force_enable(forced_pin);
      for (int group = 0; group < 4; group++) begin
        scan_clk[group] = 1'b1;
        #4.0;
        for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
          int value = $random(seed);
          evt_data[chain] = value[8];
        end
        #4.0;
        scan_clk[group] = 1'b0;
        #2.0;
        check_enables();
      end
      if (sequencer_q === 1'b1)
        requested_edges++;
    end
    shift_checking = 0;
    $display("Shift %0d periods at 25 MHz, sequencer register 1 after %0d of them, %0d enable violations",
             shift_periods, requested_edges, enable_violations);
    if (requested_edges == 0)
      fail("the random load never set the sequencer register, so the collars never asked for an access");
  endtask

  initial begin
    static string test = "run";
    logic [15:0] status_expected;
    logic [22:0] failure_expected;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut, , `SDF_LOG);
`endif

    case (test)
      "run": memory_test(16'h0002, 23'd0);
      "fault": begin
        if (fault_macro < 0 || fault_macro > 5)
          $fatal(1, "the fault run needs +fault_macro (0 to 5), +fault_address, +fault_bit and +fault_value");
        // A cell stuck at 1 fails the first read of 0 (element 1), one stuck
        // at 0 the first read of 1 (element 2), both in the solid background.
        status_expected = 16'h0006 | (16'h0100 << fault_macro);
        failure_expected = {1'b0, fault_value ? 3'd1 : 3'd2, 3'(fault_macro), 6'(fault_bit), 10'(fault_address)};
        memory_test(status_expected, failure_expected);
        $display("Planted cell: macro %0d, address %0d, bit %0d, stuck at %0d, set again %0d times",
                 fault_macro, fault_address, fault_bit, fault_value, fault_changes);
        if (fault_changes == 0)
          fail("the planted cell was never written with the other value");
      end
      "power": power_window();
      "shift": shift_test();
      default: $fatal(1, "unknown test %s", test);
    endcase

`ifdef MEMTEST_PROBES
    report_probes();
`endif
    $display("errors %0d", errors);
    if (errors == 0)
      $display("MEMTEST PASS");
    else
      $display("MEMTEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
