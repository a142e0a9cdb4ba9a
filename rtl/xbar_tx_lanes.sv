// Transmit lanes: a marker on all four lanes, then 64 cell slots of four lane
// cycles, 257 cycles in all. A slot carries a cell only if the tx FIFO shows a
// whole cell at its first cycle, and is idle otherwise.
module xbar_tx_lanes
  import xbar_port_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // tx FIFO read side
  input  logic              cell_ready,
  output logic [1:0]        read_word,
  input  logic [127:0]      read_data,
  output logic              read_done,

  // Lanes
  output logic [3:0][31:0]  lane_data,
  output logic [3:0]        lane_valid
);

  // Slot sequence
  logic       marker_next;
  logic [5:0] slot;
  logic [1:0] word;
  logic       sending;
  logic       send_now;

  assign send_now = !marker_next && ((word == 2'd0) ? cell_ready : sending);
  assign read_word = word;
  assign read_done = send_now && word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_next <= 1'b1;
      slot        <= '0;
      word        <= '0;
      sending     <= 1'b0;
    end else if (marker_next) begin
      marker_next <= 1'b0;
      slot        <= '0;
      word        <= '0;
      sending     <= 1'b0;
    end else begin
      word <= word + 1'b1;
      if (word == 2'd0) begin
        sending <= cell_ready;
      end
      if (word == 2'd3) begin
        slot <= slot + 1'b1;
        marker_next <= (slot == 6'd63);
      end
    end
  end

  // Output registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_data[lane]  <= '0;
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= send_now;
        if (marker_next) begin
          lane_data[lane] <= LANE_MARKER + 32'(lane);
        end else if (send_now) begin
          lane_data[lane] <= read_data[32*lane +: 32];
        end else begin
          lane_data[lane] <= '0;
        end
      end
    end
  end

endmodule
