// One port's old cells at the tx pins after a reset pin falls
`timescale 1ns/1ps

module rx_reset_tail_probe
  import xbar_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  // Pins
  input  logic             core_clk,
  input  logic             tx_clk,
  input  logic [3:0][31:0] tx_data,
  input  logic [3:0]       tx_valid,
  input  logic             rx_rst_pin,
  input  logic             tx_rst_pin,
  input  logic             core_rst_pin,

  // Inside the port
  input  logic             ingress_reset_n,
  input  logic             egress_reset_n,
  input  logic             tx_side_reset_n,
  input  logic             decision,
  input  logic             decision_idle,
  input  logic             decision_resync,
  input  logic [31:0]      decision_freed,
  input  logic [7:0]       decision_sent,

  output int               measured,
  output int               errors
);

  initial begin
    measured = 0;
    errors = 0;
  end

  function automatic void probe_fail(string what);
    errors++;
    fail($sformatf("port %0d tail probe: %s", PORT, what));
  endfunction

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic string kind_of(bit [2:0] header);
    if (header[1:0] == TYPE_DATA) return "data";
    return header[2] ? "resync" : "idle";
  endfunction

  // Egress decisions, in order, with the header fields that they fix
  typedef struct packed {
    bit [2:0]  kind;
    bit [31:0] freed;
    bit [7:0]  sent;
  } built_t;

  built_t built [$];
  longint decided = 0;

  // Reset being measured
  typedef enum int {
    STAGE_IDLE, STAGE_FALL, STAGE_SEEN, STAGE_TAIL, STAGE_WINDOW
  } stage_e;

  stage_e stage = STAGE_IDLE;
  string  reset_kind;
  int     number = 0;
  longint fall_ps;
  longint sync_ps;
  longint boundary;
  longint completed_at_fall;
  longint decided_at_fall;
  bit     first_new_pending = 0;
  longint first_new_index;
  bit     window_tx_reset;

  // tx pins
  longint tx_frame = -1;
  int     tx_position = 0;
  longint completed = 0;
  longint last_word_ps = 0;
  longint last_valid_ps = 0;
  bit [2:0] last_kind = 0;
  bit [2:0] cell_kind = 0;
  bit     matching = 1;

  function automatic void start(string kind);
    if (stage != STAGE_IDLE) begin
      probe_fail($sformatf("%s reset while the last one is still measured (stage %s)", kind, stage.name()));
      return;
    end
    reset_kind = kind;
    fall_ps = time_ps();
    sync_ps = -1;
    completed_at_fall = completed;
    decided_at_fall = decided;
    number++;
    if (kind == "rx") begin
      stage = STAGE_FALL;
    end else begin
      stage = STAGE_WINDOW;
      window_tx_reset = 0;
      matching = 0;
    end
  endfunction

  always @(negedge rx_rst_pin) if ($time > 0) start("rx");
  always @(negedge tx_rst_pin) if ($time > 0) start("tx");
  always @(negedge core_rst_pin) if ($time > 0) start("core");

  // The last old cell had left before the boundary was known
  function automatic void report(longint end_ps, bit [2:0] kind);
    $display("reset_tail: reset %s port %0d number %0d sync %0.3f tail %0.3f old_after %0d kind %s",
             reset_kind, PORT, number, ns(sync_ps - fall_ps), ns(end_ps - fall_ps),
             boundary - completed_at_fall, kind_of(kind));
    measured++;
    stage = STAGE_IDLE;
  endfunction

  // Core side, sampled half a cycle after the edge that registered it
  longint core_edge_ps = 0;

  always @(posedge core_clk) core_edge_ps = time_ps();

  always @(negedge core_clk) begin
    // Registered decisions and the header fields captured with them
    if (decision && egress_reset_n) begin
      built_t entry;
      entry.kind = {decision_resync, decision_idle ? TYPE_IDLE : TYPE_DATA};
      entry.freed = decision_freed;
      entry.sent = decision_sent;
      if (first_new_pending && decided == first_new_index) begin
        if (!decision_resync) probe_fail($sformatf("first cell after the rx reset boundary is %s, not resync", kind_of(entry.kind)));
        first_new_pending = 0;
      end
      built.push_back(entry);
      decided++;
    end
    if (!egress_reset_n) built.delete();

    // The decision at the edge where the ingress first sees its reset still
    // read synced from before it, so it counts as old.
    if (stage == STAGE_SEEN) begin
      boundary = decided;
      first_new_pending = 1;
      first_new_index = decided;
      if (completed >= boundary) report(last_word_ps, last_kind);
      else stage = STAGE_TAIL;
    end else if (stage == STAGE_FALL && !ingress_reset_n) begin
      sync_ps = core_edge_ps;
      stage = STAGE_SEEN;
    end
  end

  // tx pins: markers, slots, and each cell matched to its decision
  longint tx_edge_ps = 0;

  always @(posedge tx_clk) tx_edge_ps = time_ps();

  always @(negedge tx_clk) begin
    bit [3:0] marker;
    for (int lane = 0; lane < 4; lane++) marker[lane] = !tx_valid[lane] && tx_data[lane] == LANE_MARKER + 32'(lane);

    if (stage == STAGE_WINDOW && !tx_side_reset_n && !window_tx_reset) begin
      window_tx_reset = 1;
      sync_ps = tx_edge_ps;
    end
    if (tx_valid != 0) last_valid_ps = tx_edge_ps;

    if (marker == 4'hF) begin
      if (stage == STAGE_WINDOW && window_tx_reset && tx_side_reset_n) begin
        boundary = completed;
        $display("reset_tail: reset %s port %0d number %0d sync %0.3f tail %0.3f word %0.3f kind %s",
                 reset_kind, PORT, number, ns(sync_ps - fall_ps), ns(last_word_ps - fall_ps),
                 ns(last_valid_ps - fall_ps), kind_of(last_kind));
        measured++;
        stage = STAGE_IDLE;
        matching = 1;
      end
      tx_frame++;
      tx_position = 0;
    end else if (tx_frame >= 0 && !(stage == STAGE_WINDOW && window_tx_reset)) begin
      tx_position++;
      if (tx_position >= FRAME_CYCLES) probe_fail($sformatf("tx lanes: no marker after %0d cycles", tx_position));
      if ((tx_position - 1) % 4 == 0 && tx_valid[0]) begin
        automatic bit [63:0] header = {tx_data[1], tx_data[0]};
        cell_kind = header[2:0];
        if (matching) begin
          if (built.size() == 0) begin
            probe_fail("cell at the tx pins that the egress never decided");
          end else begin
            automatic built_t entry = built.pop_front();
            if (entry.kind != header[2:0] || entry.freed != header[37:6] || entry.sent != header[45:38]) begin
              probe_fail($sformatf("cell %0d at the tx pins is %s with sent %0d, its decision %s with sent %0d",
                                   completed, kind_of(header[2:0]), header[45:38], kind_of(entry.kind), entry.sent));
            end
          end
        end
      end else if ((tx_position - 1) % 4 == 3 && tx_valid[0]) begin
        // A last word launched just before the pin fell is counted only now
        if (stage != STAGE_IDLE && tx_edge_ps < fall_ps) completed_at_fall++;
        completed++;
        last_word_ps = tx_edge_ps;
        last_kind = cell_kind;
        if (stage == STAGE_TAIL && completed == boundary) report(tx_edge_ps, cell_kind);
      end
    end
  end

endmodule
