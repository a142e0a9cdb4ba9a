// The ingress and egress of one partition, wired as in xbar_port, for proofs
// of ingress mutants that only the egress reads. Every other input is free.
module xbar_credit_pair
  import xbar_port_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         rx_rst_core_n,
  input  logic         tx_rst_core_n,

  input  logic         deskew_valid,
  input  logic [127:0] deskew_data,
  input  logic         marker_step,
  input  logic         status_locked,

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
  input  logic [2:0]   cells_read,

  output logic         write_enable,
  output logic [3:0]   write_index,
  output logic [127:0] write_data,
  output logic         crc_enable,
  output logic [1:0]   crc_slot,
  output logic [31:0]  crc_data,
  output logic         cell_done,

  output logic         synced,
  output logic         stat_rx_cell,
  output logic         stat_tx_cell,
  output logic         stat_crc_error,
  output logic         stat_hdr_error,
  output logic         stat_voq_drop,
  output logic         stat_lost_cell
);

  logic            rx_path_rst_n;
  logic            tx_path_rst_n;
  logic [7:0][3:0] freed;
  logic [7:0][3:0] received;
  logic            returned_valid;
  logic [7:0]      returned;
  logic            resync_done;
  logic [7:0]      line_received;

  assign rx_path_rst_n = core_reset_n && rx_rst_core_n;
  assign tx_path_rst_n = core_reset_n && tx_rst_core_n;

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

  xbar_egress #(
    .TX_CELLS (4)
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

endmodule
