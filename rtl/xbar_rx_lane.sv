// Receive lane: input register, marker detect and the lane FIFO write side.
// Every valid word and every marker is written, idle cycles are skipped, and
// the write never waits, because the PHY cannot be stalled. Overflow is found
// at the pop on the core side. The write pointer runs modulo twice the depth
// in the centre slice of the reflected Gray code, so that its wrap changes one
// bit at any depth, and it is sent with that code's start value removed so
// that a reset pointer reads as zero on both sides.
module xbar_rx_lane
  import xbar_port_pkg::*;
#(
  parameter int LANE = 0,
  parameter int DEPTH = 8,
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH),
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [31:0]                  lane_data,
  input  logic                         lane_valid,
  output logic [DEPTH-1:0][32:0]       entries,
  output logic [POINTER_WIDTH-1:0]     write_pointer
);

  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
  localparam logic [POINTER_WIDTH-1:0] FIRST = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(OFFSET + 2 * DEPTH - 1);
  localparam logic [31:0] MARKER = LANE_MARKER + 32'(LANE);

  function automatic logic [POINTER_WIDTH-1:0] to_gray(logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Input register on the pins
  logic [31:0] data_q;
  logic        valid_q;

  always_ff @(posedge clk) begin
    data_q  <= lane_data;
    valid_q <= lane_valid;
  end

  // Marker detect
  logic is_marker;
  logic write;

  assign is_marker = !valid_q && (data_q == MARKER);
  assign write = valid_q || is_marker;

  // Write index and pointer
  logic [INDEX_WIDTH-1:0]   index;
  logic [POINTER_WIDTH-1:0] position;
  logic [POINTER_WIDTH-1:0] position_next;

  assign position_next = (position == LAST) ? FIRST : position + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index         <= '0;
      position      <= FIRST;
      write_pointer <= '0;
    end else if (write) begin
      index         <= (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
      position      <= position_next;
      write_pointer <= to_gray(position_next) ^ to_gray(FIRST);
    end
  end

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && index == INDEX_WIDTH'(entry)) begin
        entries[entry] <= {is_marker, data_q};
      end
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  write_pointer_is_gray : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    $countones(write_pointer ^ $past(write_pointer)) <= 1);
`endif

endmodule
