// Port partition: four receive lanes to the VOQs, output buffer to four
// transmit lanes. Each lane clock, the tx clock and core_clk get their own
// reset synchronizers, and each FIFO side is reset while either side's reset
// is active, with the other side's reset synchronized on its own clock.
module xbar_port #(
  parameter int DESKEW_DEPTH = 12
) (
  // Lanes
  input  logic         rx0_clk,
  input  logic [31:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx1_clk,
  input  logic [31:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx2_clk,
  input  logic [31:0]  rx2_data,
  input  logic         rx2_valid,
  input  logic         rx3_clk,
  input  logic [31:0]  rx3_data,
  input  logic         rx3_valid,
  input  logic         tx_clk,
  output logic [31:0]  tx0_data,
  output logic         tx0_valid,
  output logic [31:0]  tx1_data,
  output logic         tx1_valid,
  output logic [31:0]  tx2_data,
  output logic         tx2_valid,
  output logic [31:0]  tx3_data,
  output logic         tx3_valid,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,
  output logic         ing_valid,
  output logic [1:0]   ing_word,
  output logic [2:0]   ing_dest,
  output logic [127:0] ing_data,
  output logic         ing_commit,
  input  logic [7:0]   voq_free,
  input  logic         egr_avail,
  output logic         egr_take,
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic [7:0]   cfg_lc_credits,
  output logic         stat_rx_cell,
  output logic         stat_tx_cell,
  output logic         stat_crc_error,
  output logic         stat_hdr_error,
  output logic         stat_voq_drop,
  output logic         stat_lost_cell,
  output logic         stat_lane_error,
  output logic         status_locked,
  output logic         status_resync,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int POINTER_WIDTH = $clog2(2 * DESKEW_DEPTH);
  localparam int TX_CELLS = 4;
  localparam int TX_POINTER_WIDTH = $clog2(2 * TX_CELLS);
  localparam int TX_SLOT_WIDTH = $clog2(TX_CELLS);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core-side resets
  logic rx_rst_core_n;
  logic tx_rst_core_n;
  logic rx_path_rst_n;
  logic tx_path_rst_n;

  xbar_reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_rst_core_n)
  );

  xbar_reset_sync u_tx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_rst_core_n)
  );

  // Local core reset
  // One flop at the pin, so the 2,000 reset loads hang off a register of our
  // own and not off the port's budget from the top.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  assign rx_path_rst_n = core_reset_n && rx_rst_core_n;
  assign tx_path_rst_n = core_reset_n && tx_rst_core_n;

  // Receive lanes
  logic [3:0]                         rx_clk_pin;
  logic [3:0][31:0]                   rx_data_pin;
  logic [3:0]                         rx_valid_pin;
  logic [3:0]                         rx_clock;
  logic [3:0][DESKEW_DEPTH-1:0][32:0] lane_entries;
  logic [3:0][POINTER_WIDTH-1:0]      lane_pointers;

  assign rx_clk_pin = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_data_pin = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_valid_pin = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    logic rx_rst_lane_n;
    logic core_rst_lane_n;

    xbar_clock_mux u_clock_mux (
      .clk_func  (rx_clk_pin[lane]),
      .clk_test  (test_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clock[lane])
    );

    xbar_reset_sync u_rx_reset (
      .clk       (rx_clock[lane]),
      .rst_n_in  (rx_rst_n),
      .rst_n_out (rx_rst_lane_n)
    );

    xbar_reset_sync u_core_reset (
      .clk       (rx_clock[lane]),
      .rst_n_in  (core_reset_n),
      .rst_n_out (core_rst_lane_n)
    );

    xbar_rx_lane #(
      .LANE  (lane),
      .DEPTH (DESKEW_DEPTH)
    ) u_lane (
      .clk           (rx_clock[lane]),
      .rst_n         (rx_rst_lane_n && core_rst_lane_n),
      .lane_data     (rx_data_pin[lane]),
      .lane_valid    (rx_valid_pin[lane]),
      .entries       (lane_entries[lane]),
      .write_pointer (lane_pointers[lane])
    );
  end

  // Deskew
  logic         deskew_valid;
  logic [127:0] deskew_data;
  logic         marker_step;

  xbar_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk           (core_clk),
    .rst_n         (rx_path_rst_n),
    .lane_entries  (lane_entries),
    .lane_pointers (lane_pointers),
    .word_valid    (deskew_valid),
    .word_data     (deskew_data),
    .marker_step   (marker_step),
    .locked        (status_locked),
    .lane_error    (stat_lane_error)
  );

  // Ingress
  logic [7:0][3:0] freed;
  logic [7:0][3:0] received;
  logic            synced;
  logic            returned_valid;
  logic [7:0]      returned;
  logic            resync_done;
  logic [7:0]      line_received;

  xbar_ingress u_ingress (
    .clk            (core_clk),
    .core_rst_n     (core_reset_n),
    .rst_n          (rx_path_rst_n),
    .tx_rst_n       (tx_rst_core_n),
    .word_valid     (deskew_valid),
    .word_data      (deskew_data),
    .marker_step    (marker_step),
    .locked         (status_locked),
    .ing_valid      (ing_valid),
    .ing_word       (ing_word),
    .ing_dest       (ing_dest),
    .ing_data       (ing_data),
    .ing_commit     (ing_commit),
    .voq_free       (voq_free),
    .freed          (freed),
    .received       (received),
    .synced         (synced),
    .returned_valid (returned_valid),
    .returned       (returned),
    .resync_done    (resync_done),
    .line_received  (line_received),
    .stat_rx_cell   (stat_rx_cell),
    .stat_crc_error (stat_crc_error),
    .stat_hdr_error (stat_hdr_error),
    .stat_voq_drop  (stat_voq_drop),
    .stat_lost_cell (stat_lost_cell)
  );

  assign status_resync = !synced;

  // Egress
  logic [TX_POINTER_WIDTH-1:0] cells_read;
  logic                        write_enable;
  logic [TX_SLOT_WIDTH+1:0]    write_index;
  logic [127:0]                write_data;
  logic                        crc_enable;
  logic [TX_SLOT_WIDTH-1:0]    crc_slot;
  logic [31:0]                 crc_data;
  logic                        cell_done;

  xbar_egress #(
    .TX_CELLS (TX_CELLS)
  ) u_egress (
    .clk            (core_clk),
    .rst_n          (tx_path_rst_n),
    .egr_avail      (egr_avail),
    .egr_take       (egr_take),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .cfg_lc_credits (cfg_lc_credits),
    .synced         (synced),
    .freed          (freed),
    .received       (received),
    .returned_valid (returned_valid),
    .returned       (returned),
    .resync_done    (resync_done),
    .line_received  (line_received),
    .cells_read     (cells_read),
    .write_enable   (write_enable),
    .write_index    (write_index),
    .write_data     (write_data),
    .crc_enable     (crc_enable),
    .crc_slot       (crc_slot),
    .crc_data       (crc_data),
    .cell_done      (cell_done),
    .stat_tx_cell   (stat_tx_cell)
  );

  // Transmit clock and resets
  logic tx_clock;
  logic tx_rst_tx_n;
  logic core_rst_tx_n;
  logic tx_side_rst_n;

  xbar_clock_mux u_tx_clock_mux (
    .clk_func  (tx_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  xbar_reset_sync u_tx_reset_tx (
    .clk       (tx_clock),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_rst_tx_n)
  );

  xbar_reset_sync u_core_reset_tx (
    .clk       (tx_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (core_rst_tx_n)
  );

  assign tx_side_rst_n = tx_rst_tx_n && core_rst_tx_n;

  // tx FIFO and lanes
  logic         cell_ready;
  logic [1:0]   read_word;
  logic [127:0] read_data;
  logic         read_done;
  logic [3:0][31:0] tx_lane_data;
  logic [3:0]       tx_lane_valid;

  xbar_tx_fifo #(
    .CELLS (TX_CELLS)
  ) u_tx_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (tx_path_rst_n),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .crc_enable   (crc_enable),
    .crc_slot     (crc_slot),
    .crc_data     (crc_data),
    .cell_done    (cell_done),
    .cells_read   (cells_read),
    .tx_clk       (tx_clock),
    .tx_rst_n     (tx_side_rst_n),
    .cell_ready   (cell_ready),
    .read_word    (read_word),
    .read_data    (read_data),
    .read_done    (read_done)
  );

  xbar_tx_lanes u_tx_lanes (
    .clk        (tx_clock),
    .rst_n      (tx_side_rst_n),
    .cell_ready (cell_ready),
    .read_word  (read_word),
    .read_data  (read_data),
    .read_done  (read_done),
    .lane_data  (tx_lane_data),
    .lane_valid (tx_lane_valid)
  );

  assign {tx3_data, tx2_data, tx1_data, tx0_data} = tx_lane_data;
  assign {tx3_valid, tx2_valid, tx1_valid, tx0_valid} = tx_lane_valid;

endmodule
