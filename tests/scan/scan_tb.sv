// Scan shift and capture of the chip netlist, driven at its pins

module scan_tb;
  localparam int REPORT_LIMIT = 20;

  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_clk = '0;
  logic [15:0] evt_data = '0;
  wire [15:0] res_data;
  wire res_clk;
  wire res_valid;
  wire spi_miso;

  owyhee_rtr dut (
    .core_clk  (1'b0),
    .evt_clk   (1'b0),
    .evt_valid (1'b0),
    .evt_data  (evt_data),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3])
  );

  `include "scan_chains.svh"

  // Expected chain contents, position 1 next to scan-in
  bit [1:MAX_LENGTH] model [8];
  bit [1:MAX_LENGTH] known [8];

  int errors;
  int seed = 1;
  int out_checked [8];
  int out_failed [8];

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // Scan-out against the model, before each shift edge
  function automatic void check_out(int chain);
    int length = CHAIN_LENGTH[chain];
    if (!known[chain][length])
      return;
    out_checked[chain]++;
    if (res_data[chain] !== model[chain][length]) begin
      out_failed[chain]++;
      fail($sformatf("chain %0d scan-out is %b, expected %b from %s", chain, res_data[chain],
                     model[chain][length], register_name[chain][length]));
    end
  endfunction

  // Every register against the model, read through the chain order
  function automatic void check_registers(string when);
    string counts = "";
    for (int chain = 0; chain < 8; chain++) begin
      int previous = errors;
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++)
        if (known[chain][position] && chain_q[chain][position] !== model[chain][position])
          fail($sformatf("%s: chain %0d position %0d %s holds %b, expected %b", when, chain,
                         position, register_name[chain][position], chain_q[chain][position],
                         model[chain][position]));
      counts = {counts, $sformatf(" %0d", errors - previous)};
    end
    $display("Registers %s, mismatches by chain:%s", when, counts);
  endfunction

  // Staggered shift
  // Group g rises at 10 g ns of each 40 ns period and stays high for 20 ns.
  // Scan-in changes 5 ns after its group's edge.
  task automatic shift(int periods);
    for (int period = 0; period < periods; period++)
      for (int group = 0; group < 4; group++) begin
        for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
          check_out(chain);
          model[chain] = {evt_data[chain], model[chain][1:MAX_LENGTH-1]};
          known[chain] = {1'b1, known[chain][1:MAX_LENGTH-1]};
        end
        scan_clk[group] = 1'b1;
        scan_clk[(group + 2) % 4] = 1'b0;
        #5ns;
        for (int chain = 2 * group; chain < 2 * group + 2; chain++)
          evt_data[chain] = 1'($urandom);
        #5ns;
      end
    scan_clk[2] = 1'b0;
    #10ns;
    scan_clk[3] = 1'b0;
    #10ns;
  endtask

  // One capture pulse on one group
  // The edge comes 50 ns after group 3's last shift edge, and shifting
  // resumes 60 ns after it.
  task automatic capture(int group);
    int changed = 0;
    int unchecked = 0;
    scan_en = 1'b0;
    #20ns;

    // A register takes D if every clock gate ahead of it is open, keeps its
    // loaded value if one is shut, and is cleared while its reset is asserted.
    for (int chain = 2 * group; chain < 2 * group + 2; chain++)
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        logic next;
        if ($isunknown({chain_d[chain][position], chain_enable[chain][position],
                        chain_reset_b[chain][position]}))
          fail($sformatf("capture of group %0d: %s has D %b, clock enable %b, reset %b", group,
                         register_name[chain][position], chain_d[chain][position],
                         chain_enable[chain][position], chain_reset_b[chain][position]));
        if (!chain_reset_b[chain][position])
          next = 1'b0;
        else if (chain_enable[chain][position])
          next = chain_d[chain][position];
        else
          next = model[chain][position];
        if (chain_falling[chain][position]) begin
          known[chain][position] = 1'b0;
          unchecked++;
        end else if (next !== model[chain][position]) begin
          changed++;
        end
        model[chain][position] = next;
      end

    scan_clk[group] = 1'b1;
    #20ns;
    scan_clk[group] = 1'b0;
    #10ns;
    scan_en = 1'b1;
    $display("Capture of group %0d: %0d registers change, %0d on the falling edge unchecked",
             group, changed, unchecked);
    #30ns;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("Scan test: chains of %0d %0d %0d %0d %0d %0d %0d %0d registers, seed %0d",
             CHAIN_LENGTH[0], CHAIN_LENGTH[1], CHAIN_LENGTH[2], CHAIN_LENGTH[3], CHAIN_LENGTH[4],
             CHAIN_LENGTH[5], CHAIN_LENGTH[6], CHAIN_LENGTH[7], seed);

    // A register on the falling edge of its scan clock adds no shift, so the
    // chain would be one shorter than its description.
    for (int chain = 0; chain < 8; chain++)
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++)
        if (chain_falling[chain][position])
          fail($sformatf("chain %0d position %0d %s is clocked on the falling edge", chain,
                         position, register_name[chain][position]));
    #20ns;

    // Flush
    // A chain's scan-out is compared before every shift edge once the first
    // bit shifted in has reached its last register, so over 2 MAX_LENGTH
    // edges a chain of L registers shows 2 MAX_LENGTH - L bits: L for the
    // longest chains, one more for each register that a chain has fewer.
    shift(2 * MAX_LENGTH);
    for (int chain = 0; chain < 8; chain++) begin
      $display("Flush of chain %0d (%0d registers): %0d of %0d bits out in order", chain,
               CHAIN_LENGTH[chain], out_checked[chain] - out_failed[chain], out_checked[chain]);
      if (out_checked[chain] != 2 * MAX_LENGTH - CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d: %0d bits compared, expected %0d", chain, out_checked[chain],
                       2 * MAX_LENGTH - CHAIN_LENGTH[chain]));
    end
    check_registers("after the flush");

    // Capture of each group, unloaded with the next load
    foreach (out_checked[chain]) begin
      out_checked[chain] = 0;
      out_failed[chain] = 0;
    end
    for (int group = 0; group < 4; group++) begin
      capture(group);
      check_registers($sformatf("after the capture of group %0d", group));
      shift(MAX_LENGTH);
      check_registers($sformatf("after unloading group %0d", group));
    end
    for (int chain = 0; chain < 8; chain++) begin
      $display("Unload of chain %0d: %0d of %0d bits as expected", chain,
               out_checked[chain] - out_failed[chain], out_checked[chain]);
      if (out_checked[chain] < 4 * CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d: only %0d bits unloaded", chain, out_checked[chain]));
    end

    if (errors == 0) begin
      $display("SCAN PASS: 8 chains flushed, each group captured once and unloaded");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1, "scan test failed");
  end
endmodule
