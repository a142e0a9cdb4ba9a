// Scan flush: every chain of a stitched netlist shifts a lone 1, then 0011 repeated
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 100000;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Shift mode: every clock pin on the one shift clock
`ifdef SCAN_TOP
`define SCAN_PORT_CLOCKS(N) \
    .p``N``_rx0_clk (clk), .p``N``_rx1_clk (clk), .p``N``_rx2_clk (clk), .p``N``_rx3_clk (clk), .p``N``_tx_clk (clk),
  xbar_top dut (
    `SCAN_PORT_CLOCKS(0) `SCAN_PORT_CLOCKS(1) `SCAN_PORT_CLOCKS(2) `SCAN_PORT_CLOCKS(3)
    `SCAN_PORT_CLOCKS(4) `SCAN_PORT_CLOCKS(5) `SCAN_PORT_CLOCKS(6) `SCAN_PORT_CLOCKS(7)
    .core_clk  (clk),
    .pclk      (clk),
    .test_clk  (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  xbar_port dut (
    .rx0_clk   (clk),
    .rx1_clk   (clk),
    .rx2_clk   (clk),
    .rx3_clk   (clk),
    .tx_clk    (clk),
    .core_clk  (clk),
    .test_clk  (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Expected length and polarity of each chain, from the chain trace
  int length [CHAINS];
  int inverting [CHAINS];
  int longest;
  string polarity [2] = '{"not inverting", "inverting"};

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int chain_length;
    int lockups;
    int chain_inverting;
    int found;

    for (int index = 0; index < CHAINS; index++) length[index] = 0;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "scan: no +expect=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", path);
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d", chain, chain_length, lockups, chain_inverting) != 4 || chain < 0 ||
          chain >= CHAINS || chain_inverting < 0 || chain_inverting > 1)
        $fatal(1, "scan: unparsed line in %s: %s", path, line);
      length[chain] = chain_length;
      inverting[chain] = chain_inverting;
      found++;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1 || length[index] > MAX_LENGTH)
        $fatal(1, "scan: chain %0d has no expected length", index);
      longest = longest > length[index] ? longest : length[index];
    end
  end

  // Stimulus: zeros to fill, a lone 1, zeros, then 0011 repeated. Each bit
  // is driven after the falling edge, and scan_out is read just before it.
  function automatic logic stimulus(int cycle);
    int start = longest + 8;
    if (cycle < start) return 1'b0;
    if (cycle == start) return 1'b1;
    if (cycle < 2 * start) return 1'b0;
    return ((cycle - 2 * start) % 4) >= 2;
  endfunction

  initial begin
    int cycles;
    int start;
    int errors [CHAINS];
    int seen [CHAINS];
    int failed;
    logic expected;

    wait (longest > 0);
    start = longest + 8;
    cycles = 2 * start + 2 * longest + 16;
    for (int index = 0; index < CHAINS; index++) begin
      errors[index] = 0;
      seen[index] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      // scan_out now holds what went in length cycles ago. Lockup flops on the
      // falling edge add no cycle, only an inversion.
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= start) begin
          expected = stimulus(cycle - length[index]) ^ inverting[index][0];
          if (scan_out[index] !== expected) begin
            if (errors[index] < 4)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            errors[index]++;
          end
          if (seen[index] == 0 && scan_out[index] !== inverting[index][0]) seen[index] = cycle - start;
        end
      end
      scan_in = {CHAINS{stimulus(cycle)}};
    end

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan: chain %0d expected %0d flops, %0s, lone 1 came out after %0d shifts, %0d mismatches",
               index, length[index], polarity[inverting[index]], seen[index], errors[index]);
      if (errors[index] != 0 || seen[index] != length[index]) failed++;
    end
    if (failed != 0) $fatal(1, "scan: %0d of %0d chains failed the flush", failed, CHAINS);
    $display("scan: all %0d chains flushed", CHAINS);
    $finish;
  end

endmodule
