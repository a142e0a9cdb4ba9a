// Deskew: the core-side read ports of the four lane FIFOs.
// Unlocked, a lane whose head is data is popped alone until a marker heads
// every lane, and then the four markers are popped together and the deskew
// locks. Locked, all four lanes pop together whenever none is empty, as one
// 128-bit word or as a marker step. Mixed heads, or a lane found more than
// DEPTH words behind its writer at a pop, count a lane error and drop lock.
module xbar_deskew
  import xbar_port_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [3:0][DEPTH-1:0][32:0]        lane_entries,
  input  logic [3:0][POINTER_WIDTH-1:0]      lane_pointers,
  output logic                               word_valid,
  output logic [127:0]                       word_data,
  output logic                               marker_step,
  output logic                               locked,
  output logic                               lane_error
);

  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
  localparam logic [POINTER_WIDTH-1:0] FIRST = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(OFFSET + 2 * DEPTH - 1);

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

  logic [3:0][POINTER_WIDTH-1:0] write_gray;
  logic [3:0][POINTER_WIDTH-1:0] read_gray;
  logic [3:0][POINTER_WIDTH-1:0] read_position;
  logic [3:0][DEPTH-1:0]         read_select;
  logic [3:0][32:0]              head;
  logic [3:0]                    not_empty;
  logic [3:0]                    head_marker;
  logic [3:0]                    pop;

  // Lane read ports
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    xbar_sync #(
      .WIDTH (POINTER_WIDTH)
    ) u_pointer_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_pointers[lane]),
      .q     (write_gray[lane])
    );

    assign not_empty[lane] = (write_gray[lane] != read_gray[lane]);

    // The entry under the read pointer has been stable since the pointer
    // that covers it was written, two synchronizer flops ago.
    always_comb begin
      head[lane] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head[lane] = head[lane] | (lane_entries[lane][entry] & {33{read_select[lane][entry]}});
      end
    end

    assign head_marker[lane] = head[lane][32];

    logic [POINTER_WIDTH-1:0] position_next;

    assign position_next = (read_position[lane] == LAST) ? FIRST : read_position[lane] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[lane]   <= DEPTH'(1);
        read_position[lane] <= FIRST;
        read_gray[lane]     <= '0;
      end else if (pop[lane]) begin
        read_select[lane]   <= {read_select[lane][DEPTH-2:0], read_select[lane][DEPTH-1]};
        read_position[lane] <= position_next;
        read_gray[lane]     <= to_gray(position_next) ^ to_gray(FIRST);
      end
    end
  end

  // Pop decision
  logic all_ready;
  logic all_marker;
  logic all_data;
  logic mixed;
  logic pop_together;

  assign all_ready = &not_empty;
  assign all_marker = all_ready && (&head_marker);
  assign all_data = all_ready && !(|head_marker);
  assign mixed = all_ready && !all_marker && !all_data;
  assign pop_together = all_marker || (locked && all_data);

  for (genvar lane = 0; lane < 4; lane++) begin : g_pop
    assign pop[lane] = pop_together || (!locked && not_empty[lane] && !head_marker[lane]);
  end

  // Overflow at the pop, from the pointers of that pop. The compare and the
  // flag each take a register, so the lock logic sees it two cycles later.
  logic [3:0]                    pop_q;
  logic [3:0][POINTER_WIDTH-1:0] write_position_q;
  logic [3:0][POINTER_WIDTH-1:0] read_position_q;
  logic [3:0]                    overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= '0;
    end else begin
      pop_q <= pop;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (pop[lane]) begin
        write_position_q[lane] <= from_gray(write_gray[lane] ^ to_gray(FIRST));
        read_position_q[lane]  <= read_position[lane];
      end
    end

    logic [POINTER_WIDTH:0] distance;

    always_comb begin
      if (write_position_q[lane] >= read_position_q[lane]) begin
        distance = {1'b0, write_position_q[lane]} - {1'b0, read_position_q[lane]};
      end else begin
        distance = {1'b0, write_position_q[lane]} + (POINTER_WIDTH + 1)'(2 * DEPTH)
                   - {1'b0, read_position_q[lane]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow[lane] <= 1'b0;
      end else begin
        overflow[lane] <= pop_q[lane] && (distance > (POINTER_WIDTH + 1)'(DEPTH));
      end
    end
  end

  // Lock and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      word_valid  <= 1'b0;
      marker_step <= 1'b0;
      lane_error  <= 1'b0;
    end else begin
      if (|overflow || (locked && mixed)) begin
        locked <= 1'b0;
      end else if (all_marker) begin
        locked <= 1'b1;
      end
      word_valid  <= locked && all_data;
      marker_step <= all_marker;
      // Counted only while locked: an overrun while the lanes are still
      // being lined up after a reset loses nothing.
      lane_error  <= locked && ((|overflow) || mixed);
    end
  end

  always_ff @(posedge clk) begin
    if (locked && all_data) begin
      word_data <= {head[3][31:0], head[2][31:0], head[1][31:0], head[0][31:0]};
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    pop_only_when_not_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
      pop[lane] |-> not_empty[lane]);
    read_pointer_is_gray : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
      $countones(read_gray[lane] ^ $past(read_gray[lane])) <= 1);
  end
`endif

endmodule
