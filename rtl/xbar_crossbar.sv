// Pipelined 8x8 crossbar for 128-bit cell words
//
// Each input's RAM word is registered next to its buffer and then again in the
// broadcast register, which drives that input's bus along the band. Each output
// picks one broadcast register with a registered one-hot select and registers
// the word beside its output buffer. Word 0 leaves with the source port in bits
// [5:3], where the line card had put the destination.
module xbar_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  // input buffer reads
  input  logic [7:0]        read_valid,
  input  logic [7:0][127:0] read_data,

  // arbiter, in the cycle that the first word is addressed
  input  logic [7:0]        output_start,
  input  logic [7:0][2:0]   output_source,

  // output buffer writes
  output logic [7:0]        write_valid,
  output logic [7:0][1:0]   write_word,
  output logic [7:0][127:0] write_data
);

  logic [7:0]        source_valid;
  logic [7:0][127:0] source_data;
  logic [7:0][127:0] broadcast_data;

  // Input side registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      source_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (read_valid[i]) begin
        source_data[i] <= read_data[i];
      end
      if (source_valid[i]) begin
        broadcast_data[i] <= source_data[i];
      end
    end
  end

  // Output side
  // The start is delayed two cycles so that the select is loaded in the edge
  // before word 0 reaches the broadcast register.
  for (genvar d = 0; d < 8; d++) begin : g_output
    logic         start_delay1;
    logic         start_delay2;
    logic [2:0]   source_delay1;
    logic [2:0]   source_delay2;
    logic [7:0]   select;
    logic [2:0]   select_source;
    logic         active;
    logic [1:0]   word;
    logic [127:0] selected;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_delay1 <= 1'b0;
        start_delay2 <= 1'b0;
        source_delay1 <= '0;
        source_delay2 <= '0;
        select <= '0;
        select_source <= '0;
        active <= 1'b0;
        word <= '0;
      end else begin
        start_delay1 <= output_start[d];
        start_delay2 <= start_delay1;
        source_delay1 <= output_source[d];
        source_delay2 <= source_delay1;
        if (start_delay2) begin
          select <= 8'(1) << source_delay2;
          select_source <= source_delay2;
          active <= 1'b1;
          word <= 2'd0;
        end else if (active) begin
          word <= word + 2'd1;
          if (word == 2'd3) begin
            active <= 1'b0;
          end
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int i = 0; i < 8; i++) begin
        selected = selected | ({128{select[i]}} & broadcast_data[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[d] <= 1'b0;
        write_word[d] <= '0;
      end else begin
        write_valid[d] <= active;
        write_word[d] <= word;
      end
    end

    always_ff @(posedge clk) begin
      if (active) begin
        if (word == 2'd0) begin
          write_data[d] <= {selected[127:6], select_source, selected[2:0]};
        end else begin
          write_data[d] <= selected;
        end
      end
    end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) active |-> $onehot(select))
      else $error("output %0d select is not one-hot", d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) active |-> |($past(source_valid) & (8'd1 << select_source)))
      else $error("output %0d selected input %0d with no word", d, select_source);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) start_delay2 |-> !active || word == 2'd3)
      else $error("output %0d started a transfer over the running one", d);
`endif
  end

endmodule
