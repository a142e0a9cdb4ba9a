// APB slave on pclk, passing each access to the core side by a four-phase handshake
//
// An access starts only when the core side is out of reset and its acknowledge
// has fallen from the last access, which also covers a pclk reset that cut a
// handshake short. The access is held in our registers with request high until
// acknowledge arrives, and pready follows one cycle later. An address of 0x200
// or above is answered at once with pslverr.
module xbar_apb (
  input  logic         clk,
  input  logic         rst_n,

  // APB
  // Accesses are whole words, so the byte offset is not decoded.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // Only LC_CREDIT takes write data, in its low byte.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // core side
  output logic         request,
  output logic [11:2]  address,
  output logic         write,
  output logic [7:0]   write_data,
  input  logic         acknowledge,
  input  logic [31:0]  read_data,
  input  logic         core_ready
);

  logic acknowledge_sync;
  logic core_ready_sync;
  logic start;
  logic outside_map;

  xbar_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  xbar_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // The setup phase already carries the address and data, so the access
  // starts there. The cycle with pready high still shows the old access.
  assign start = psel && !request && !pready && !acknowledge_sync && core_ready_sync;
  assign outside_map = paddr[11:9] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (start && outside_map) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        pready <= 1'b1;
        prdata <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= paddr[11:2];
      write <= pwrite;
      write_data <= pwdata[7:0];
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time. A requester drops an access
// phase that waits for pready only when presetn resets it, and this side runs
// on for the two cycles that presetn takes through its synchronizer: pready may
// answer the dropped access in the cycle it is dropped and the two after.
`ifndef SYNTHESIS
  logic       waiting_q;
  logic [1:0] dropped_q;
  logic       dropped;

  assign dropped = waiting_q && !psel;

  always_ff @(posedge clk) begin
    waiting_q <= psel && penable && !pready;
    dropped_q <= {dropped_q[0], dropped};
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    pready |-> (psel && penable) || dropped || dropped_q != 2'b00)
    else $error("pready outside an access phase");
`endif

endmodule
