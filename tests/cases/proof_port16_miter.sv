// xbar_credit_pair against its copy with mutant 16, with the invariants that
// make the equality inductive. fail rises in the first cycle in which an
// output or an invariant differs.
module proof_port16_miter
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
  input  logic [7:0]   voq_free,
  input  logic         egr_avail,
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic [7:0]   cfg_lc_credits,
  input  logic [2:0]   cells_read,
  output logic         fail
);

  xbar_credit_pair u_design (
    .core_clk, .core_reset_n, .rx_rst_core_n, .tx_rst_core_n, .deskew_valid, .deskew_data,
    .marker_step, .status_locked, .voq_free, .egr_avail, .egr_valid, .egr_data, .cfg_lc_credits,
    .cells_read, .ing_valid(), .ing_word(), .ing_dest(), .ing_data(), .ing_commit(), .egr_take(),
    .write_enable(), .write_index(), .write_data(), .crc_enable(), .crc_slot(), .crc_data(),
    .cell_done(), .synced(), .stat_rx_cell(), .stat_tx_cell(), .stat_crc_error(),
    .stat_hdr_error(), .stat_voq_drop(), .stat_lost_cell()
  );

  xbar_credit_pair_mutant u_mutant (
    .core_clk, .core_reset_n, .rx_rst_core_n, .tx_rst_core_n, .deskew_valid, .deskew_data,
    .marker_step, .status_locked, .voq_free, .egr_avail, .egr_valid, .egr_data, .cfg_lc_credits,
    .cells_read, .ing_valid(), .ing_word(), .ing_dest(), .ing_data(), .ing_commit(), .egr_take(),
    .write_enable(), .write_index(), .write_data(), .crc_enable(), .crc_slot(), .crc_data(),
    .cell_done(), .synced(), .stat_rx_cell(), .stat_tx_cell(), .stat_crc_error(),
    .stat_hdr_error(), .stat_voq_drop(), .stat_lost_cell()
  );

  // Outputs
  logic outputs_differ;

  assign outputs_differ =
    {u_design.ing_valid, u_design.ing_word, u_design.ing_dest, u_design.ing_data, u_design.ing_commit,
     u_design.egr_take, u_design.write_enable, u_design.write_index, u_design.write_data,
     u_design.crc_enable, u_design.crc_slot, u_design.crc_data, u_design.cell_done, u_design.synced,
     u_design.stat_rx_cell, u_design.stat_tx_cell, u_design.stat_crc_error, u_design.stat_hdr_error,
     u_design.stat_voq_drop, u_design.stat_lost_cell}
    !=
    {u_mutant.ing_valid, u_mutant.ing_word, u_mutant.ing_dest, u_mutant.ing_data, u_mutant.ing_commit,
     u_mutant.egr_take, u_mutant.write_enable, u_mutant.write_index, u_mutant.write_data,
     u_mutant.crc_enable, u_mutant.crc_slot, u_mutant.crc_data, u_mutant.cell_done, u_mutant.synced,
     u_mutant.stat_rx_cell, u_mutant.stat_tx_cell, u_mutant.stat_crc_error, u_mutant.stat_hdr_error,
     u_mutant.stat_voq_drop, u_mutant.stat_lost_cell};

  // Egress registers other than line_returned and credit_ok stay equal
  logic egress_differs;

  assign egress_differs =
    {u_design.u_egress.synced_delay, u_design.u_egress.spacing, u_design.u_egress.cells_started,
     u_design.u_egress.sent, u_design.u_egress.egr_take, u_design.u_egress.room, u_design.u_egress.empty,
     u_design.u_egress.cell_sent, u_design.u_egress.cell_freed, u_design.u_egress.cell_payload,
     u_design.u_egress.cell_idle, u_design.u_egress.cell_resync, u_design.u_egress.cell_slot,
     u_design.u_egress.check_base, u_design.u_egress.idle_schedule, u_design.u_egress.entry_index,
     u_design.u_egress.word_valid, u_design.u_egress.word_index, u_design.u_egress.word_data,
     u_design.u_egress.word_slot, u_design.u_egress.word_data_cell, u_design.u_egress.term_valid,
     u_design.u_egress.term_first, u_design.u_egress.term_last, u_design.u_egress.term,
     u_design.u_egress.term_slot, u_design.u_egress.term_data_cell, u_design.u_egress.crc_last,
     u_design.u_egress.crc_q, u_design.u_egress.crc_cell_slot, u_design.u_egress.crc_data_cell,
     u_design.u_egress.stat_tx_cell}
    !=
    {u_mutant.u_egress.synced_delay, u_mutant.u_egress.spacing, u_mutant.u_egress.cells_started,
     u_mutant.u_egress.sent, u_mutant.u_egress.egr_take, u_mutant.u_egress.room, u_mutant.u_egress.empty,
     u_mutant.u_egress.cell_sent, u_mutant.u_egress.cell_freed, u_mutant.u_egress.cell_payload,
     u_mutant.u_egress.cell_idle, u_mutant.u_egress.cell_resync, u_mutant.u_egress.cell_slot,
     u_mutant.u_egress.check_base, u_mutant.u_egress.idle_schedule, u_mutant.u_egress.entry_index,
     u_mutant.u_egress.word_valid, u_mutant.u_egress.word_index, u_mutant.u_egress.word_data,
     u_mutant.u_egress.word_slot, u_mutant.u_egress.word_data_cell, u_mutant.u_egress.term_valid,
     u_mutant.u_egress.term_first, u_mutant.u_egress.term_last, u_mutant.u_egress.term,
     u_mutant.u_egress.term_slot, u_mutant.u_egress.term_data_cell, u_mutant.u_egress.crc_last,
     u_mutant.u_egress.crc_q, u_mutant.u_egress.crc_cell_slot, u_mutant.u_egress.crc_data_cell,
     u_mutant.u_egress.stat_tx_cell};

  // Credit state. While synced is high and no copy is pending, both copies of
  // line_returned hold the ingress's returned. From the second cycle of synced
  // they agree, and from the third credit_ok agrees, which is when
  // take_allowed first lets a take read it.
  logic       synced;
  logic       returned_valid;
  logic [7:0] returned;
  logic [1:0] synced_delay;
  logic [7:0] design_returned;
  logic [7:0] mutant_returned;

  assign synced = u_design.u_ingress.synced;
  assign returned_valid = u_design.u_ingress.returned_valid;
  assign returned = u_design.u_ingress.returned;
  assign synced_delay = u_design.u_egress.synced_delay;
  assign design_returned = u_design.u_egress.line_returned;
  assign mutant_returned = u_mutant.u_egress.line_returned;

  logic credit_differs;

  assign credit_differs =
    (synced && !returned_valid && design_returned != returned)
    || (synced && !returned_valid && mutant_returned != returned)
    || (synced && synced_delay[0] && design_returned != mutant_returned)
    || (synced && synced_delay == 2'b11 && u_design.u_egress.credit_ok != u_mutant.u_egress.credit_ok);

  assign fail = outputs_differ || egress_differs || credit_differs;

endmodule
