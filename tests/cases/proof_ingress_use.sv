// xbar_ingress as the input buffer reads it, for proofs of mutants of
// ing_dest: the input buffer uses ing_dest only for the RAM write, which
// ing_valid enables, for the tail step at ing_commit, and as commit_voq, which
// the arbiter reads with commit (one cycle after ing_commit).
module xbar_ingress_use
  import xbar_port_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic tx_rst_n,
  input  logic word_valid,
  input  logic [127:0] word_data,
  input  logic marker_step,
  input  logic locked,
  output logic ing_valid,
  output logic [1:0] ing_word,
  output logic [2:0] ing_dest_used,
  output logic [127:0] ing_data,
  output logic ing_commit,
  input  logic [7:0] voq_free,
  output logic [7:0][3:0] freed,
  output logic [7:0][3:0] received,
  output logic synced,
  output logic returned_valid,
  output logic [7:0] returned,
  output logic resync_done,
  output logic [7:0] line_received,
  output logic stat_rx_cell,
  output logic stat_crc_error,
  output logic stat_hdr_error,
  output logic stat_voq_drop,
  output logic stat_lost_cell
);

  logic [2:0] ing_dest;

  xbar_ingress u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .tx_rst_n       (tx_rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .marker_step    (marker_step),
    .locked         (locked),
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

  assign ing_dest_used = (ing_valid || ing_commit) ? ing_dest : 3'd0;

endmodule
