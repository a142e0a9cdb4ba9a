// Input buffer of one port: eight VOQs of four cells in one cell buffer
//
// The ingress writes each word at {destination, tail slot, word} and the commit
// moves the tail of that VOQ on. A transfer start from the arbiter reads the head
// cell of the VOQ over four cycles, the first address going straight to the RAM
// in the start cycle. The slot is reported free to the port once its last word
// has been read.
module xbar_input_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         ing_valid,
  input  logic [1:0]   ing_word,
  input  logic [2:0]   ing_dest,
  input  logic [127:0] ing_data,
  input  logic         ing_commit,
  output logic [7:0]   voq_free,

  // arbiter
  output logic         commit,
  output logic [2:0]   commit_voq,
  input  logic         read_start,
  input  logic [2:0]   read_voq,

  // crossbar
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic [7:0][1:0] tail;
  logic [7:0][1:0] head;

  logic            read_active;
  logic [2:0]      active_voq;
  logic [1:0]      active_slot;
  logic [1:0]      active_word;
  logic            last_word;

  logic            ram_write_enable;
  logic [6:0]      ram_write_address;
  logic            ram_read_enable;
  logic [6:0]      ram_read_address;

  // Write side
  // A word that arrives with the reset is dropped, because the reset wins.
  assign ram_write_enable = ing_valid && rst_n;
  assign ram_write_address = {ing_dest, tail[ing_dest], ing_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      commit <= 1'b0;
      commit_voq <= '0;
    end else begin
      if (ing_commit) begin
        tail[ing_dest] <= tail[ing_dest] + 2'd1;
      end
      commit <= ing_commit;
      commit_voq <= ing_dest;
    end
  end

  // Read side
  assign ram_read_enable = read_start || read_active;
  assign ram_read_address = read_start ? {read_voq, head[read_voq], 2'd0} : {active_voq, active_slot, active_word};
  assign last_word = read_active && (active_word == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      read_active <= 1'b0;
      active_voq <= '0;
      active_slot <= '0;
      active_word <= '0;
      read_valid <= 1'b0;
      voq_free <= '0;
    end else begin
      if (read_start) begin
        head[read_voq] <= head[read_voq] + 2'd1;
        read_active <= 1'b1;
        active_voq <= read_voq;
        active_slot <= head[read_voq];
        active_word <= 2'd1;
      end else if (read_active) begin
        active_word <= active_word + 2'd1;
        if (active_word == 2'd3) begin
          read_active <= 1'b0;
        end
      end
      read_valid <= ram_read_enable;
      voq_free <= last_word ? 8'(1) << active_voq : 8'd0;
    end
  end

  xbar_buffer_ram u_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ing_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (read_data)
  );

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) read_start |-> !read_active)
    else $error("transfer started while the last one is still being read");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) ing_commit |-> !ing_valid || ing_word == 2'd3)
    else $error("commit with a word other than the last");
`endif

endmodule
