// Core side of the APB bridge: configuration, status and per-port counters
//
// The pclk side raises request with the access held on its registers. We take
// the access into our own registers one cycle after the synchronized request,
// apply it in the next, and then raise acknowledge with the read data held until
// the request falls. A core reset in the middle of an access drops acknowledge,
// so the still-raised request is served again once the reset ends.
module xbar_registers (
  input  logic            clk,
  input  logic            rst_n,

  // pclk side, held while request is high
  input  logic            request,
  input  logic [11:2]     address,
  input  logic            write,
  input  logic [7:0]      write_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,
  output logic            ready,

  // ports
  input  logic [7:0]      stat_rx_cell,
  input  logic [7:0]      stat_tx_cell,
  input  logic [7:0]      stat_crc_error,
  input  logic [7:0]      stat_hdr_error,
  input  logic [7:0]      stat_voq_drop,
  input  logic [7:0]      stat_lost_cell,
  input  logic [7:0]      stat_lane_error,
  input  logic [7:0]      status_locked,
  input  logic [7:0]      status_resync,
  output logic [7:0]      lc_credits
);

  localparam logic [31:0] ID = 32'h5842_0002;
  localparam logic [7:0]  LC_CREDITS_RESET = 8'd32;

  // Word addresses below 0x100
  localparam logic [5:0]  ID_WORD = 6'h00;
  localparam logic [5:0]  LC_CREDIT_WORD = 6'h01;
  localparam logic [5:0]  STATUS_WORD = 6'h02;

  localparam int          COUNTERS = 7;

  logic                   request_sync;
  logic                   pending;
  logic [11:2]            access_address;
  logic                   access_write;
  logic [7:0]             access_data;
  logic                   access_low;
  logic                   access_counter;
  logic [2:0]             access_port;
  logic [2:0]             access_index;

  logic [7:0][COUNTERS-1:0]       event_q;
  logic [7:0][COUNTERS-1:0][15:0] counter;
  logic [7:0][COUNTERS-1:0][15:0] counter_high;
  logic [31:0]                    read_value;

  xbar_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      ready <= 1'b1;
      pending <= request_sync && !acknowledge && !pending;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The pclk side holds these stable from before request rises until
  // acknowledge is seen, so they are sampled without a synchronizer.
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge && !pending) begin
      access_address <= address;
      access_write <= write;
      access_data <= write_data;
    end
  end

  // Decode
  assign access_low = access_address[11:8] == 4'h0;
  assign access_counter = access_address[11:8] == 4'h1;
  assign access_port = access_address[7:5];
  assign access_index = access_address[4:2];

  // LC_CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_credits <= LC_CREDITS_RESET;
    end else if (pending && access_write && access_low && access_address[7:2] == LC_CREDIT_WORD) begin
      lc_credits <= access_data;
    end
  end

  // Counters
  // The events are registered first because they come from every partition.
  // The counters run free and wrap, and no access changes them, so software
  // that reads one twice gets every event in between exactly once.
  // The upper halves are registers of their own, so that the lower halves
  // keep the names that they had with 16-bit counters, and so that the carry
  // into them is a wide AND rather than a 32-bit chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        event_q[p] <= {stat_lane_error[p], stat_lost_cell[p], stat_voq_drop[p], stat_hdr_error[p],
                       stat_crc_error[p], stat_tx_cell[p], stat_rx_cell[p]};
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counter[p][k] <= '0;
        end else if (event_q[p][k]) begin
          counter[p][k] <= counter[p][k] + 16'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counter_high[p][k] <= '0;
        end else if (event_q[p][k] && &counter[p][k]) begin
          counter_high[p][k] <= counter_high[p][k] + 16'd1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (access_low) begin
      case (access_address[7:2])
        ID_WORD:        read_value = ID;
        LC_CREDIT_WORD: read_value = {24'd0, lc_credits};
        STATUS_WORD:    read_value = {16'd0, status_resync, status_locked};
        default:        read_value = '0;
      endcase
    end else if (access_counter) begin
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (access_port == 3'(p) && access_index == 3'(k)) begin
            read_value = {counter_high[p][k], counter[p][k]};
          end
        end
      end
    end
  end

  // No reset: the pclk side loads prdata from here two to three pclk cycles
  // after acknowledge, and a core reset in between must not change it.
  always_ff @(posedge clk) begin
    if (pending && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
