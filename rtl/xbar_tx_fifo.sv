// tx FIFO: whole cells from the egress on core_clk to the tx lanes on tx_clk.
// Both pointers count cells, not words: the egress hands a cell over only when
// its CRC-32 is in place, and the tx side frees a cell when its last word has
// left, so a cell is never read while it is written. CELLS must be a power of
// two, at least 2.
module xbar_tx_fifo #(
  parameter int CELLS = 2,
  localparam int POINTER_WIDTH = $clog2(2 * CELLS),
  localparam int SLOT_WIDTH = $clog2(CELLS)
) (
  // core_clk side
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     write_enable,
  input  logic [SLOT_WIDTH+1:0]    write_index,
  input  logic [127:0]             write_data,
  input  logic                     crc_enable,
  input  logic [SLOT_WIDTH-1:0]    crc_slot,
  input  logic [31:0]              crc_data,
  input  logic                     cell_done,
  output logic [POINTER_WIDTH-1:0] cells_read,

  // tx_clk side
  input  logic                     tx_clk,
  input  logic                     tx_rst_n,
  output logic                     cell_ready,
  input  logic [1:0]               read_word,
  output logic [127:0]             read_data,
  input  logic                     read_done
);

  localparam int WORDS = 4 * CELLS;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [WORDS-1:0][127:0]  words;
  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_core;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_tx;

  // Storage, with the CRC field of each word 3 written separately
  for (genvar entry = 0; entry < WORDS; entry++) begin : g_entry
    if (entry % 4 == 3) begin : g_last
      always_ff @(posedge core_clk) begin
        if (write_enable && write_index == (SLOT_WIDTH + 2)'(entry)) begin
          words[entry][95:0] <= write_data[95:0];
        end
        if (crc_enable && crc_slot == SLOT_WIDTH'(entry / 4)) begin
          words[entry][127:96] <= crc_data;
        end
      end
    end else begin : g_other
      always_ff @(posedge core_clk) begin
        if (write_enable && write_index == (SLOT_WIDTH + 2)'(entry)) begin
          words[entry] <= write_data;
        end
      end
    end
  end

  // Write pointer, in cells handed over

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (cell_done) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end
  end

  xbar_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign cells_read = from_gray(read_gray_core);

  // Read pointer, in cells sent

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_done) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
    end
  end

  xbar_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (write_gray),
    .q     (write_gray_tx)
  );

  assign cell_ready = (write_gray_tx != read_gray);

  // Read port; the cell under the read pointer is stable until read_done
  assign read_data = words[{read_count[SLOT_WIDTH-1:0], read_word}];

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  read_only_whole_cells : assert property (@(posedge tx_clk) disable iff (tx_rst_n !== 1'b1 || $time < 100)
    read_done |-> cell_ready);

  write_pointer_is_gray : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $time < 100)
    $countones(write_gray ^ $past(write_gray)) <= 1);

  read_pointer_is_gray : assert property (@(posedge tx_clk) disable iff (tx_rst_n !== 1'b1 || $time < 100)
    $countones(read_gray ^ $past(read_gray)) <= 1);

  never_overfilled : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $time < 100)
    POINTER_WIDTH'(write_count - cells_read) <= POINTER_WIDTH'(CELLS));
`endif

endmodule
