// Ingress: checks each cell from the deskew and stores it in the top's VOQ.
// A word passes two stages before it leaves on ing_*: the first computes its
// CRC-32 term and, for word 0, the header check; the second folds the term
// into the cell's CRC register. The store decision is taken at word 0 against
// the VOQ count plus the one cell that may still be in flight, and the credit
// counts, the commit and the resync handshake all change on one edge at the
// end of the cell, so that a reset never separates a commit from its count.
module xbar_ingress
  import xbar_port_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              rst_n,
  input  logic              tx_rst_n,

  // Deskewed words
  input  logic              word_valid,
  input  logic [127:0]      word_data,
  input  logic              marker_step,
  input  logic              locked,

  // Input buffer
  output logic              ing_valid,
  output logic [1:0]        ing_word,
  output logic [2:0]        ing_dest,
  output logic [127:0]      ing_data,
  output logic              ing_commit,
  input  logic [7:0]        voq_free,

  // Credit state for the egress
  output logic [7:0][3:0]   freed,
  output logic [7:0][3:0]   received,
  output logic              synced,
  output logic              returned_valid,
  output logic [7:0]        returned,
  output logic              resync_done,
  output logic [7:0]        line_received,

  // Counter events
  output logic              stat_rx_cell,
  output logic              stat_crc_error,
  output logic              stat_hdr_error,
  output logic              stat_voq_drop,
  output logic              stat_lost_cell
);

  // Word position
  logic [1:0] word_index;
  logic       abandon_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      abandon_q  <= 1'b0;
    end else begin
      if (marker_step || !locked) begin
        word_index <= '0;
      end else if (word_valid) begin
        word_index <= word_index + 1'b1;
      end
      abandon_q <= (marker_step || !locked) && (word_index != 2'd0);
    end
  end

  // Stage 1: CRC-32 term and header check
  logic         s1_valid;
  logic [1:0]   s1_index;
  logic [127:0] s1_data;
  logic [31:0]  s1_term;

  logic         header_ok;
  logic         header_data;
  logic         header_resync;
  logic [2:0]   header_dest;
  logic [2:0]   header_sdest;
  logic [3:0]   header_sent;
  logic [7:0]   header_returned;
  logic [7:0]   header_received;

  logic [1:0]   word_type;

  assign word_type = word_data[HDR_TYPE_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid && locked;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_index <= word_index;
      s1_data  <= word_data;
      s1_term  <= crc32_term(word_data);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 2'd0) begin
      header_ok       <= (header_check(word_data[55:0]) == word_data[HDR_CHECK_LSB +: 8])
                         && (word_type == TYPE_DATA || word_type == TYPE_IDLE);
      header_data     <= (word_type == TYPE_DATA);
      header_resync   <= (word_type == TYPE_IDLE) && word_data[HDR_RESYNC];
      header_dest     <= word_data[HDR_PORT_LSB +: 3];
      header_sdest    <= word_data[HDR_SDEST_LSB +: 3];
      header_sent     <= word_data[HDR_SENT_LSB +: 4];
      header_returned <= word_data[HDR_RET_LSB +: 8];
      header_received <= word_data[HDR_RECV_LSB +: 8];
    end
  end

  // Sent-count gap, kept current while the cell arrives. The received counts
  // change only at the end of a cell, at least two cycles before the next
  // cell's word 3 reads this.
  logic [3:0] gap_q;

  always_ff @(posedge clk) begin
    gap_q <= header_sent - received[header_sdest];
  end

  // VOQ full flags, with the stored cell still in flight counted while it
  // can still commit. Its reservation stops counting in the cycle of its
  // verdict unless it commits, and in the cycle it is abandoned. A word 0 one
  // cycle after the last word (the deskew can pop two words in a row) meets
  // the verdict itself, so the flag that the reservation fills is kept apart
  // and the verdict gates it at the store decision.
  logic       pending_valid;
  logic [2:0] pending_dest;
  logic       pending_held;
  logic [7:0] stored_full_q;
  logic [7:0] reserved_full_q;
  logic       s2_last;
  logic       commit;

  assign pending_held = pending_valid && !(s2_last && !commit) && !abandon_q;

  for (genvar voq = 0; voq < 8; voq++) begin : g_full
    logic [3:0] occupancy;

    assign occupancy = received[voq] - freed[voq];

    always_ff @(posedge clk) begin
      stored_full_q[voq]   <= (occupancy >= 4'd4);
      reserved_full_q[voq] <= (occupancy == 4'd3) && pending_held && pending_dest == 3'(voq);
    end
  end

  // Store decision at word 0
  logic       word0_at_s1;
  logic       word3_at_s1;
  logic       accept_data;
  logic       cell_store;
  logic       cell_full;
  logic [2:0] cell_dest;
  logic       voq_full;

  assign word0_at_s1 = s1_valid && s1_index == 2'd0;
  assign word3_at_s1 = s1_valid && s1_index == 2'd3;
  assign accept_data = synced && header_ok && header_data;
  assign voq_full = stored_full_q[header_dest]
                    || (reserved_full_q[header_dest] && !(s2_last && !commit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_store    <= 1'b0;
      cell_full     <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (word0_at_s1) begin
        cell_store <= accept_data && !voq_full;
        cell_full  <= accept_data && voq_full;
      end

      // A new cell's reservation replaces the one that ends on the same edge
      if (word0_at_s1) begin
        pending_valid <= accept_data && !voq_full;
      end else if (s2_last || abandon_q) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word0_at_s1) begin
      cell_dest    <= header_dest;
      pending_dest <= header_dest;
    end
  end

  // Stage 2: CRC-32 register
  logic         s2_valid;
  logic [1:0]   s2_index;
  logic [127:0] s2_data;
  logic [31:0]  crc_q;
  logic [31:0]  crc_next;
  logic         crc_ok_q;

  assign crc_next = ((s1_index == 2'd0) ? CRC32_START : crc32_advance(crc_q)) ^ s1_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
      crc_ok_q <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last  <= word3_at_s1;
      crc_ok_q <= word3_at_s1 && (crc_next == CRC32_RESIDUE);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_data  <= s1_data;
      crc_q    <= crc_next;
    end
  end

  // Cell results, captured with word 3
  logic                   end_header_ok;
  logic                   end_store;
  logic                   end_full;
  logic                   end_resync;
  logic                   end_gap;
  logic [7:0]             end_returned;
  logic [7:0]             end_received;
  logic [7:0][2:0]        received_step;
  logic [7:0][2:0]        freed_step;

  logic gap_in_range;

  assign gap_in_range = (gap_q != 4'd0) && (gap_q <= 4'd4);

  always_ff @(posedge clk) begin
    if (word3_at_s1) begin
      end_header_ok <= header_ok;
      end_store     <= cell_store;
      end_full      <= cell_full;
      end_resync    <= header_resync;
      end_gap       <= gap_in_range;
      end_returned  <= header_returned;
      end_received  <= header_received;
      for (int voq = 0; voq < 8; voq++) begin
        received_step[voq] <= ((gap_in_range && header_sdest == 3'(voq)) ? gap_q[2:0] : 3'd0)
                              + {2'd0, (cell_store || cell_full) && cell_dest == 3'(voq)};
        freed_step[voq]    <= ((gap_in_range && header_sdest == 3'(voq)) ? gap_q[2:0] : 3'd0)
                              + {2'd0, cell_full && cell_dest == 3'(voq)};
      end
    end
  end

  // End of cell
  logic cell_good;
  logic apply;
  logic handshake;
  logic [9:0] echo_wait;
  logic echo_open;

  assign cell_good = s2_last && crc_ok_q && end_header_ok;
  assign apply = rst_n && cell_good && synced && !end_resync;
  assign handshake = rst_n && cell_good && !synced && end_resync && echo_open;
  assign commit = apply && end_store;

  // Resync state
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      synced <= 1'b0;
    end else if (handshake) begin
      synced <= 1'b1;
    end
  end

  // The line card echoes flagged cells for a round trip after a handshake, so
  // an echo counts only 1,023 cycles after the resync's reset ends. Every echo
  // of an earlier handshake has arrived by then.
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      echo_wait <= '0;
    end else if (!echo_open) begin
      echo_wait <= echo_wait + 10'd1;
    end
  end

  assign echo_open = &echo_wait;

  // VOQ credit counts, kept through an rx reset
  for (genvar voq = 0; voq < 8; voq++) begin : g_count
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        received[voq] <= '0;
        freed[voq]    <= '0;
      end else begin
        if (apply) begin
          received[voq] <= received[voq] + {1'b0, received_step[voq]};
        end
        freed[voq] <= freed[voq] + (apply ? {1'b0, freed_step[voq]} : 4'd0) + {3'd0, voq_free[voq]};
      end
    end
  end

  // Input buffer writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid  <= 1'b0;
      ing_commit <= 1'b0;
    end else begin
      ing_valid  <= s2_valid && cell_store;
      ing_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      ing_word <= s2_index;
      ing_data <= s2_data;
    end
    if (s2_valid && s2_index == 2'd0) begin
      ing_dest <= cell_dest;
    end
  end

  // Credits for the egress, counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
      resync_done    <= 1'b0;
      stat_rx_cell   <= 1'b0;
      stat_crc_error <= 1'b0;
      stat_hdr_error <= 1'b0;
      stat_voq_drop  <= 1'b0;
      stat_lost_cell <= 1'b0;
    end else begin
      returned_valid <= apply || handshake;
      resync_done    <= handshake;
      stat_rx_cell   <= commit;
      stat_crc_error <= s2_last && end_header_ok && !crc_ok_q;
      stat_hdr_error <= s2_last && !end_header_ok;
      stat_voq_drop  <= apply && end_full;
      stat_lost_cell <= apply && end_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (apply || handshake) begin
      returned      <= end_returned;
      line_received <= end_received;
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  commit_with_last_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    ing_commit |-> ing_valid && ing_word == 2'd3);

  for (genvar voq = 0; voq < 8; voq++) begin : g_check
    voq_never_over_full : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || $time < 100)
      4'(received[voq] - freed[voq]) <= 4'd4);
  end
`endif

endmodule
