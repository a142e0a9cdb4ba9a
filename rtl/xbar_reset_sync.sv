// Reset synchronizer: assertion and release both pass two flops
module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // No ASAP7 scan flop has an asynchronous clear, and a reset that enters a
  // live domain unsynchronized can catch a counter mid-increment, so the
  // assertion is synchronized too. The pins are held low long enough for that.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
