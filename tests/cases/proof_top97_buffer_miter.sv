// xbar_ingress_buffer against its copy with mutant 97, with the invariants
// that make the equality inductive. fail rises in the first cycle in which an
// output or an invariant differs.
module proof_top97_buffer_miter
  import xbar_port_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic         tx_rst_n,
  input  logic         buffer_rst_n,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         marker_step,
  input  logic         locked,
  input  logic [7:0]   voq_free_in,
  input  logic         read_start,
  input  logic [2:0]   read_voq,
  output logic         fail
);

  xbar_ingress_buffer u_design (
    .clk, .core_rst_n, .rst_n, .tx_rst_n, .buffer_rst_n, .word_valid, .word_data, .marker_step,
    .locked, .voq_free_in, .read_start, .read_voq, .ing_valid(), .ing_word(), .ing_data(),
    .ing_commit(), .freed(), .received(), .synced(), .returned_valid(), .returned(),
    .resync_done(), .line_received(), .stat_rx_cell(), .stat_crc_error(), .stat_hdr_error(),
    .stat_voq_drop(), .stat_lost_cell(), .voq_free(), .commit(), .commit_voq_used(),
    .read_valid(), .ram_write_enable(), .ram_write_address(), .ram_write_data(),
    .ram_read_enable(), .ram_read_address()
  );

  xbar_ingress_buffer_mutant u_mutant (
    .clk, .core_rst_n, .rst_n, .tx_rst_n, .buffer_rst_n, .word_valid, .word_data, .marker_step,
    .locked, .voq_free_in, .read_start, .read_voq, .ing_valid(), .ing_word(), .ing_data(),
    .ing_commit(), .freed(), .received(), .synced(), .returned_valid(), .returned(),
    .resync_done(), .line_received(), .stat_rx_cell(), .stat_crc_error(), .stat_hdr_error(),
    .stat_voq_drop(), .stat_lost_cell(), .voq_free(), .commit(), .commit_voq_used(),
    .read_valid(), .ram_write_enable(), .ram_write_address(), .ram_write_data(),
    .ram_read_enable(), .ram_read_address()
  );

  // Outputs
  logic outputs_differ;

  assign outputs_differ =
    {u_design.ing_valid, u_design.ing_word, u_design.ing_data, u_design.ing_commit,
     u_design.freed, u_design.received, u_design.synced, u_design.returned_valid,
     u_design.returned, u_design.resync_done, u_design.line_received, u_design.stat_rx_cell,
     u_design.stat_crc_error, u_design.stat_hdr_error, u_design.stat_voq_drop,
     u_design.stat_lost_cell, u_design.voq_free, u_design.commit, u_design.commit_voq_used,
     u_design.read_valid, u_design.ram_write_enable,
     u_design.ram_write_address, u_design.ram_write_data, u_design.ram_read_enable, u_design.ram_read_address}
    !=
    {u_mutant.ing_valid, u_mutant.ing_word, u_mutant.ing_data, u_mutant.ing_commit,
     u_mutant.freed, u_mutant.received, u_mutant.synced, u_mutant.returned_valid,
     u_mutant.returned, u_mutant.resync_done, u_mutant.line_received, u_mutant.stat_rx_cell,
     u_mutant.stat_crc_error, u_mutant.stat_hdr_error, u_mutant.stat_voq_drop,
     u_mutant.stat_lost_cell, u_mutant.voq_free, u_mutant.commit, u_mutant.commit_voq_used,
     u_mutant.read_valid, u_mutant.ram_write_enable,
     u_mutant.ram_write_address, u_mutant.ram_write_data, u_mutant.ram_read_enable, u_mutant.ram_read_address};

  // Destination of the stored cell, as in proof_top97_miter, and the two
  // copies of ing_dest agree wherever the input buffer writes or commits
  logic       cell_store;
  logic [2:0] cell_dest;
  logic [2:0] design_dest;
  logic       word0_at_s2;

  assign cell_store = u_design.u_ingress.cell_store;
  assign cell_dest = u_design.u_ingress.cell_dest;
  assign design_dest = u_design.u_ingress.ing_dest;
  assign word0_at_s2 = u_design.u_ingress.s2_valid && u_design.u_ingress.s2_index == 2'd0;

  logic dest_differs;

  assign dest_differs =
    (cell_store && !word0_at_s2 && design_dest != cell_dest)
    || (u_design.u_ingress.s2_last && u_design.u_ingress.end_store != cell_store)
    || ((u_design.ing_valid || u_design.ing_commit) && design_dest != u_mutant.u_ingress.ing_dest);

  assign fail = outputs_differ || dest_differs;

endmodule
