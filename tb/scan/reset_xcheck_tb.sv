// Control outputs known from the end of reset, in four-state simulation
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF = 0.444;
  localparam real LANE_HALF = 1.0;
  localparam real APB_HALF = 5.0;
  localparam real RESET_TIME = 100.0;
  localparam real RUN_TIME = 3000.0;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic reset_n = 1'b0;
  logic core_reset_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LANE_HALF) lane_clk = ~lane_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  // Resets held low, then released; the partition's core reset comes synchronized
  initial begin
    #(RESET_TIME) reset_n = 1'b1;
  end
  always @(posedge core_clk) core_reset_n <= reset_n;

  // Lanes idle, every input known
`define XCHECK_LANES(P) \
  logic P``rx0_clk, P``rx1_clk, P``rx2_clk, P``rx3_clk, P``tx_clk; \
  logic [31:0] P``rx0_data = '0, P``rx1_data = '0, P``rx2_data = '0, P``rx3_data = '0; \
  logic P``rx0_valid = 1'b0, P``rx1_valid = 1'b0, P``rx2_valid = 1'b0, P``rx3_valid = 1'b0; \
  logic [31:0] P``tx0_data, P``tx1_data, P``tx2_data, P``tx3_data; \
  logic P``tx0_valid, P``tx1_valid, P``tx2_valid, P``tx3_valid; \
  logic P``rx_rst_n, P``tx_rst_n; \
  assign {P``rx0_clk, P``rx1_clk, P``rx2_clk, P``rx3_clk, P``tx_clk} = {5{lane_clk}}; \
  assign {P``rx_rst_n, P``tx_rst_n} = {2{reset_n}};

  logic       test_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

`ifdef XCHECK_TOP
  `XCHECK_LANES(p0_)
  `XCHECK_LANES(p1_)
  `XCHECK_LANES(p2_)
  `XCHECK_LANES(p3_)
  `XCHECK_LANES(p4_)
  `XCHECK_LANES(p5_)
  `XCHECK_LANES(p6_)
  `XCHECK_LANES(p7_)
  logic        pclk;
  logic        presetn;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        core_rst_n;

  assign pclk = apb_clk;
  assign presetn = reset_n;
  assign core_rst_n = reset_n;

  xbar_top dut (.*);

  wire [33:0] control = {
    p0_tx0_valid, p0_tx1_valid, p0_tx2_valid, p0_tx3_valid, p1_tx0_valid, p1_tx1_valid, p1_tx2_valid, p1_tx3_valid,
    p2_tx0_valid, p2_tx1_valid, p2_tx2_valid, p2_tx3_valid, p3_tx0_valid, p3_tx1_valid, p3_tx2_valid, p3_tx3_valid,
    p4_tx0_valid, p4_tx1_valid, p4_tx2_valid, p4_tx3_valid, p5_tx0_valid, p5_tx1_valid, p5_tx2_valid, p5_tx3_valid,
    p6_tx0_valid, p6_tx1_valid, p6_tx2_valid, p6_tx3_valid, p7_tx0_valid, p7_tx1_valid, p7_tx2_valid, p7_tx3_valid,
    apb_pready, apb_pslverr};
  string names [34] = '{
    "p0_tx0_valid", "p0_tx1_valid", "p0_tx2_valid", "p0_tx3_valid", "p1_tx0_valid", "p1_tx1_valid", "p1_tx2_valid",
    "p1_tx3_valid", "p2_tx0_valid", "p2_tx1_valid", "p2_tx2_valid", "p2_tx3_valid", "p3_tx0_valid", "p3_tx1_valid",
    "p3_tx2_valid", "p3_tx3_valid", "p4_tx0_valid", "p4_tx1_valid", "p4_tx2_valid", "p4_tx3_valid", "p5_tx0_valid",
    "p5_tx1_valid", "p5_tx2_valid", "p5_tx3_valid", "p6_tx0_valid", "p6_tx1_valid", "p6_tx2_valid", "p6_tx3_valid",
    "p7_tx0_valid", "p7_tx1_valid", "p7_tx2_valid", "p7_tx3_valid", "apb_pready", "apb_pslverr"};
`else
  `XCHECK_LANES()
  logic         ing_valid;
  logic [1:0]   ing_word;
  logic [2:0]   ing_dest;
  logic [127:0] ing_data;
  logic         ing_commit;
  logic [7:0]   voq_free = '0;
  logic         egr_avail = 1'b0;
  logic         egr_take;
  logic         egr_valid = 1'b0;
  logic [127:0] egr_data = '0;
  logic [7:0]   cfg_lc_credits = 8'd32;
  logic         stat_rx_cell, stat_tx_cell, stat_crc_error, stat_hdr_error;
  logic         stat_voq_drop, stat_lost_cell, stat_lane_error;
  logic         status_locked, status_resync;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         core_rst_n;

  assign core_rst_n = core_reset_n;

  xbar_port dut (.*);

  wire [15:0] control = {
    ing_valid, ing_commit, egr_take, stat_rx_cell, stat_tx_cell, stat_crc_error, stat_hdr_error, stat_voq_drop,
    stat_lost_cell, stat_lane_error, status_locked, status_resync, tx0_valid, tx1_valid, tx2_valid, tx3_valid};
  string names [16] = '{
    "ing_valid", "ing_commit", "egr_take", "stat_rx_cell", "stat_tx_cell", "stat_crc_error", "stat_hdr_error",
    "stat_voq_drop", "stat_lost_cell", "stat_lane_error", "status_locked", "status_resync", "tx0_valid", "tx1_valid",
    "tx2_valid", "tx3_valid"};
`endif

  // Every core and lane edge from the release of reset on
  int unknown = 0;
  int samples = 0;

  task automatic sample();
    if ($realtime < RESET_TIME) return;
    samples++;
    for (int bit_index = 0; bit_index < $bits(control); bit_index++) begin
      if ($isunknown(control[$bits(control) - 1 - bit_index])) begin
        if (unknown < 10)
          $display("xcheck: %s is %b at %0.3f ns", names[bit_index], control[$bits(control) - 1 - bit_index], $realtime);
        unknown++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge lane_clk) sample();

  initial begin
    #(RESET_TIME + RUN_TIME);
    if (samples == 0) $error("xcheck: no sample taken");
    if (unknown != 0) $error("xcheck: %0d unknown control outputs in %0d samples after reset", unknown, samples);
    else $display("xcheck: %0d control outputs known in all %0d samples after reset", $bits(control), samples);
    $finish;
  end

endmodule
