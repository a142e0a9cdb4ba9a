// One port's VOQ credit loop, timed from the rx pins to the tx pins
`timescale 1ns/1ps

module voq_loop_probe
  import xbar_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  // Pins
  input  logic             core_clk,
  input  logic [3:0]       rx_clk,
  input  logic [3:0][31:0] rx_data,
  input  logic [3:0]       rx_valid,
  input  logic             tx_clk,
  input  logic [3:0][31:0] tx_data,
  input  logic [3:0]       tx_valid,

  // Inside the port and the top
  input  logic             deskew_valid,
  input  logic [127:0]     deskew_data,
  input  logic             ing_commit,
  input  logic [2:0]       ing_dest,
  input  logic [7:0][3:0]  freed,
  input  logic [7:0][3:0]  received,
  input  logic             transfer_start,
  input  logic [2:0]       transfer_voq,
  input  logic [7:0]       voq_free,
  input  logic             decision,
  input  logic [31:0]      decision_freed,
  input  logic [2:0]       cells_started,
  input  logic [2:0]       write_count,
  input  logic [2:0]       write_gray_tx,

  output int               measured,
  output int               errors
);

  localparam int KEEP = 256;

  initial begin
    measured = 0;
    errors = 0;
  end

  function automatic void probe_fail(string what);
    errors++;
    fail($sformatf("port %0d loop probe: %s", PORT, what));
  endfunction

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // Cell in flight and its boundaries, in ps
  typedef enum int {
    STAGE_IDLE, STAGE_POP, STAGE_COMMIT, STAGE_START, STAGE_FREE, STAGE_DECISION,
    STAGE_HANDOVER, STAGE_READY, STAGE_PINS
  } stage_e;

  stage_e     stage = STAGE_IDLE;
  longint     cell_key;
  int         cell_dest;
  bit [3:0]   target;
  bit [127:0] cell_word0;
  bit [2:0]   handover_count;
  bit         marker_before_cell;
  longint     at_pop;
  longint     at_commit;
  longint     at_start;
  longint     at_free;
  longint     at_decision;
  longint     at_handover;
  longint     at_ready;

  // Word 0 of every slot on each rx lane, by frame and slot
  longint     rx_word0_ps [4][KEEP];
  longint     rx_word0_key [4][KEEP];
  bit [31:0]  rx_word0_data [4][KEEP];

  function automatic void cell_seen(longint key, int dest);
    if (stage != STAGE_IDLE) begin
      probe_fail($sformatf("data cell at key %0d while the last one is still in its loop", key));
      return;
    end
    for (int voq = 0; voq < 8; voq++) begin
      if (received[voq] != freed[voq]) probe_fail($sformatf("VOQ %0d not empty at a lone cell", voq));
    end
    cell_key = key;
    cell_dest = dest;
    target = freed[dest] + 4'd1;
    marker_before_cell = 0;
    stage = STAGE_POP;
  endfunction

  // rx lanes: each word is timed at the edge that launches it
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    longint launch_ps = 0;
    longint frame = -1;
    int position = 0;

    always @(posedge rx_clk[lane]) launch_ps = time_ps();

    always @(negedge rx_clk[lane]) begin
      if (!rx_valid[lane] && rx_data[lane] == LANE_MARKER + 32'(lane)) begin
        frame++;
        position = 0;
      end else if (frame >= 0) begin
        position++;
        if (position >= FRAME_CYCLES) probe_fail($sformatf("rx lane %0d: no marker after %0d cycles", lane, position));
        if ((position - 1) % 4 == 0) begin
          automatic longint key = frame * 64 + (position - 1) / 4;
          automatic int index = int'(key % KEEP);
          rx_word0_ps[lane][index] = launch_ps;
          rx_word0_key[lane][index] = key;
          rx_word0_data[lane][index] = rx_data[lane];
          if (lane == 0 && rx_valid[0] && rx_data[0][1:0] == TYPE_DATA) cell_seen(key, int'(rx_data[0][5:3]));
        end
      end
    end
  end

  // Core side, sampled half a cycle after the edge that registered it
  longint core_edge_ps = 0;

  always @(posedge core_clk) core_edge_ps = time_ps();

  always @(negedge core_clk) begin
    case (stage)
      STAGE_POP: begin
        cell_word0 = {rx_word0_data[3][cell_key % KEEP], rx_word0_data[2][cell_key % KEEP],
                      rx_word0_data[1][cell_key % KEEP], rx_word0_data[0][cell_key % KEEP]};
        if (deskew_valid && deskew_data == cell_word0) begin
          at_pop = core_edge_ps;
          stage = STAGE_COMMIT;
        end
      end
      STAGE_COMMIT: begin
        if (ing_commit && int'(ing_dest) == cell_dest) begin
          at_commit = core_edge_ps;
          stage = STAGE_START;
        end
      end
      STAGE_START: begin
        if (transfer_start && int'(transfer_voq) == cell_dest) begin
          at_start = core_edge_ps;
          stage = STAGE_FREE;
        end
      end
      STAGE_FREE: begin
        if (voq_free[cell_dest]) begin
          at_free = core_edge_ps;
          stage = STAGE_DECISION;
        end
      end
      STAGE_DECISION: begin
        if (decision && decision_freed[4*cell_dest +: 4] == target) begin
          at_decision = core_edge_ps;
          handover_count = cells_started;
          stage = STAGE_HANDOVER;
        end
      end
      STAGE_HANDOVER: begin
        if (write_count == handover_count) begin
          at_handover = core_edge_ps;
          stage = STAGE_READY;
        end
      end
      default: begin
      end
    endcase
  end

  // tx side: the FIFO's write pointer through its synchronizer
  longint tx_edge_ps = 0;

  always @(posedge tx_clk) tx_edge_ps = time_ps();

  always @(negedge tx_clk) begin
    if (stage == STAGE_READY && write_gray_tx == (handover_count ^ (handover_count >> 1))) begin
      at_ready = tx_edge_ps;
      stage = STAGE_PINS;
    end
  end

  // tx pins: markers, slots and the header of each cell
  longint     tx_frame = -1;
  int         tx_position = 0;
  bit [63:0]  tx_header;
  longint     tx_first_ps;
  longint     slots = 0;
  longint     slots_carried = 0;

  function automatic void report(bit [63:0] header, longint first_ps, longint last_ps);
    longint start_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    longint end_ps = 0;
    int first_lane = 0;
    int index = int'(cell_key % KEEP);
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_word0_key[lane][index] != cell_key) begin
        probe_fail($sformatf("rx lane %0d lost word 0 of key %0d", lane, cell_key));
        return;
      end
      if (rx_word0_ps[lane][index] < start_ps) begin
        start_ps = rx_word0_ps[lane][index];
        first_lane = lane;
      end
      if (rx_word0_ps[lane][index] > end_ps) end_ps = rx_word0_ps[lane][index];
    end
    $display("voq_loop: cell port %0d dest %0d type %s first_lane %0d spread %0.3f pop %0.3f commit %0.3f start %0.3f free %0.3f decision %0.3f handover %0.3f ready %0.3f first_out %0.3f last_out %0.3f marker %0d",
             PORT, cell_dest, header[1:0] == TYPE_IDLE ? "idle" : "data", first_lane, ns(end_ps - start_ps),
             ns(at_pop - start_ps), ns(at_commit - start_ps), ns(at_start - start_ps), ns(at_free - start_ps),
             ns(at_decision - start_ps), ns(at_handover - start_ps), ns(at_ready - start_ps),
             ns(first_ps - start_ps), ns(last_ps - start_ps), marker_before_cell);
    measured++;
  endfunction

  // The first header at the pins whose freed count covers the cell ends the loop
  function automatic void cell_out(bit [63:0] header, longint first_ps, longint last_ps);
    if (stage == STAGE_IDLE || stage == STAGE_POP) return;
    if (header[6 + 4*cell_dest +: 4] != target) return;
    if (stage != STAGE_PINS) begin
      probe_fail($sformatf("header with freed %0d for VOQ %0d reached the pins before its cell was traced (stage %s)",
                           target, cell_dest, stage.name()));
    end else begin
      report(header, first_ps, last_ps);
    end
    stage = STAGE_IDLE;
  endfunction

  always @(negedge tx_clk) begin
    bit [3:0] marker;
    for (int lane = 0; lane < 4; lane++) marker[lane] = !tx_valid[lane] && tx_data[lane] == LANE_MARKER + 32'(lane);
    if (marker == 4'hF) begin
      tx_frame++;
      tx_position = 0;
      if (stage == STAGE_PINS) marker_before_cell = 1;
    end else if (tx_frame >= 0) begin
      tx_position++;
      if ((tx_position - 1) % 4 == 0) begin
        slots++;
        if (tx_valid[0]) begin
          slots_carried++;
          tx_header = {tx_data[1], tx_data[0]};
          tx_first_ps = tx_edge_ps;
        end
      end else if ((tx_position - 1) % 4 == 3 && tx_valid[0]) begin
        cell_out(tx_header, tx_first_ps, tx_edge_ps);
      end
    end
  end

endmodule
