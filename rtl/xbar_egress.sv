// Egress: moves cells from the output buffer into the tx FIFO.
// At most every fourth cycle it either takes a data cell, when the line card
// has credit and the tx FIFO has room, or starts an idle cell when the tx FIFO
// is empty. Both kinds of cell then follow the same schedule: the header of
// word 0 is rewritten on entry with the counts captured at the decision, each
// word is written to the tx FIFO a cycle later, and the CRC-32 is written into
// word 3 two cycles after that word, when the cell is handed to the tx side.
module xbar_egress
  import xbar_port_pkg::*;
#(
  parameter int TX_CELLS = 2,
  localparam int CELL_POINTER_WIDTH = $clog2(2 * TX_CELLS),
  localparam int SLOT_WIDTH = $clog2(TX_CELLS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Output buffer
  input  logic                          egr_avail,
  output logic                          egr_take,
  input  logic                          egr_valid,
  input  logic [127:0]                  egr_data,

  // Credit state from the ingress
  input  logic [7:0]                    cfg_lc_credits,
  input  logic                          synced,
  input  logic [7:0][3:0]               freed,
  input  logic [7:0][3:0]               received,
  input  logic                          returned_valid,
  input  logic [7:0]                    returned,
  input  logic                          resync_done,
  input  logic [7:0]                    line_received,

  // tx FIFO write side
  input  logic [CELL_POINTER_WIDTH-1:0] cells_read,
  output logic                          write_enable,
  output logic [SLOT_WIDTH+1:0]         write_index,
  output logic [127:0]                  write_data,
  output logic                          crc_enable,
  output logic [SLOT_WIDTH-1:0]         crc_slot,
  output logic [31:0]                   crc_data,
  output logic                          cell_done,

  output logic                          stat_tx_cell
);

  // Line card credit and tx FIFO room, registered; the four-cycle spacing of
  // decisions covers the cycle that they lag
  logic [7:0]                    sent;
  logic [7:0]                    line_returned;
  logic [CELL_POINTER_WIDTH-1:0] cells_started;
  logic [CELL_POINTER_WIDTH-1:0] cells_in_flight;
  logic                          credit_ok;
  logic                          room;
  logic                          empty;

  assign cells_in_flight = cells_started - cells_read;

  always_ff @(posedge clk) begin
    credit_ok <= (8'(sent - line_returned) < cfg_lc_credits);
    room      <= (cells_in_flight < CELL_POINTER_WIDTH'(TX_CELLS));
    empty     <= (cells_in_flight == '0);
  end

  // The sent count is loaded at the end of a resync, and the credit test
  // needs two cycles to see it, so takes wait two cycles after synced rises.
  // Idle cells stay flagged until then, so that no unflagged header carries
  // the sent count from before the resync.
  logic [1:0] synced_delay;
  logic       take_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_delay <= '0;
    end else begin
      synced_delay <= {synced_delay[0], synced};
    end
  end

  assign take_allowed = synced && (&synced_delay);

  // Decision
  logic [1:0] spacing;
  logic       take;
  logic       start_idle;

  assign take = rst_n && spacing == 2'd0 && take_allowed && egr_avail && credit_ok && room;
  assign start_idle = rst_n && spacing == 2'd0 && !take && empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing       <= '0;
      cells_started <= '0;
      sent          <= '0;
      line_returned <= '0;
      egr_take      <= 1'b0;
    end else begin
      if (take || start_idle) begin
        spacing       <= 2'd3;
        cells_started <= cells_started + 1'b1;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end

      if (resync_done) begin
        sent <= line_received;
      end else if (take) begin
        sent <= sent + 1'b1;
      end

      if (returned_valid) begin
        line_returned <= returned;
      end

      egr_take <= take;
    end
  end

  // Header fields captured at the decision
  logic [7:0]            cell_sent;
  logic [31:0]           cell_freed;
  logic [31:0]           cell_payload;
  logic                  cell_idle;
  logic                  cell_resync;
  logic [SLOT_WIDTH-1:0] cell_slot;
  logic [55:0]           cell_header;
  logic [7:0]            check_base;

  always_ff @(posedge clk) begin
    if (take || start_idle) begin
      cell_sent    <= sent;
      cell_freed   <= freed;
      cell_payload <= (start_idle && !take_allowed) ? received : '0;
      cell_idle    <= start_idle;
      cell_resync  <= start_idle && !take_allowed;
      cell_slot    <= cells_started[SLOT_WIDTH-1:0];
    end
  end

  always_comb begin
    cell_header = '0;
    cell_header[HDR_TYPE_LSB +: 2] = cell_idle ? TYPE_IDLE : TYPE_DATA;
    cell_header[HDR_RESYNC] = cell_resync;
    cell_header[HDR_FREED_LSB +: 32] = cell_freed;
    cell_header[HDR_TX_SENT_LSB +: 8] = cell_sent;
  end

  // The header check is linear, so the source port's share is added at entry
  always_ff @(posedge clk) begin
    check_base <= header_check(cell_header);
  end

  // Idle words follow the data cell schedule, three to six cycles after
  // the decision is registered
  logic [6:0] idle_schedule;
  logic       idle_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_schedule <= '0;
    end else begin
      idle_schedule <= {idle_schedule[5:0], start_idle};
    end
  end

  assign idle_word = |idle_schedule[6:3];

  // Entry: header rewrite
  logic [1:0]            entry_index;
  logic                  entry_valid;
  logic [127:0]          entry_source;
  logic [2:0]            entry_port;
  logic [127:0]          entry_word;

  assign entry_valid = rst_n && (egr_valid || idle_word);
  assign entry_source = idle_word ? '0 : egr_data;
  assign entry_port = entry_source[HDR_PORT_LSB +: 3];

  always_comb begin
    entry_word = entry_source;
    case (entry_index)
      2'd0: begin
        entry_word[55:0] = cell_header | (56'(entry_port) << HDR_PORT_LSB);
        entry_word[HDR_CHECK_LSB +: 8] = check_base ^ header_check(56'(entry_port) << HDR_PORT_LSB);
        entry_word[RESYNC_RECEIVED_LSB +: 32] = entry_source[RESYNC_RECEIVED_LSB +: 32] | cell_payload;
      end
      2'd3: begin
        entry_word[CRC_LSB +: 32] = '0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_index <= '0;
    end else if (entry_valid) begin
      entry_index <= entry_index + 1'b1;
    end
  end

  // Word register, written to the tx FIFO
  logic                  word_valid;
  logic [1:0]            word_index;
  logic [127:0]          word_data;
  logic [SLOT_WIDTH-1:0] word_slot;
  logic                  word_data_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      word_index <= entry_index;
      word_data  <= entry_word;
    end
    if (entry_valid && entry_index == 2'd0) begin
      word_slot      <= cell_slot;
      word_data_cell <= !cell_idle;
    end
  end

  assign write_enable = word_valid;
  assign write_index = {word_slot, word_index};
  assign write_data = word_data;

  // CRC-32 term
  logic                  term_valid;
  logic                  term_first;
  logic                  term_last;
  logic [31:0]           term;
  logic [SLOT_WIDTH-1:0] term_slot;
  logic                  term_data_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      term_first     <= (word_index == 2'd0);
      term_last      <= (word_index == 2'd3);
      term           <= crc32_term(word_data);
      term_slot      <= word_slot;
      term_data_cell <= word_data_cell;
    end
  end

  // CRC-32 register
  logic                  crc_last;
  logic [31:0]           crc_q;
  logic [SLOT_WIDTH-1:0] crc_cell_slot;
  logic                  crc_data_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_last <= 1'b0;
    end else begin
      crc_last <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc_q         <= (term_first ? CRC32_START : crc32_advance(crc_q)) ^ term;
      crc_cell_slot <= term_slot;
      crc_data_cell <= term_data_cell;
    end
  end

  // Word 3 went through the update with its CRC field cleared, so the
  // register is 32 steps past the end of byte 59
  assign crc_enable = crc_last;
  assign crc_slot = crc_cell_slot;
  assign crc_data = ~crc32_unshift32(crc_q);
  assign cell_done = crc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_tx_cell <= 1'b0;
    end else begin
      stat_tx_cell <= crc_last && crc_data_cell;
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  take_with_room_and_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    take |-> cells_in_flight < CELL_POINTER_WIDTH'(TX_CELLS)
             && 8'(sent - line_returned) < cfg_lc_credits);

  words_in_whole_cells : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    (egr_valid |-> !idle_word));
`endif

endmodule
