// xbar_ingress with the input buffer that reads it in xbar_top, for proofs of
// mutants of ing_dest. Every input is free, the resets too. The arbiter reads
// commit_voq only as commit && commit_voq == d, so commit_voq counts only with
// commit. The register files are left out and their pins are compared
// instead. The write address and data count only while wen_in is high, because
// the register file's model writes nothing without it.
module xbar_ingress_buffer
  import xbar_port_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic tx_rst_n,
  input  logic buffer_rst_n,
  input  logic word_valid,
  input  logic [127:0] word_data,
  input  logic marker_step,
  input  logic locked,
  input  logic [7:0] voq_free_in,
  input  logic read_start,
  input  logic [2:0] read_voq,
  output logic ing_valid,
  output logic [1:0] ing_word,
  output logic [127:0] ing_data,
  output logic ing_commit,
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
  output logic stat_lost_cell,
  output logic [7:0] voq_free,
  output logic commit,
  output logic [2:0] commit_voq_used,
  output logic read_valid,
  output logic ram_write_enable,
  output logic [6:0] ram_write_address,
  output logic [127:0] ram_write_data,
  output logic ram_read_enable,
  output logic [6:0] ram_read_address
);

  logic [2:0] ing_dest;
  logic [2:0] commit_voq;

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
    .voq_free       (voq_free_in),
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

  xbar_input_buffer u_buffer (
    .clk        (clk),
    .rst_n      (buffer_rst_n),
    .ing_valid  (ing_valid),
    .ing_word   (ing_word),
    .ing_dest   (ing_dest),
    .ing_data   (ing_data),
    .ing_commit (ing_commit),
    .voq_free   (voq_free),
    .commit     (commit),
    .commit_voq (commit_voq),
    .read_start (read_start),
    .read_voq   (read_voq),
    .read_valid (read_valid),
    .read_data  ()
  );

  assign commit_voq_used = commit ? commit_voq : 3'd0;

  // Register file pins
  assign ram_write_enable = u_buffer.ram_write_enable;
  assign ram_write_address = ram_write_enable ? u_buffer.ram_write_address : 7'd0;
  assign ram_write_data = ram_write_enable ? ing_data : 128'd0;
  assign ram_read_enable = u_buffer.ram_read_enable;
  assign ram_read_address = u_buffer.ram_read_address;

endmodule

// The register file's pins alone
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = '0;

endmodule
