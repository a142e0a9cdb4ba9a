// Cell buffer: 128 words of 128 bits from two 128x64 register files side by
// side. Each register file's write clock is gated by the write enable and its
// read clock by the read enable, the same enables that it samples at that
// edge, so a cycle without an access gives its clock pins no edge and its read
// data holds (plan, SRAM clock gates).
module xbar_buffer_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  logic write_clk_low;
  logic write_clk_high;
  logic read_clk_low;
  logic read_clk_high;

  // One gate a clock pin, so that each drives one pin beside its register file
  xbar_clock_gate u_write_gate_low (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk_low)
  );

  xbar_clock_gate u_read_gate_low (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk_low)
  );

  xbar_clock_gate u_write_gate_high (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk_high)
  );

  xbar_clock_gate u_read_gate_high (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk_high)
  );

  fakeregfile_128x64 u_low (
    .wclk      (write_clk_low),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk_low),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_high (
    .wclk      (write_clk_high),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk_high),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data[127:64])
  );

endmodule
