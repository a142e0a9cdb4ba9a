// Two more flops on the synchronized core reset, placed beside the logic they reset
module xbar_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
