// Slice share of the VOQ credit loop for lone cells, at a set lane skew
`timescale 1ns/1ps

`define VOQ_LOOP_PORT(N) \
  .p``N``_rx0_clk   (rx_clk[N][0]), \
  .p``N``_rx0_data  (rx_data[N][0]), \
  .p``N``_rx0_valid (rx_valid[N][0]), \
  .p``N``_rx1_clk   (rx_clk[N][1]), \
  .p``N``_rx1_data  (rx_data[N][1]), \
  .p``N``_rx1_valid (rx_valid[N][1]), \
  .p``N``_rx2_clk   (rx_clk[N][2]), \
  .p``N``_rx2_data  (rx_data[N][2]), \
  .p``N``_rx2_valid (rx_valid[N][2]), \
  .p``N``_rx3_clk   (rx_clk[N][3]), \
  .p``N``_rx3_data  (rx_data[N][3]), \
  .p``N``_rx3_valid (rx_valid[N][3]), \
  .p``N``_tx_clk    (tx_clk[N]), \
  .p``N``_tx0_data  (tx_data[N][0]), \
  .p``N``_tx0_valid (tx_valid[N][0]), \
  .p``N``_tx1_data  (tx_data[N][1]), \
  .p``N``_tx1_valid (tx_valid[N][1]), \
  .p``N``_tx2_data  (tx_data[N][2]), \
  .p``N``_tx2_valid (tx_valid[N][2]), \
  .p``N``_tx3_data  (tx_data[N][3]), \
  .p``N``_tx3_valid (tx_valid[N][3]), \
  .p``N``_rx_rst_n  (rx_rst_n[N]), \
  .p``N``_tx_rst_n  (tx_rst_n[N])

