// Doubs-XBAR slice: eight port partitions around the VOQ buffers, crossbar and arbiter
module xbar_top (
  // port 0 lanes
  input  logic        p0_rx0_clk,
  input  logic [31:0] p0_rx0_data,
  input  logic        p0_rx0_valid,
  input  logic        p0_rx1_clk,
  input  logic [31:0] p0_rx1_data,
  input  logic        p0_rx1_valid,
  input  logic        p0_rx2_clk,
  input  logic [31:0] p0_rx2_data,
  input  logic        p0_rx2_valid,
  input  logic        p0_rx3_clk,
  input  logic [31:0] p0_rx3_data,
  input  logic        p0_rx3_valid,
  input  logic        p0_tx_clk,
  output logic [31:0] p0_tx0_data,
  output logic        p0_tx0_valid,
  output logic [31:0] p0_tx1_data,
  output logic        p0_tx1_valid,
  output logic [31:0] p0_tx2_data,
  output logic        p0_tx2_valid,
  output logic [31:0] p0_tx3_data,
  output logic        p0_tx3_valid,
  input  logic        p0_rx_rst_n,
  input  logic        p0_tx_rst_n,

  // port 1 lanes
  input  logic        p1_rx0_clk,
  input  logic [31:0] p1_rx0_data,
  input  logic        p1_rx0_valid,
  input  logic        p1_rx1_clk,
  input  logic [31:0] p1_rx1_data,
  input  logic        p1_rx1_valid,
  input  logic        p1_rx2_clk,
  input  logic [31:0] p1_rx2_data,
  input  logic        p1_rx2_valid,
  input  logic        p1_rx3_clk,
  input  logic [31:0] p1_rx3_data,
  input  logic        p1_rx3_valid,
  input  logic        p1_tx_clk,
  output logic [31:0] p1_tx0_data,
  output logic        p1_tx0_valid,
  output logic [31:0] p1_tx1_data,
  output logic        p1_tx1_valid,
  output logic [31:0] p1_tx2_data,
  output logic        p1_tx2_valid,
  output logic [31:0] p1_tx3_data,
  output logic        p1_tx3_valid,
  input  logic        p1_rx_rst_n,
  input  logic        p1_tx_rst_n,

  // port 2 lanes
  input  logic        p2_rx0_clk,
  input  logic [31:0] p2_rx0_data,
  input  logic        p2_rx0_valid,
  input  logic        p2_rx1_clk,
  input  logic [31:0] p2_rx1_data,
  input  logic        p2_rx1_valid,
  input  logic        p2_rx2_clk,
  input  logic [31:0] p2_rx2_data,
  input  logic        p2_rx2_valid,
  input  logic        p2_rx3_clk,
  input  logic [31:0] p2_rx3_data,
  input  logic        p2_rx3_valid,
  input  logic        p2_tx_clk,
  output logic [31:0] p2_tx0_data,
  output logic        p2_tx0_valid,
  output logic [31:0] p2_tx1_data,
  output logic        p2_tx1_valid,
  output logic [31:0] p2_tx2_data,
  output logic        p2_tx2_valid,
  output logic [31:0] p2_tx3_data,
  output logic        p2_tx3_valid,
  input  logic        p2_rx_rst_n,
  input  logic        p2_tx_rst_n,

  // port 3 lanes
  input  logic        p3_rx0_clk,
  input  logic [31:0] p3_rx0_data,
  input  logic        p3_rx0_valid,
  input  logic        p3_rx1_clk,
  input  logic [31:0] p3_rx1_data,
  input  logic        p3_rx1_valid,
  input  logic        p3_rx2_clk,
  input  logic [31:0] p3_rx2_data,
  input  logic        p3_rx2_valid,
  input  logic        p3_rx3_clk,
  input  logic [31:0] p3_rx3_data,
  input  logic        p3_rx3_valid,
  input  logic        p3_tx_clk,
  output logic [31:0] p3_tx0_data,
  output logic        p3_tx0_valid,
  output logic [31:0] p3_tx1_data,
  output logic        p3_tx1_valid,
  output logic [31:0] p3_tx2_data,
  output logic        p3_tx2_valid,
  output logic [31:0] p3_tx3_data,
  output logic        p3_tx3_valid,
  input  logic        p3_rx_rst_n,
  input  logic        p3_tx_rst_n,

  // port 4 lanes
  input  logic        p4_rx0_clk,
  input  logic [31:0] p4_rx0_data,
  input  logic        p4_rx0_valid,
  input  logic        p4_rx1_clk,
  input  logic [31:0] p4_rx1_data,
  input  logic        p4_rx1_valid,
  input  logic        p4_rx2_clk,
  input  logic [31:0] p4_rx2_data,
  input  logic        p4_rx2_valid,
  input  logic        p4_rx3_clk,
  input  logic [31:0] p4_rx3_data,
  input  logic        p4_rx3_valid,
  input  logic        p4_tx_clk,
  output logic [31:0] p4_tx0_data,
  output logic        p4_tx0_valid,
  output logic [31:0] p4_tx1_data,
  output logic        p4_tx1_valid,
  output logic [31:0] p4_tx2_data,
  output logic        p4_tx2_valid,
  output logic [31:0] p4_tx3_data,
  output logic        p4_tx3_valid,
  input  logic        p4_rx_rst_n,
  input  logic        p4_tx_rst_n,

  // port 5 lanes
  input  logic        p5_rx0_clk,
  input  logic [31:0] p5_rx0_data,
  input  logic        p5_rx0_valid,
  input  logic        p5_rx1_clk,
  input  logic [31:0] p5_rx1_data,
  input  logic        p5_rx1_valid,
  input  logic        p5_rx2_clk,
  input  logic [31:0] p5_rx2_data,
  input  logic        p5_rx2_valid,
  input  logic        p5_rx3_clk,
  input  logic [31:0] p5_rx3_data,
  input  logic        p5_rx3_valid,
  input  logic        p5_tx_clk,
  output logic [31:0] p5_tx0_data,
  output logic        p5_tx0_valid,
  output logic [31:0] p5_tx1_data,
  output logic        p5_tx1_valid,
  output logic [31:0] p5_tx2_data,
  output logic        p5_tx2_valid,
  output logic [31:0] p5_tx3_data,
  output logic        p5_tx3_valid,
  input  logic        p5_rx_rst_n,
  input  logic        p5_tx_rst_n,

  // port 6 lanes
  input  logic        p6_rx0_clk,
  input  logic [31:0] p6_rx0_data,
  input  logic        p6_rx0_valid,
  input  logic        p6_rx1_clk,
  input  logic [31:0] p6_rx1_data,
  input  logic        p6_rx1_valid,
  input  logic        p6_rx2_clk,
  input  logic [31:0] p6_rx2_data,
  input  logic        p6_rx2_valid,
  input  logic        p6_rx3_clk,
  input  logic [31:0] p6_rx3_data,
  input  logic        p6_rx3_valid,
  input  logic        p6_tx_clk,
  output logic [31:0] p6_tx0_data,
  output logic        p6_tx0_valid,
  output logic [31:0] p6_tx1_data,
  output logic        p6_tx1_valid,
  output logic [31:0] p6_tx2_data,
  output logic        p6_tx2_valid,
  output logic [31:0] p6_tx3_data,
  output logic        p6_tx3_valid,
  input  logic        p6_rx_rst_n,
  input  logic        p6_tx_rst_n,

  // port 7 lanes
  input  logic        p7_rx0_clk,
  input  logic [31:0] p7_rx0_data,
  input  logic        p7_rx0_valid,
  input  logic        p7_rx1_clk,
  input  logic [31:0] p7_rx1_data,
  input  logic        p7_rx1_valid,
  input  logic        p7_rx2_clk,
  input  logic [31:0] p7_rx2_data,
  input  logic        p7_rx2_valid,
  input  logic        p7_rx3_clk,
  input  logic [31:0] p7_rx3_data,
  input  logic        p7_rx3_valid,
  input  logic        p7_tx_clk,
  output logic [31:0] p7_tx0_data,
  output logic        p7_tx0_valid,
  output logic [31:0] p7_tx1_data,
  output logic        p7_tx1_valid,
  output logic [31:0] p7_tx2_data,
  output logic        p7_tx2_valid,
  output logic [31:0] p7_tx3_data,
  output logic        p7_tx3_valid,
  input  logic        p7_rx_rst_n,
  input  logic        p7_tx_rst_n,

  // core clock
  input  logic        core_clk,
  input  logic        core_rst_n,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 16 to 19 are stitched through the top after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // Clock roots
  logic              core_clock;
  logic              apb_clock;

  // Resets
  logic              core_reset_n;
  logic [7:0]        port_reset_n;
  logic              arbiter_reset_n;
  logic              crossbar_reset_n;
  logic              registers_reset_n;
  logic              apb_reset_n;

  // Partition core side
  logic [7:0]        ing_valid;
  logic [7:0][1:0]   ing_word;
  logic [7:0][2:0]   ing_dest;
  logic [7:0][127:0] ing_data;
  logic [7:0]        ing_commit;
  logic [7:0][7:0]   voq_free;
  logic [7:0]        egr_avail;
  logic [7:0]        egr_take;
  logic [7:0]        egr_valid;
  logic [7:0][127:0] egr_data;
  logic [7:0]        stat_rx_cell;
  logic [7:0]        stat_tx_cell;
  logic [7:0]        stat_crc_error;
  logic [7:0]        stat_hdr_error;
  logic [7:0]        stat_voq_drop;
  logic [7:0]        stat_lost_cell;
  logic [7:0]        stat_lane_error;
  logic [7:0]        status_locked;
  logic [7:0]        status_resync;
  logic [7:0]        lc_credits;

  // Buffers, arbiter and crossbar
  logic [7:0]        commit;
  logic [7:0][2:0]   commit_voq;
  logic [7:0]        input_start;
  logic [7:0][2:0]   input_voq;
  logic [7:0]        output_start;
  logic [7:0][2:0]   output_source;
  logic [7:0]        read_valid;
  logic [7:0][127:0] read_data;
  logic [7:0]        write_valid;
  logic [7:0][1:0]   write_word;
  logic [7:0][127:0] write_data;
  logic [7:0]        credit_return;

  // APB bridge
  logic              apb_request;
  logic [11:2]       apb_address;
  logic              apb_write;
  logic [7:0]        apb_write_data;
  logic              apb_acknowledge;
  logic [31:0]       apb_read_data;
  logic              core_ready;

  // Clock roots
  xbar_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  xbar_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // Core reset
  // Every branch of the distribution has the same two flops, so all core_clk
  // logic in the slice leaves reset in the same cycle.
  xbar_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  xbar_reset_pipe u_core_reset_port0 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[0])
  );

  xbar_reset_pipe u_core_reset_port1 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[1])
  );

  xbar_reset_pipe u_core_reset_port2 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[2])
  );

  xbar_reset_pipe u_core_reset_port3 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[3])
  );

  xbar_reset_pipe u_core_reset_port4 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[4])
  );

  xbar_reset_pipe u_core_reset_port5 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[5])
  );

  xbar_reset_pipe u_core_reset_port6 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[6])
  );

  xbar_reset_pipe u_core_reset_port7 (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (port_reset_n[7])
  );

  xbar_reset_pipe u_core_reset_arbiter (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (arbiter_reset_n)
  );

  xbar_reset_pipe u_core_reset_crossbar (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (crossbar_reset_n)
  );

  xbar_reset_pipe u_core_reset_registers (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (registers_reset_n)
  );

  // APB reset
  xbar_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  // Port partitions
  xbar_port u_port0 (
    .rx0_clk         (p0_rx0_clk),
    .rx0_data        (p0_rx0_data),
    .rx0_valid       (p0_rx0_valid),
    .rx1_clk         (p0_rx1_clk),
    .rx1_data        (p0_rx1_data),
    .rx1_valid       (p0_rx1_valid),
    .rx2_clk         (p0_rx2_clk),
    .rx2_data        (p0_rx2_data),
    .rx2_valid       (p0_rx2_valid),
    .rx3_clk         (p0_rx3_clk),
    .rx3_data        (p0_rx3_data),
    .rx3_valid       (p0_rx3_valid),
    .tx_clk          (p0_tx_clk),
    .tx0_data        (p0_tx0_data),
    .tx0_valid       (p0_tx0_valid),
    .tx1_data        (p0_tx1_data),
    .tx1_valid       (p0_tx1_valid),
    .tx2_data        (p0_tx2_data),
    .tx2_valid       (p0_tx2_valid),
    .tx3_data        (p0_tx3_data),
    .tx3_valid       (p0_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[0]),
    .rx_rst_n        (p0_rx_rst_n),
    .tx_rst_n        (p0_tx_rst_n),
    .ing_valid       (ing_valid[0]),
    .ing_word        (ing_word[0]),
    .ing_dest        (ing_dest[0]),
    .ing_data        (ing_data[0]),
    .ing_commit      (ing_commit[0]),
    .voq_free        (voq_free[0]),
    .egr_avail       (egr_avail[0]),
    .egr_take        (egr_take[0]),
    .egr_valid       (egr_valid[0]),
    .egr_data        (egr_data[0]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[0]),
    .stat_tx_cell    (stat_tx_cell[0]),
    .stat_crc_error  (stat_crc_error[0]),
    .stat_hdr_error  (stat_hdr_error[0]),
    .stat_voq_drop   (stat_voq_drop[0]),
    .stat_lost_cell  (stat_lost_cell[0]),
    .stat_lane_error (stat_lane_error[0]),
    .status_locked   (status_locked[0]),
    .status_resync   (status_resync[0]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  xbar_port u_port1 (
    .rx0_clk         (p1_rx0_clk),
    .rx0_data        (p1_rx0_data),
    .rx0_valid       (p1_rx0_valid),
    .rx1_clk         (p1_rx1_clk),
    .rx1_data        (p1_rx1_data),
    .rx1_valid       (p1_rx1_valid),
    .rx2_clk         (p1_rx2_clk),
    .rx2_data        (p1_rx2_data),
    .rx2_valid       (p1_rx2_valid),
    .rx3_clk         (p1_rx3_clk),
    .rx3_data        (p1_rx3_data),
    .rx3_valid       (p1_rx3_valid),
    .tx_clk          (p1_tx_clk),
    .tx0_data        (p1_tx0_data),
    .tx0_valid       (p1_tx0_valid),
    .tx1_data        (p1_tx1_data),
    .tx1_valid       (p1_tx1_valid),
    .tx2_data        (p1_tx2_data),
    .tx2_valid       (p1_tx2_valid),
    .tx3_data        (p1_tx3_data),
    .tx3_valid       (p1_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[1]),
    .rx_rst_n        (p1_rx_rst_n),
    .tx_rst_n        (p1_tx_rst_n),
    .ing_valid       (ing_valid[1]),
    .ing_word        (ing_word[1]),
    .ing_dest        (ing_dest[1]),
    .ing_data        (ing_data[1]),
    .ing_commit      (ing_commit[1]),
    .voq_free        (voq_free[1]),
    .egr_avail       (egr_avail[1]),
    .egr_take        (egr_take[1]),
    .egr_valid       (egr_valid[1]),
    .egr_data        (egr_data[1]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[1]),
    .stat_tx_cell    (stat_tx_cell[1]),
    .stat_crc_error  (stat_crc_error[1]),
    .stat_hdr_error  (stat_hdr_error[1]),
    .stat_voq_drop   (stat_voq_drop[1]),
    .stat_lost_cell  (stat_lost_cell[1]),
    .stat_lane_error (stat_lane_error[1]),
    .status_locked   (status_locked[1]),
    .status_resync   (status_resync[1]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  xbar_port u_port2 (
    .rx0_clk         (p2_rx0_clk),
    .rx0_data        (p2_rx0_data),
    .rx0_valid       (p2_rx0_valid),
    .rx1_clk         (p2_rx1_clk),
    .rx1_data        (p2_rx1_data),
    .rx1_valid       (p2_rx1_valid),
    .rx2_clk         (p2_rx2_clk),
    .rx2_data        (p2_rx2_data),
    .rx2_valid       (p2_rx2_valid),
    .rx3_clk         (p2_rx3_clk),
    .rx3_data        (p2_rx3_data),
    .rx3_valid       (p2_rx3_valid),
    .tx_clk          (p2_tx_clk),
    .tx0_data        (p2_tx0_data),
    .tx0_valid       (p2_tx0_valid),
    .tx1_data        (p2_tx1_data),
    .tx1_valid       (p2_tx1_valid),
    .tx2_data        (p2_tx2_data),
    .tx2_valid       (p2_tx2_valid),
    .tx3_data        (p2_tx3_data),
    .tx3_valid       (p2_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[2]),
    .rx_rst_n        (p2_rx_rst_n),
    .tx_rst_n        (p2_tx_rst_n),
    .ing_valid       (ing_valid[2]),
    .ing_word        (ing_word[2]),
    .ing_dest        (ing_dest[2]),
    .ing_data        (ing_data[2]),
    .ing_commit      (ing_commit[2]),
    .voq_free        (voq_free[2]),
    .egr_avail       (egr_avail[2]),
    .egr_take        (egr_take[2]),
    .egr_valid       (egr_valid[2]),
    .egr_data        (egr_data[2]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[2]),
    .stat_tx_cell    (stat_tx_cell[2]),
    .stat_crc_error  (stat_crc_error[2]),
    .stat_hdr_error  (stat_hdr_error[2]),
    .stat_voq_drop   (stat_voq_drop[2]),
    .stat_lost_cell  (stat_lost_cell[2]),
    .stat_lane_error (stat_lane_error[2]),
    .status_locked   (status_locked[2]),
    .status_resync   (status_resync[2]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  xbar_port u_port3 (
    .rx0_clk         (p3_rx0_clk),
    .rx0_data        (p3_rx0_data),
    .rx0_valid       (p3_rx0_valid),
    .rx1_clk         (p3_rx1_clk),
    .rx1_data        (p3_rx1_data),
    .rx1_valid       (p3_rx1_valid),
    .rx2_clk         (p3_rx2_clk),
    .rx2_data        (p3_rx2_data),
    .rx2_valid       (p3_rx2_valid),
    .rx3_clk         (p3_rx3_clk),
    .rx3_data        (p3_rx3_data),
    .rx3_valid       (p3_rx3_valid),
    .tx_clk          (p3_tx_clk),
    .tx0_data        (p3_tx0_data),
    .tx0_valid       (p3_tx0_valid),
    .tx1_data        (p3_tx1_data),
    .tx1_valid       (p3_tx1_valid),
    .tx2_data        (p3_tx2_data),
    .tx2_valid       (p3_tx2_valid),
    .tx3_data        (p3_tx3_data),
    .tx3_valid       (p3_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[3]),
    .rx_rst_n        (p3_rx_rst_n),
    .tx_rst_n        (p3_tx_rst_n),
    .ing_valid       (ing_valid[3]),
    .ing_word        (ing_word[3]),
    .ing_dest        (ing_dest[3]),
    .ing_data        (ing_data[3]),
    .ing_commit      (ing_commit[3]),
    .voq_free        (voq_free[3]),
    .egr_avail       (egr_avail[3]),
    .egr_take        (egr_take[3]),
    .egr_valid       (egr_valid[3]),
    .egr_data        (egr_data[3]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[3]),
    .stat_tx_cell    (stat_tx_cell[3]),
    .stat_crc_error  (stat_crc_error[3]),
    .stat_hdr_error  (stat_hdr_error[3]),
    .stat_voq_drop   (stat_voq_drop[3]),
    .stat_lost_cell  (stat_lost_cell[3]),
    .stat_lane_error (stat_lane_error[3]),
    .status_locked   (status_locked[3]),
    .status_resync   (status_resync[3]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  xbar_port u_port4 (
    .rx0_clk         (p4_rx0_clk),
    .rx0_data        (p4_rx0_data),
    .rx0_valid       (p4_rx0_valid),
    .rx1_clk         (p4_rx1_clk),
    .rx1_data        (p4_rx1_data),
    .rx1_valid       (p4_rx1_valid),
    .rx2_clk         (p4_rx2_clk),
    .rx2_data        (p4_rx2_data),
    .rx2_valid       (p4_rx2_valid),
    .rx3_clk         (p4_rx3_clk),
    .rx3_data        (p4_rx3_data),
    .rx3_valid       (p4_rx3_valid),
    .tx_clk          (p4_tx_clk),
    .tx0_data        (p4_tx0_data),
    .tx0_valid       (p4_tx0_valid),
    .tx1_data        (p4_tx1_data),
    .tx1_valid       (p4_tx1_valid),
    .tx2_data        (p4_tx2_data),
    .tx2_valid       (p4_tx2_valid),
    .tx3_data        (p4_tx3_data),
    .tx3_valid       (p4_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[4]),
    .rx_rst_n        (p4_rx_rst_n),
    .tx_rst_n        (p4_tx_rst_n),
    .ing_valid       (ing_valid[4]),
    .ing_word        (ing_word[4]),
    .ing_dest        (ing_dest[4]),
    .ing_data        (ing_data[4]),
    .ing_commit      (ing_commit[4]),
    .voq_free        (voq_free[4]),
    .egr_avail       (egr_avail[4]),
    .egr_take        (egr_take[4]),
    .egr_valid       (egr_valid[4]),
    .egr_data        (egr_data[4]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[4]),
    .stat_tx_cell    (stat_tx_cell[4]),
    .stat_crc_error  (stat_crc_error[4]),
    .stat_hdr_error  (stat_hdr_error[4]),
    .stat_voq_drop   (stat_voq_drop[4]),
    .stat_lost_cell  (stat_lost_cell[4]),
    .stat_lane_error (stat_lane_error[4]),
    .status_locked   (status_locked[4]),
    .status_resync   (status_resync[4]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  xbar_port u_port5 (
    .rx0_clk         (p5_rx0_clk),
    .rx0_data        (p5_rx0_data),
    .rx0_valid       (p5_rx0_valid),
    .rx1_clk         (p5_rx1_clk),
    .rx1_data        (p5_rx1_data),
    .rx1_valid       (p5_rx1_valid),
    .rx2_clk         (p5_rx2_clk),
    .rx2_data        (p5_rx2_data),
    .rx2_valid       (p5_rx2_valid),
    .rx3_clk         (p5_rx3_clk),
    .rx3_data        (p5_rx3_data),
    .rx3_valid       (p5_rx3_valid),
    .tx_clk          (p5_tx_clk),
    .tx0_data        (p5_tx0_data),
    .tx0_valid       (p5_tx0_valid),
    .tx1_data        (p5_tx1_data),
    .tx1_valid       (p5_tx1_valid),
    .tx2_data        (p5_tx2_data),
    .tx2_valid       (p5_tx2_valid),
    .tx3_data        (p5_tx3_data),
    .tx3_valid       (p5_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[5]),
    .rx_rst_n        (p5_rx_rst_n),
    .tx_rst_n        (p5_tx_rst_n),
    .ing_valid       (ing_valid[5]),
    .ing_word        (ing_word[5]),
    .ing_dest        (ing_dest[5]),
    .ing_data        (ing_data[5]),
    .ing_commit      (ing_commit[5]),
    .voq_free        (voq_free[5]),
    .egr_avail       (egr_avail[5]),
    .egr_take        (egr_take[5]),
    .egr_valid       (egr_valid[5]),
    .egr_data        (egr_data[5]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[5]),
    .stat_tx_cell    (stat_tx_cell[5]),
    .stat_crc_error  (stat_crc_error[5]),
    .stat_hdr_error  (stat_hdr_error[5]),
    .stat_voq_drop   (stat_voq_drop[5]),
    .stat_lost_cell  (stat_lost_cell[5]),
    .stat_lane_error (stat_lane_error[5]),
    .status_locked   (status_locked[5]),
    .status_resync   (status_resync[5]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  xbar_port u_port6 (
    .rx0_clk         (p6_rx0_clk),
    .rx0_data        (p6_rx0_data),
    .rx0_valid       (p6_rx0_valid),
    .rx1_clk         (p6_rx1_clk),
    .rx1_data        (p6_rx1_data),
    .rx1_valid       (p6_rx1_valid),
    .rx2_clk         (p6_rx2_clk),
    .rx2_data        (p6_rx2_data),
    .rx2_valid       (p6_rx2_valid),
    .rx3_clk         (p6_rx3_clk),
    .rx3_data        (p6_rx3_data),
    .rx3_valid       (p6_rx3_valid),
    .tx_clk          (p6_tx_clk),
    .tx0_data        (p6_tx0_data),
    .tx0_valid       (p6_tx0_valid),
    .tx1_data        (p6_tx1_data),
    .tx1_valid       (p6_tx1_valid),
    .tx2_data        (p6_tx2_data),
    .tx2_valid       (p6_tx2_valid),
    .tx3_data        (p6_tx3_data),
    .tx3_valid       (p6_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[6]),
    .rx_rst_n        (p6_rx_rst_n),
    .tx_rst_n        (p6_tx_rst_n),
    .ing_valid       (ing_valid[6]),
    .ing_word        (ing_word[6]),
    .ing_dest        (ing_dest[6]),
    .ing_data        (ing_data[6]),
    .ing_commit      (ing_commit[6]),
    .voq_free        (voq_free[6]),
    .egr_avail       (egr_avail[6]),
    .egr_take        (egr_take[6]),
    .egr_valid       (egr_valid[6]),
    .egr_data        (egr_data[6]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[6]),
    .stat_tx_cell    (stat_tx_cell[6]),
    .stat_crc_error  (stat_crc_error[6]),
    .stat_hdr_error  (stat_hdr_error[6]),
    .stat_voq_drop   (stat_voq_drop[6]),
    .stat_lost_cell  (stat_lost_cell[6]),
    .stat_lane_error (stat_lane_error[6]),
    .status_locked   (status_locked[6]),
    .status_resync   (status_resync[6]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  xbar_port u_port7 (
    .rx0_clk         (p7_rx0_clk),
    .rx0_data        (p7_rx0_data),
    .rx0_valid       (p7_rx0_valid),
    .rx1_clk         (p7_rx1_clk),
    .rx1_data        (p7_rx1_data),
    .rx1_valid       (p7_rx1_valid),
    .rx2_clk         (p7_rx2_clk),
    .rx2_data        (p7_rx2_data),
    .rx2_valid       (p7_rx2_valid),
    .rx3_clk         (p7_rx3_clk),
    .rx3_data        (p7_rx3_data),
    .rx3_valid       (p7_rx3_valid),
    .tx_clk          (p7_tx_clk),
    .tx0_data        (p7_tx0_data),
    .tx0_valid       (p7_tx0_valid),
    .tx1_data        (p7_tx1_data),
    .tx1_valid       (p7_tx1_valid),
    .tx2_data        (p7_tx2_data),
    .tx2_valid       (p7_tx2_valid),
    .tx3_data        (p7_tx3_data),
    .tx3_valid       (p7_tx3_valid),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n[7]),
    .rx_rst_n        (p7_rx_rst_n),
    .tx_rst_n        (p7_tx_rst_n),
    .ing_valid       (ing_valid[7]),
    .ing_word        (ing_word[7]),
    .ing_dest        (ing_dest[7]),
    .ing_data        (ing_data[7]),
    .ing_commit      (ing_commit[7]),
    .voq_free        (voq_free[7]),
    .egr_avail       (egr_avail[7]),
    .egr_take        (egr_take[7]),
    .egr_valid       (egr_valid[7]),
    .egr_data        (egr_data[7]),
    .cfg_lc_credits  (lc_credits),
    .stat_rx_cell    (stat_rx_cell[7]),
    .stat_tx_cell    (stat_tx_cell[7]),
    .stat_crc_error  (stat_crc_error[7]),
    .stat_hdr_error  (stat_hdr_error[7]),
    .stat_voq_drop   (stat_voq_drop[7]),
    .stat_lost_cell  (stat_lost_cell[7]),
    .stat_lane_error (stat_lane_error[7]),
    .status_locked   (status_locked[7]),
    .status_resync   (status_resync[7]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // Input buffers
  // Each sits in the band under its own partition and shares its reset branch.
  xbar_input_buffer u_input_buffer0 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[0]),
    .ing_valid  (ing_valid[0]),
    .ing_word   (ing_word[0]),
    .ing_dest   (ing_dest[0]),
    .ing_data   (ing_data[0]),
    .ing_commit (ing_commit[0]),
    .voq_free   (voq_free[0]),
    .commit     (commit[0]),
    .commit_voq (commit_voq[0]),
    .read_start (input_start[0]),
    .read_voq   (input_voq[0]),
    .read_valid (read_valid[0]),
    .read_data  (read_data[0])
  );

  xbar_input_buffer u_input_buffer1 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[1]),
    .ing_valid  (ing_valid[1]),
    .ing_word   (ing_word[1]),
    .ing_dest   (ing_dest[1]),
    .ing_data   (ing_data[1]),
    .ing_commit (ing_commit[1]),
    .voq_free   (voq_free[1]),
    .commit     (commit[1]),
    .commit_voq (commit_voq[1]),
    .read_start (input_start[1]),
    .read_voq   (input_voq[1]),
    .read_valid (read_valid[1]),
    .read_data  (read_data[1])
  );

  xbar_input_buffer u_input_buffer2 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[2]),
    .ing_valid  (ing_valid[2]),
    .ing_word   (ing_word[2]),
    .ing_dest   (ing_dest[2]),
    .ing_data   (ing_data[2]),
    .ing_commit (ing_commit[2]),
    .voq_free   (voq_free[2]),
    .commit     (commit[2]),
    .commit_voq (commit_voq[2]),
    .read_start (input_start[2]),
    .read_voq   (input_voq[2]),
    .read_valid (read_valid[2]),
    .read_data  (read_data[2])
  );

  xbar_input_buffer u_input_buffer3 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[3]),
    .ing_valid  (ing_valid[3]),
    .ing_word   (ing_word[3]),
    .ing_dest   (ing_dest[3]),
    .ing_data   (ing_data[3]),
    .ing_commit (ing_commit[3]),
    .voq_free   (voq_free[3]),
    .commit     (commit[3]),
    .commit_voq (commit_voq[3]),
    .read_start (input_start[3]),
    .read_voq   (input_voq[3]),
    .read_valid (read_valid[3]),
    .read_data  (read_data[3])
  );

  xbar_input_buffer u_input_buffer4 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[4]),
    .ing_valid  (ing_valid[4]),
    .ing_word   (ing_word[4]),
    .ing_dest   (ing_dest[4]),
    .ing_data   (ing_data[4]),
    .ing_commit (ing_commit[4]),
    .voq_free   (voq_free[4]),
    .commit     (commit[4]),
    .commit_voq (commit_voq[4]),
    .read_start (input_start[4]),
    .read_voq   (input_voq[4]),
    .read_valid (read_valid[4]),
    .read_data  (read_data[4])
  );

  xbar_input_buffer u_input_buffer5 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[5]),
    .ing_valid  (ing_valid[5]),
    .ing_word   (ing_word[5]),
    .ing_dest   (ing_dest[5]),
    .ing_data   (ing_data[5]),
    .ing_commit (ing_commit[5]),
    .voq_free   (voq_free[5]),
    .commit     (commit[5]),
    .commit_voq (commit_voq[5]),
    .read_start (input_start[5]),
    .read_voq   (input_voq[5]),
    .read_valid (read_valid[5]),
    .read_data  (read_data[5])
  );

  xbar_input_buffer u_input_buffer6 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[6]),
    .ing_valid  (ing_valid[6]),
    .ing_word   (ing_word[6]),
    .ing_dest   (ing_dest[6]),
    .ing_data   (ing_data[6]),
    .ing_commit (ing_commit[6]),
    .voq_free   (voq_free[6]),
    .commit     (commit[6]),
    .commit_voq (commit_voq[6]),
    .read_start (input_start[6]),
    .read_voq   (input_voq[6]),
    .read_valid (read_valid[6]),
    .read_data  (read_data[6])
  );

  xbar_input_buffer u_input_buffer7 (
    .clk        (core_clock),
    .rst_n      (port_reset_n[7]),
    .ing_valid  (ing_valid[7]),
    .ing_word   (ing_word[7]),
    .ing_dest   (ing_dest[7]),
    .ing_data   (ing_data[7]),
    .ing_commit (ing_commit[7]),
    .voq_free   (voq_free[7]),
    .commit     (commit[7]),
    .commit_voq (commit_voq[7]),
    .read_start (input_start[7]),
    .read_voq   (input_voq[7]),
    .read_valid (read_valid[7]),
    .read_data  (read_data[7])
  );

  // Output buffers
  xbar_output_buffer u_output_buffer0 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[0]),
    .write_valid   (write_valid[0]),
    .write_word    (write_word[0]),
    .write_data    (write_data[0]),
    .egr_avail     (egr_avail[0]),
    .egr_take      (egr_take[0]),
    .egr_valid     (egr_valid[0]),
    .egr_data      (egr_data[0]),
    .credit_return (credit_return[0])
  );

  xbar_output_buffer u_output_buffer1 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[1]),
    .write_valid   (write_valid[1]),
    .write_word    (write_word[1]),
    .write_data    (write_data[1]),
    .egr_avail     (egr_avail[1]),
    .egr_take      (egr_take[1]),
    .egr_valid     (egr_valid[1]),
    .egr_data      (egr_data[1]),
    .credit_return (credit_return[1])
  );

  xbar_output_buffer u_output_buffer2 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[2]),
    .write_valid   (write_valid[2]),
    .write_word    (write_word[2]),
    .write_data    (write_data[2]),
    .egr_avail     (egr_avail[2]),
    .egr_take      (egr_take[2]),
    .egr_valid     (egr_valid[2]),
    .egr_data      (egr_data[2]),
    .credit_return (credit_return[2])
  );

  xbar_output_buffer u_output_buffer3 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[3]),
    .write_valid   (write_valid[3]),
    .write_word    (write_word[3]),
    .write_data    (write_data[3]),
    .egr_avail     (egr_avail[3]),
    .egr_take      (egr_take[3]),
    .egr_valid     (egr_valid[3]),
    .egr_data      (egr_data[3]),
    .credit_return (credit_return[3])
  );

  xbar_output_buffer u_output_buffer4 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[4]),
    .write_valid   (write_valid[4]),
    .write_word    (write_word[4]),
    .write_data    (write_data[4]),
    .egr_avail     (egr_avail[4]),
    .egr_take      (egr_take[4]),
    .egr_valid     (egr_valid[4]),
    .egr_data      (egr_data[4]),
    .credit_return (credit_return[4])
  );

  xbar_output_buffer u_output_buffer5 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[5]),
    .write_valid   (write_valid[5]),
    .write_word    (write_word[5]),
    .write_data    (write_data[5]),
    .egr_avail     (egr_avail[5]),
    .egr_take      (egr_take[5]),
    .egr_valid     (egr_valid[5]),
    .egr_data      (egr_data[5]),
    .credit_return (credit_return[5])
  );

  xbar_output_buffer u_output_buffer6 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[6]),
    .write_valid   (write_valid[6]),
    .write_word    (write_word[6]),
    .write_data    (write_data[6]),
    .egr_avail     (egr_avail[6]),
    .egr_take      (egr_take[6]),
    .egr_valid     (egr_valid[6]),
    .egr_data      (egr_data[6]),
    .credit_return (credit_return[6])
  );

  xbar_output_buffer u_output_buffer7 (
    .clk           (core_clock),
    .rst_n         (port_reset_n[7]),
    .write_valid   (write_valid[7]),
    .write_word    (write_word[7]),
    .write_data    (write_data[7]),
    .egr_avail     (egr_avail[7]),
    .egr_take      (egr_take[7]),
    .egr_valid     (egr_valid[7]),
    .egr_data      (egr_data[7]),
    .credit_return (credit_return[7])
  );

  // Arbiter
  xbar_arbiter u_arbiter (
    .clk           (core_clock),
    .rst_n         (arbiter_reset_n),
    .commit        (commit),
    .commit_voq    (commit_voq),
    .credit_return (credit_return),
    .input_start   (input_start),
    .input_voq     (input_voq),
    .output_start  (output_start),
    .output_source (output_source)
  );

  // Crossbar
  xbar_crossbar u_crossbar (
    .clk           (core_clock),
    .rst_n         (crossbar_reset_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .output_start  (output_start),
    .output_source (output_source),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_data    (write_data)
  );

  // APB
  xbar_apb u_apb (
    .clk         (apb_clock),
    .rst_n       (apb_reset_n),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .request     (apb_request),
    .address     (apb_address),
    .write       (apb_write),
    .write_data  (apb_write_data),
    .acknowledge (apb_acknowledge),
    .read_data   (apb_read_data),
    .core_ready  (core_ready)
  );

  xbar_registers u_registers (
    .clk             (core_clock),
    .rst_n           (registers_reset_n),
    .request         (apb_request),
    .address         (apb_address),
    .write           (apb_write),
    .write_data      (apb_write_data),
    .acknowledge     (apb_acknowledge),
    .read_data       (apb_read_data),
    .ready           (core_ready),
    .stat_rx_cell    (stat_rx_cell),
    .stat_tx_cell    (stat_tx_cell),
    .stat_crc_error  (stat_crc_error),
    .stat_hdr_error  (stat_hdr_error),
    .stat_voq_drop   (stat_voq_drop),
    .stat_lost_cell  (stat_lost_cell),
    .stat_lane_error (stat_lane_error),
    .status_locked   (status_locked),
    .status_resync   (status_resync),
    .lc_credits      (lc_credits)
  );

  // Top scan chains
  assign scan_out[19:16] = 4'd0;

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  // Fixed latencies
  // An uncontended request must have its first word written within 10 cycles,
  // and a freed output cell must be counted within 4. The history registers
  // hold the last ten cycles of each event, newest in bit 0.
  for (genvar d = 0; d < 8; d++) begin : g_latency_check
    logic [7:0]      first_word_source;
    logic [9:0]      solo_history;
    logic [9:0][7:0] source_history;
    logic [9:0][7:0] written_history;
    logic [3:0]      freed_history;
    logic [2:0]      counted_history;
    logic [7:0]      written_recent;

    assign first_word_source = (write_valid[d] && write_word[d] == 2'd0) ? 8'(1) << write_data[d][5:3] : 8'd0;

    always_comb begin
      written_recent = first_word_source;
      for (int k = 0; k < 9; k++) begin
        written_recent = written_recent | written_history[k];
      end
    end

    always_ff @(posedge core_clock) begin
      if (!arbiter_reset_n) begin
        solo_history <= '0;
        freed_history <= '0;
      end else begin
        solo_history <= {solo_history[8:0], u_arbiter.solo_request[d]};
        freed_history <= {freed_history[2:0], credit_return[d]};
      end
      source_history <= {source_history[8:0], u_arbiter.solo_source[d]};
      written_history <= {written_history[8:0], first_word_source};
      counted_history <= {counted_history[1:0], u_arbiter.credit_counted[d]};
    end

    assert property (@(posedge core_clock) disable iff (arbiter_reset_n !== 1'b1 || $time < 100)
        solo_history[9] |-> (|(source_history[9] & written_recent)))
      else $error("output %0d: uncontended request not written within 10 cycles", d);

    assert property (@(posedge core_clock) disable iff (arbiter_reset_n !== 1'b1 || $time < 100)
        freed_history[3] |-> |{u_arbiter.credit_counted[d], counted_history[2:0]})
      else $error("output %0d: freed cell not counted within 4 cycles", d);
  end
`endif

endmodule
