// Cell buffer: 128 words of 128 bits from two 128x64 register files side by side
module xbar_buffer_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  fakeregfile_128x64 u_low (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_high (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data[127:64])
  );

endmodule