`define VOQ_LOOP_PROBE(N) \
  voq_loop_probe #(.PORT(N)) u_probe``N`` ( \
    .core_clk       (core_clk), \
    .rx_clk         (rx_clk[N]), \
    .rx_data        (rx_data[N]), \
    .rx_valid       (rx_valid[N]), \
    .tx_clk         (tx_clk[N]), \
    .tx_data        (tx_data[N]), \
    .tx_valid       (tx_valid[N]), \
    .deskew_valid   (dut.u_port``N``.deskew_valid), \
    .deskew_data    (dut.u_port``N``.deskew_data), \
    .ing_commit     (dut.ing_commit[N]), \
    .ing_dest       (dut.ing_dest[N]), \
    .freed          (dut.u_port``N``.freed), \
    .received       (dut.u_port``N``.received), \
    .transfer_start (dut.input_start[N]), \
    .transfer_voq   (dut.input_voq[N]), \
    .voq_free       (dut.voq_free[N]), \
    .decision       (dut.u_port``N``.u_egress.egr_take || dut.u_port``N``.u_egress.idle_schedule[0]), \
    .decision_freed (dut.u_port``N``.u_egress.cell_freed), \
    .cells_started  (dut.u_port``N``.u_egress.cells_started), \
    .write_count    (dut.u_port``N``.u_tx_fifo.write_count), \
    .write_gray_tx  (dut.u_port``N``.u_tx_fifo.write_gray_tx), \
    .measured       (measured[N]), \
    .errors         (probe_errors[N]) \
  )

module voq_loop_tb;

  import xbar_tb_pkg::*;

  localparam int DESKEW_DEPTH = 12;

  // A cell waits this long for its loop to close before the run fails. The
  // next cell follows after QUIET_NS plus up to one marker period, so that it
  // meets the tx frame and the egress at a random point.
  localparam real LOOP_LIMIT_NS = 2000.0;
  localparam real QUIET_NS = 200.0;
  localparam int MARKER_PERIOD_PS = 514000;

  real core_period_ns = 0.888;
  int core_phase_ps;
  int skew_ps = (DESKEW_DEPTH - 2) * 2000;
  int cells = 200;
  int seed = 1;

  logic core_clk = 0;
  logic pclk = 0;
  logic core_rst_n = 0;
  logic presetn = 0;
  logic rx_rst_n [PORTS];
  logic tx_rst_n [PORTS];

  wire [3:0]       rx_clk [PORTS];
  wire [3:0][31:0] rx_data [PORTS];
  wire [3:0]       rx_valid [PORTS];
  wire             tx_clk [PORTS];
  wire [3:0][31:0] tx_data [PORTS];
  wire [3:0]       tx_valid [PORTS];

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [19:0] scan_out;

  int measured [PORTS];
  int probe_errors [PORTS];

  xbar_top dut (
    `VOQ_LOOP_PORT(0),
    `VOQ_LOOP_PORT(1),
    `VOQ_LOOP_PORT(2),
    `VOQ_LOOP_PORT(3),
    `VOQ_LOOP_PORT(4),
    `VOQ_LOOP_PORT(5),
    `VOQ_LOOP_PORT(6),
    `VOQ_LOOP_PORT(7),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (12'h0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_card
    xbar_line_card #(.PORT(port)) u_card (
      .lane_clk   (rx_clk[port]),
      .lane_data  (rx_data[port]),
      .lane_valid (rx_valid[port]),
      .tx_clk     (tx_clk[port]),
      .tx_data    (tx_data[port]),
      .tx_valid   (tx_valid[port])
    );
  end

  `VOQ_LOOP_PROBE(0);
  `VOQ_LOOP_PROBE(1);
  `VOQ_LOOP_PROBE(2);
  `VOQ_LOOP_PROBE(3);
  `VOQ_LOOP_PROBE(4);
  `VOQ_LOOP_PROBE(5);
  `VOQ_LOOP_PROBE(6);
  `VOQ_LOOP_PROBE(7);

  // Clocks
  initial begin
    #(real'(core_phase_ps) / 1000.0 + 0.001);
    forever begin
      core_clk = ~core_clk;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // Lane phases: the earliest and the latest lane of each port exactly
  // skew_ps apart, the other two anywhere between
  task automatic configure_lanes();
    for (int port = 0; port < PORTS; port++) begin
      int offset [LANES];
      int base = random_below(2000);
      int early = random_below(LANES);
      int late = (early + 1 + random_below(LANES - 1)) % LANES;
      for (int lane = 0; lane < LANES; lane++) offset[lane] = base + random_below(skew_ps + 1);
      offset[early] = base;
      offset[late] = base + skew_ps;
      tx_phase_ps[port] = random_below(2000);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase_ps[port][lane] = offset[lane] % 2000;
        lane_skew[port][lane] = offset[lane] / 2000;
      end
      $display("voq_loop: port %0d lanes at %0d %0d %0d %0d ps, tx at %0d ps", port,
               offset[0], offset[1], offset[2], offset[3], tx_phase_ps[port]);
    end
  endtask

  task automatic power_up();
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 0;
      tx_rst_n[port] = 0;
      disturbed[port] = 1;
      settled_after_ps[port] = 100000;
    end
    #60.3;
    core_rst_n = 1;
    #1.1;
    presetn = 1;
    for (int port = 0; port < PORTS; port++) begin
      #0.37;
      rx_rst_n[port] = 1;
      #0.61;
      tx_rst_n[port] = 1;
    end
    for (int poll = 0; poll < 400; poll++) begin
      bit done = 1;
      for (int port = 0; port < PORTS; port++) if (resyncs[port] == 0 || link[port] != LINK_NORMAL) done = 0;
      if (done) return;
      #20.0;
    end
    fail("ports did not resynchronize after power-up");
  endtask

  // One cell at a time, each from a random input to a random other output
  task automatic send_cells();
    for (int number = 0; number < cells; number++) begin
      int source = random_below(PORTS);
      int dest = (source + 1 + random_below(PORTS - 1)) % PORTS;
      int closed = measured[source];
      real waited = 0.0;
      traffic[source] = TRAFFIC_LIST;
      dest_list[source].push_back(dest);
      while (measured[source] == closed && waited < LOOP_LIMIT_NS && failures == 0) begin
        #1.0;
        waited += 1.0;
      end
      if (measured[source] == closed) begin
        fail($sformatf("cell %0d from input %0d to output %0d: loop not closed after %0.0f ns", number, source, dest, waited));
        return;
      end
      #(QUIET_NS + real'(random_below(MARKER_PERIOD_PS)) / 1000.0);
    end
  endtask

  task automatic drain();
    for (int poll = 0; poll < 50; poll++) begin
      bit done = 1;
      #100.0;
      for (int source = 0; source < PORTS; source++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          for (int k = 0; k < flow[source][dest].size(); k++) if (!flow[source][dest][k].lost) done = 0;
          if (freed[source][dest] != sent[source][dest]) done = 0;
        end
      end
      if (done) return;
    end
    fail("slice did not drain");
  endtask

  initial begin
    longint slots_before [PORTS];
    longint carried_before [PORTS];
    longint slots_total;
    longint carried_total;
    int total;
    int probe_total;

    initialize();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("cells=%d", cells));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    core_phase_ps = random_below(888);
    core_first_edge_ps = core_phase_ps + 1;
    core_edge_period_ps = 888;
    if (skew_ps < 0 || skew_ps > (DESKEW_DEPTH - 2) * 2000) fail($sformatf("skew of %0d ps is outside the deskew's tolerance", skew_ps));
    $display("voq_loop: run seed %0d skew_ps %0d cells %0d core_phase_ps %0d", seed, skew_ps, cells, core_phase_ps);
    $display("voq_loop: line card acts %0.3f ns after the last word", real'(LINE_CARD_DELAY_PS) / 1000.0);
    configure_lanes();

    power_up();
    #500.0;
    slots_before = '{u_probe0.slots, u_probe1.slots, u_probe2.slots, u_probe3.slots,
                     u_probe4.slots, u_probe5.slots, u_probe6.slots, u_probe7.slots};
    carried_before = '{u_probe0.slots_carried, u_probe1.slots_carried, u_probe2.slots_carried, u_probe3.slots_carried,
                       u_probe4.slots_carried, u_probe5.slots_carried, u_probe6.slots_carried, u_probe7.slots_carried};
    if (failures == 0) send_cells();
    if (failures == 0) drain();

    slots_total = u_probe0.slots + u_probe1.slots + u_probe2.slots + u_probe3.slots
                  + u_probe4.slots + u_probe5.slots + u_probe6.slots + u_probe7.slots;
    carried_total = u_probe0.slots_carried + u_probe1.slots_carried + u_probe2.slots_carried + u_probe3.slots_carried
                    + u_probe4.slots_carried + u_probe5.slots_carried + u_probe6.slots_carried + u_probe7.slots_carried;
    total = 0;
    probe_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      slots_total -= slots_before[port];
      carried_total -= carried_before[port];
      total += measured[port];
      probe_total += probe_errors[port];
    end
    $display("voq_loop: egress slots %0d, carrying a cell %0d", slots_total, carried_total);
    $display("voq_loop: %0d cells measured, %0d probe errors, %0d failures", total, probe_total, failures);
    if (total != cells && failures == 0) fail($sformatf("%0d cells sent but %0d measured", cells, total));
    if (failures == 0) $display("voq_loop: PASS");
    else $display("voq_loop: FAIL");
    $finish;
  end

  // watchdog, from the cell count that the run reads at time 0
  initial begin
    real limit_ns;
    #1.0;
    limit_ns = 20000.0 + real'(cells) * (LOOP_LIMIT_NS + QUIET_NS + real'(MARKER_PERIOD_PS) / 1000.0);
    #(limit_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", limit_ns + 1.0));
    $display("voq_loop: FAIL");
    $finish;
  end

endmodule
