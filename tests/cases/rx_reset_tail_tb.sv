// Old cells at the tx pins after rx, tx and core resets, at three loads
`timescale 1ns/1ps

`define RESET_TAIL_PORT(N) \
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

`define RESET_TAIL_PROBE(N) \
  rx_reset_tail_probe #(.PORT(N)) u_probe``N`` ( \
    .core_clk        (core_clk), \
    .tx_clk          (tx_clk[N]), \
    .tx_data         (tx_data[N]), \
    .tx_valid        (tx_valid[N]), \
    .rx_rst_pin      (rx_rst_n[N]), \
    .tx_rst_pin      (tx_rst_n[N]), \
    .core_rst_pin    (core_rst_n), \
    .ingress_reset_n (dut.u_port``N``.u_ingress.rst_n), \
    .egress_reset_n  (dut.u_port``N``.u_egress.rst_n), \
    .tx_side_reset_n (dut.u_port``N``.tx_side_rst_n), \
    .decision        (dut.u_port``N``.u_egress.egr_take || dut.u_port``N``.u_egress.idle_schedule[0]), \
    .decision_idle   (dut.u_port``N``.u_egress.cell_idle), \
    .decision_resync (dut.u_port``N``.u_egress.cell_resync), \
    .decision_freed  (dut.u_port``N``.u_egress.cell_freed), \
    .decision_sent   (dut.u_port``N``.u_egress.cell_sent), \
    .measured        (measured[N]), \
    .errors          (probe_errors[N]) \
  )

module rx_reset_tail_tb;

  import xbar_tb_pkg::*;

  // Resets come this long after the port is synchronized again, plus up to one
  // marker period, so that they meet the tx frame and the egress at any point.
  localparam real QUIET_NS = 300.0;
  localparam int MARKER_PERIOD_PS = 514000;

  // The tx lanes must be idle from this long after a reset pin falls until it
  // rises, as the slice testbench checks.
  localparam longint CORE_TO_TX_PS = 14000;
  localparam longint TX_TO_TX_PS = 8000;

  real core_period_ns = 0.888;
  int core_phase_ps;
  int seed = 1;
  int resets = 40;
  string kind = "rx";
  string load = "idle";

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
    `RESET_TAIL_PORT(0),
    `RESET_TAIL_PORT(1),
    `RESET_TAIL_PORT(2),
    `RESET_TAIL_PORT(3),
    `RESET_TAIL_PORT(4),
    `RESET_TAIL_PORT(5),
    `RESET_TAIL_PORT(6),
    `RESET_TAIL_PORT(7),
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

  `RESET_TAIL_PROBE(0);
  `RESET_TAIL_PROBE(1);
  `RESET_TAIL_PROBE(2);
  `RESET_TAIL_PROBE(3);
  `RESET_TAIL_PROBE(4);
  `RESET_TAIL_PROBE(5);
  `RESET_TAIL_PROBE(6);
  `RESET_TAIL_PROBE(7);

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

  function automatic longint now_ps();
    return time_ps();
  endfunction

  // Lane phases and up to two cycles of skew, and a tx phase per port
  task automatic configure_lanes();
    for (int port = 0; port < PORTS; port++) begin
      int offset [LANES];
      for (int lane = 0; lane < LANES; lane++) offset[lane] = random_below(6000);
      tx_phase_ps[port] = random_below(2000);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase_ps[port][lane] = offset[lane] % 2000;
        lane_skew[port][lane] = offset[lane] / 2000;
      end
      $display("reset_tail: port %0d lanes at %0d %0d %0d %0d ps, tx at %0d ps", port,
               offset[0], offset[1], offset[2], offset[3], tx_phase_ps[port]);
    end
  endtask

  int resync_mark [PORTS];

  function automatic void mark_resyncs();
    for (int port = 0; port < PORTS; port++) resync_mark[port] = resyncs[port];
  endfunction

  task automatic wait_synchronized(bit [PORTS-1:0] ports);
    for (int poll = 0; poll < 400; poll++) begin
      bit done = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && (resyncs[port] == resync_mark[port] || link[port] != LINK_NORMAL)) done = 0;
      end
      if (done) return;
      #20.0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && (resyncs[port] == resync_mark[port] || link[port] != LINK_NORMAL)) begin
        fail($sformatf("port %0d did not resynchronize (link state %s)", port, link[port].name()));
      end
    end
  endtask

  task automatic power_up();
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 0;
      tx_rst_n[port] = 0;
      disturbed[port] = 1;
      settled_after_ps[port] = 100000;
    end
    mark_resyncs();
    for (int port = 0; port < PORTS; port++) echo_arm(port);
    #60.3;
    core_rst_n = 1;
    #1.1;
    presetn = 1;
    for (int port = 0; port < PORTS; port++) begin
      #0.37;
      rx_rst_n[port] = 1;
      #0.61;
      tx_rst_n[port] = 1;
      echo_start(port, now_ps());
    end
    wait_synchronized('1);
  endtask

  // Loads. Light load gives each input a cell to a random output every 40 to
  // 160 ns. At line rate every input is saturated and two more inputs send
  // only to the port under reset, so that its output buffer never runs dry
  // and its tx FIFO stays full. A burst sends one cell from each of five
  // inputs to the idle output of the port under reset, 20 to 80 ns before the
  // reset, so that the egress fills its empty tx FIFO at the spacing limit
  // just as the reset arrives.
  localparam int BURST_INPUTS = 5;
  bit light_running = 0;

  task automatic light_feeder(int port);
    forever begin
      #(40.0 + real'(random_below(120000)) / 1000.0);
      if (light_running && dest_list[port].size() < 2) dest_list[port].push_back(random_below(PORTS));
    end
  endtask

  task automatic set_load(int target);
    for (int port = 0; port < PORTS; port++) begin
      dest_mask[port] = '1;
      case (load)
        "light", "burst": traffic[port] = TRAFFIC_LIST;
        "line": begin
          traffic[port] = TRAFFIC_UNIFORM;
          if (port == (target + 1) % PORTS || port == (target + 2) % PORTS) begin
            traffic[port] = TRAFFIC_HOTSPOT;
            hotspot_dest[port] = target;
          end
        end
        default: traffic[port] = TRAFFIC_IDLE;
      endcase
    end
  endtask

  // Resets, with the bench's bookkeeping for each
  task automatic rx_reset(int port, real width_ns);
    mark_resyncs();
    echo_arm(port);
    rx_rst_n[port] = 0;
    #(width_ns);
    rx_rst_n[port] = 1;
    echo_start(port, now_ps());
    wait_synchronized(8'(1 << port));
  endtask

  task automatic tx_reset(int port, real width_ns);
    bit open = 0;
    mark_resyncs();
    echo_arm(port);
    tx_rst_n[port] = 0;
    disturbed[port] = 1;
    broken_allowance[port] = 2;
    settled_after_ps[port] = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_window[port] = 1;
    tx_saw_resync[port] = 0;
    for (int source = 0; source < PORTS; source++) open |= tx_flow_open[source][port];
    tx_loss_allowance[port] = open ? tx_loss_allowance[port] + TX_RESET_LOSS : TX_RESET_LOSS;
    tx_count_slack[port] += 2;
    tx_idle_from_ps[port] = now_ps() + TX_TO_TX_PS;
    tx_idle_until_ps[port] = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_marker_first[port] = 1;
    for (int source = 0; source < PORTS; source++) tx_flow_open[source][port] = 1;
    #(width_ns);
    tx_rst_n[port] = 1;
    echo_start(port, now_ps());
    settled_after_ps[port] = now_ps() + 30000;
    tx_idle_until_ps[port] = now_ps();
    wait_synchronized(8'(1 << port));

    // Cells lost in the tx FIFO show only when the next cell of their flow
    // arrives before another tx reset of the port, so sparse flows get one.
    if (load == "light" || load == "burst") begin
      for (int source = 0; source < PORTS; source++) if (tx_flow_open[source][port]) dest_list[source].push_back(port);
      for (int poll = 0; poll < 100; poll++) begin
        bit waiting = 0;
        for (int source = 0; source < PORTS; source++) waiting |= tx_flow_open[source][port];
        if (!waiting) break;
        #20.0;
      end
    end
  endtask

  task automatic core_reset(real width_ns);
    mark_resyncs();
    core_rst_n = 0;
    core_epoch++;
    for (int port = 0; port < PORTS; port++) begin
      pause_log(port);
      echo_arm(port);
      disturbed[port] = 1;
      broken_allowance[port] = 2;
      settled_after_ps[port] = 64'h7FFF_FFFF_FFFF_FFFF;
      tx_idle_from_ps[port] = now_ps() + CORE_TO_TX_PS;
      tx_idle_until_ps[port] = 64'h7FFF_FFFF_FFFF_FFFF;
      tx_marker_first[port] = 1;
    end
    #(width_ns);
    core_rst_n = 1;
    for (int port = 0; port < PORTS; port++) begin
      echo_start(port, now_ps());
      settled_after_ps[port] = now_ps() + 30000;
      tx_idle_until_ps[port] = now_ps();
    end
    #4.0;
    for (int source = 0; source < PORTS; source++) begin
      for (int dest = 0; dest < PORTS; dest++) mark_all_lost(source, dest);
      clear_expected_counts(source);
    end
    wait_synchronized('1);
  endtask

  task automatic run_resets();
    for (int number = 0; number < resets && failures == 0; number++) begin
      int port = random_below(PORTS);
      real width_ns = 20.0 + real'(random_below(20000)) / 1000.0;
      set_load(port);
      #(QUIET_NS + real'(random_below(MARKER_PERIOD_PS)) / 1000.0);
      if (load == "burst") begin
        for (int k = 1; k <= BURST_INPUTS; k++) dest_list[(port + k) % PORTS].push_back(port);
        #(20.0 + real'(random_below(60000)) / 1000.0);
      end
      case (kind)
        "tx": tx_reset(port, width_ns);
        "core": core_reset(width_ns);
        default: rx_reset(port, width_ns);
      endcase
    end
    #200.0;
  endtask

  task automatic drain();
    light_running = 0;
    for (int port = 0; port < PORTS; port++) begin
      traffic[port] = TRAFFIC_IDLE;
      dest_list[port].delete();
    end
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
    int total;
    int probe_total;
    int expected;

    initialize();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("load=%s", load));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    core_phase_ps = random_below(888);
    core_first_edge_ps = core_phase_ps + 1;
    core_edge_period_ps = 888;
    if (kind != "rx" && kind != "tx" && kind != "core") fail($sformatf("unknown reset kind %s", kind));
    if (load != "idle" && load != "light" && load != "line" && load != "burst") fail($sformatf("unknown load %s", load));
    $display("reset_tail: run seed %0d kind %s load %s resets %0d core_phase_ps %0d", seed, kind, load, resets, core_phase_ps);
    configure_lanes();

    for (int port = 0; port < PORTS; port++) begin
      automatic int feeder_port = port;
      fork
        light_feeder(feeder_port);
      join_none
    end

    power_up();
    light_running = load == "light";
    #500.0;
    if (failures == 0) run_resets();
    if (failures == 0) drain();

    total = 0;
    probe_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += measured[port];
      probe_total += probe_errors[port];
    end
    expected = kind == "core" ? resets * PORTS : resets;
    $display("reset_tail: %0d resets measured, %0d probe errors, %0d failures", total, probe_total, failures);
    if (total != expected && failures == 0) fail($sformatf("%0d resets asked for %0d measurements but %0d came", resets, expected, total));
    if (failures == 0) $display("reset_tail: PASS");
    else $display("reset_tail: FAIL");
    $finish;
  end

  // watchdog, from the reset count that the run reads at time 0
  initial begin
    real limit_ns;
    #1.0;
    limit_ns = 20000.0 + real'(resets) * 12000.0;
    #(limit_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", limit_ns + 1.0));
    $display("reset_tail: FAIL");
    $finish;
  end

endmodule
