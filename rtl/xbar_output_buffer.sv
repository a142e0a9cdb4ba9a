// Output buffer of one port: a FIFO of 32 cells in one cell buffer
//
// The crossbar writes whole cells at the tail, four words in order. A take from
// the egress reads the head cell over the next four cycles, and the words reach
// the egress from a register three to six cycles after the take. Reading the
// last word frees the cell, and a pulse in the next cycle returns its credit to
// the arbiter.
module xbar_output_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // crossbar
  input  logic         write_valid,
  input  logic [1:0]   write_word,
  input  logic [127:0] write_data,

  // egress
  output logic         egr_avail,
  input  logic         egr_take,
  output logic         egr_valid,
  output logic [127:0] egr_data,

  // arbiter
  output logic         credit_return
);

  logic [4:0]   tail;
  logic [4:0]   head;
  logic [5:0]   ready_cells;
  logic [5:0]   ready_next;
  logic         avail_next;
  logic         cell_written;

  logic         read_active;
  logic [1:0]   read_word;
  logic         last_word;
  logic         ram_valid;
  logic [127:0] ram_data;

  // Write side
  assign cell_written = write_valid && (write_word == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (cell_written) begin
      tail <= tail + 5'd1;
    end
  end

  // Whole cells not yet taken
  // The flag is worked out from the old count rather than from the sum, to keep
  // the take from the partition off the adder.
  always_comb begin
    ready_next = ready_cells;
    avail_next = ready_cells != 6'd0;
    if (cell_written && !egr_take) begin
      ready_next = ready_cells + 6'd1;
      avail_next = 1'b1;
    end else if (egr_take && !cell_written) begin
      ready_next = ready_cells - 6'd1;
      avail_next = ready_cells > 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_cells <= '0;
      egr_avail <= 1'b0;
    end else begin
      ready_cells <= ready_next;
      egr_avail <= avail_next;
    end
  end

  // Read side
  assign last_word = read_active && (read_word == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      read_active <= 1'b0;
      read_word <= '0;
      ram_valid <= 1'b0;
      egr_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (last_word) begin
        head <= head + 5'd1;
      end
      if (egr_take) begin
        read_active <= 1'b1;
        read_word <= 2'd0;
      end else if (read_active) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_active <= 1'b0;
        end
      end
      ram_valid <= read_active;
      egr_valid <= ram_valid;
      credit_return <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_valid) begin
      egr_data <= ram_data;
    end
  end

  xbar_buffer_ram u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({tail, write_word}),
    .write_data    (write_data),
    .read_enable   (read_active),
    .read_address  ({head, read_word}),
    .read_data     (ram_data)
  );

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) egr_take |-> ready_cells != 6'd0)
    else $error("take with no whole cell in the output buffer");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) egr_take |-> !read_active || last_word)
    else $error("take while the last cell is still being read");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) ready_cells <= 6'd32)
    else $error("output buffer holds more than 32 cells");
`endif

endmodule
