// SRAM model and the buffer RAM's clock gates against a reference memory
`timescale 1ns/1ps

module sram_model_tb;

  localparam realtime PERIOD = 0.888;
  localparam int WORDS = 128;
  localparam int MODEL_CYCLES = 4000;
  localparam int SKEW_CYCLES = 1000;
  localparam int BUFFER_CYCLES = 4000;
  localparam int SHOWN_ERRORS = 10;

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("sram_model: %s", message);
  endtask

  // Model alone, free-running clocks
  logic        wclk = 0;
  logic        rclk = 0;
  logic [6:0]  waddr;
  logic        wen;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [6:0]  raddr;
  logic        ren;
  logic [63:0] rdata;

  fakeregfile_128x64 u_model (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata)
  );

  logic [63:0] model_memory [WORDS];
  logic [63:0] model_expected = 'x;
  realtime model_read_time = -1;
  realtime model_rclk_time = -1;
  int model_cycles;
  int model_reads;
  int model_holds;
  int model_writes;
  int model_masked;
  int model_collisions;

  always @(posedge rclk) begin
    model_rclk_time = $realtime;
    if (ren) model_read_time = $realtime;
  end

  always @(rdata) begin
    if ($realtime != model_read_time) begin
      fail($sformatf("model: rdata_out changed at %.3f ns %s", $realtime,
                     $realtime == model_rclk_time ? "on an rclk edge without ren_in" : "between rclk edges"));
    end
  end

  task automatic model_read();
    if (ren) begin
      model_expected = model_memory[raddr];
      model_reads++;
    end else if (model_memory[raddr] !== model_expected) begin
      model_holds++;
    end
  endtask

  task automatic model_write();
    if (!wen) return;
    for (int i = 0; i < 64; i++) begin
      if (wmask[i]) model_memory[waddr][i] = wdata[i];
    end
    model_writes++;
    if (wmask != '0 && wmask != '1) model_masked++;
  endtask

  // skew > 0 puts the rclk edge after the wclk edge, skew < 0 before it
  task automatic model_cycle(input realtime skew, input bit fill, input int address);
    realtime apart;
    apart = skew < 0 ? -skew : skew;

    // inputs
    wen = fill || $urandom_range(1);
    waddr = fill ? address : $urandom_range(WORDS - 1);
    wdata = {$urandom, $urandom};
    case ($urandom_range(7))
      0, 1: wmask = '1;
      2: wmask = '0;
      3: wmask = {$urandom, $urandom} & {$urandom, $urandom};
      default: wmask = {$urandom, $urandom};
    endcase
    if (fill) wmask = '1;
    ren = $urandom_range(1);
    raddr = $urandom_range(3) == 0 ? waddr : $urandom_range(WORDS - 1);
    #(PERIOD / 4);

    // edges
    if (skew == 0) begin
      if (ren && wen && raddr == waddr && ((model_memory[waddr] ^ wdata) & wmask) != '0) model_collisions++;
      model_read();
      model_write();
      wclk = 1;
      rclk = 1;
    end else if (skew > 0) begin
      model_write();
      wclk = 1;
      #(apart);
      model_read();
      rclk = 1;
    end else begin
      model_read();
      rclk = 1;
      #(apart);
      model_write();
      wclk = 1;
    end
    #(PERIOD / 2 - apart);
    wclk = 0;
    rclk = 0;

    // check
    #(PERIOD / 8);
    if (rdata !== model_expected) begin
      fail($sformatf("model: cycle %0d: rdata_out %h, expected %h (ren_in %b raddr_in %0d)",
                     model_cycles, rdata, model_expected, ren, raddr));
    end
    model_cycles++;
    #(PERIOD / 8);
  endtask

  // Buffer RAM behind its clock gates
  logic         clk = 1;
  logic         write_enable = 0;
  logic [6:0]   write_address = '0;
  logic [127:0] write_data = '0;
  logic         read_enable = 0;
  logic [6:0]   read_address = '0;
  logic [127:0] read_data;

  xbar_buffer_ram dut (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  localparam int PINS = 4;
  localparam string PIN_NAMES [PINS] = '{"u_low.wclk", "u_high.wclk", "u_low.rclk", "u_high.rclk"};

  logic [127:0] buffer_memory [WORDS];
  logic [127:0] buffer_expected = 'x;
  realtime clk_rise_time = -1;
  bit counting;
  int buffer_cycles;
  int write_cycles;
  int read_cycles;
  int pin_edges [PINS];
  int pin_total [PINS];

  task automatic pin_edge(input int pin);
    if (!counting) return;
    if ($realtime != clk_rise_time) begin
      fail($sformatf("buffer: %s rose at %.3f ns, off a clk rising edge", PIN_NAMES[pin], $realtime));
    end
    pin_edges[pin]++;
    pin_total[pin]++;
  endtask

  always @(posedge dut.u_low.wclk) pin_edge(0);
  always @(posedge dut.u_high.wclk) pin_edge(1);
  always @(posedge dut.u_low.rclk) pin_edge(2);
  always @(posedge dut.u_high.rclk) pin_edge(3);

  always @(read_data) begin
    if (counting && !($realtime == clk_rise_time && read_enable)) begin
      fail($sformatf("buffer: read_data changed at %.3f ns without a read", $realtime));
    end
  end

  // Inputs change 0.1 ns after the rising edge, as a register's output does.
  task automatic buffer_cycle(input bit fill, input int address);
    bit enabled;

    // inputs
    write_enable = fill || $urandom_range(1);
    write_address = fill ? address : $urandom_range(WORDS - 1);
    write_data = {$urandom, $urandom, $urandom, $urandom};
    read_enable = $urandom_range(1);
    read_address = $urandom_range(3) == 0 ? write_address : $urandom_range(WORDS - 1);

    // reference, read before write
    if (read_enable) buffer_expected = buffer_memory[read_address];
    if (write_enable) buffer_memory[write_address] = write_data;
    write_cycles += write_enable;
    read_cycles += read_enable;

    // edge
    #(PERIOD / 2 - 0.1);
    clk = 0;
    counting = 1;
    #(PERIOD / 2);
    clk_rise_time = $realtime;
    clk = 1;

    // check
    #0.1;
    for (int pin = 0; pin < PINS; pin++) begin
      enabled = pin < 2 ? write_enable : read_enable;
      if (pin_edges[pin] != enabled) begin
        fail($sformatf("buffer: cycle %0d: %0d edges on %s with %s %b", buffer_cycles, pin_edges[pin],
                       PIN_NAMES[pin], pin < 2 ? "write_enable" : "read_enable", enabled));
      end
      pin_edges[pin] = 0;
    end
    if (read_data !== buffer_expected) begin
      fail($sformatf("buffer: cycle %0d: read_data %h, expected %h (read_enable %b read_address %0d)",
                     buffer_cycles, read_data, buffer_expected, read_enable, read_address));
    end
    buffer_cycles++;
  endtask

  initial begin
    // model: fill, then in phase, then rclk a quarter cycle late and early
    for (int address = 0; address < WORDS; address++) model_cycle(0, 1, address);
    repeat (MODEL_CYCLES) model_cycle(0, 0, 0);
    repeat (SKEW_CYCLES) model_cycle(PERIOD / 4, 0, 0);
    repeat (SKEW_CYCLES) model_cycle(-PERIOD / 4, 0, 0);
    $display("sram_model: model %0d cycles: %0d reads, %0d holds over a different word, %0d writes (%0d masked), %0d collisions",
             model_cycles, model_reads, model_holds, model_writes, model_masked, model_collisions);

    // buffer: fill, then random enables
    for (int address = 0; address < WORDS; address++) buffer_cycle(1, address);
    repeat (BUFFER_CYCLES) buffer_cycle(0, 0);
    $display("sram_model: buffer %0d cycles, write_enable in %0d, read_enable in %0d; edges %s %0d, %s %0d, %s %0d, %s %0d",
             buffer_cycles, write_cycles, read_cycles, PIN_NAMES[0], pin_total[0], PIN_NAMES[1], pin_total[1],
             PIN_NAMES[2], pin_total[2], PIN_NAMES[3], pin_total[3]);
    if (pin_total[0] != write_cycles || pin_total[1] != write_cycles ||
        pin_total[2] != read_cycles || pin_total[3] != read_cycles) begin
      fail("buffer: edge counts differ from the enabled cycles");
    end

    if (errors == 0) $display("sram_model: PASS");
    else $error("sram_model: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule
