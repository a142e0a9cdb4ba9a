// Central arbiter with the per-output credit counters
//
// Each output grants one requesting input a cycle by round robin, and only while
// its counter holds a credit for a free cell of its output buffer. The grant takes
// the credit and reserves the output in the same edge, so no second input can be
// granted against it. Each input accepts one of its grants in the next cycle, again
// by round robin, and a declined grant gives its credit and its output back. Grant
// and accept overlap the last two cycles of a transfer, so every input and output
// can start a transfer every four cycles.
module xbar_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // cells committed to the VOQs, per input
  input  logic [7:0]      commit,
  input  logic [7:0][2:0] commit_voq,

  // cells freed in the output buffers, per output
  input  logic [7:0]      credit_return,

  // transfer starts, per input and per output
  output logic [7:0]      input_start,
  output logic [7:0][2:0] input_voq,
  output logic [7:0]      output_start,
  output logic [7:0][2:0] output_source
);

  localparam logic [5:0] CREDITS = 6'd32;

  function automatic logic [7:0] lowest_set(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  // Serve the lowest set bit above the last one served, else the lowest.
  function automatic logic [7:0] round_robin(input logic [7:0] bits, input logic [7:0] upper_mask);
    logic [7:0] upper;
    upper = bits & upper_mask;
    if (|upper) begin
      return lowest_set(upper);
    end
    return lowest_set(bits);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++) begin
      if (onehot[k]) begin
        index = index | 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] above(input logic [2:0] index);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[k] = 3'(k) > index;
    end
    return mask;
  endfunction

  // Cells queued per VOQ and not yet started, [input][output]
  logic [7:0][7:0][2:0] queued;
  logic [7:0][7:0]      queued_nonzero;

  // Grant and accept state
  logic [7:0][7:0]      grant_q;          // [output][input], grant made last cycle
  logic [7:0][7:0]      grant_mask;       // [output][input]
  logic [7:0][7:0]      accept_mask;      // [input][output]
  logic [7:0]           input_hold;
  logic [7:0]           output_hold;
  logic [7:0]           decline_q;
  logic [7:0]           credit_counted;
  logic [7:0][5:0]      credit;

  logic [7:0][7:0]      offer;            // [input][output], grant_q transposed
  logic [7:0]           input_open;
  logic [7:0]           output_open;
  logic [7:0]           output_enable;
  logic [7:0][7:0]      request;          // [output][input]
  logic [7:0][7:0]      grant;            // [output][input]
  logic [7:0]           grant_any;
  logic [7:0][7:0]      accept;           // [input][output]
  logic [7:0][7:0]      accept_column;    // [output][input]
  logic [7:0]           accepted;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) begin
        offer[i][d] = grant_q[d][i];
      end
    end
  end

  // Inputs and outputs free for a grant
  // An input that holds a grant now accepts one of them this cycle, and one that
  // accepted in either of the last two cycles is still reading its cell, so none
  // of these can take a new grant. An output stays reserved from its grant until
  // the last two cycles of the transfer, or for one cycle after a decline.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      input_open[i] = !(|offer[i]) && !input_start[i] && !input_hold[i];
    end
    for (int d = 0; d < 8; d++) begin
      output_open[d] = !(|grant_q[d]) && !output_start[d] && !output_hold[d];
      output_enable[d] = output_open[d] && (credit[d] != 6'd0);
    end
  end

  // Grant
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < 8; i++) begin
        request[d][i] = queued_nonzero[i][d] && input_open[i];
      end
      grant_any[d] = output_enable[d] && (|request[d]);
      grant[d] = output_enable[d] ? round_robin(request[d], grant_mask[d]) : 8'd0;
    end
  end

  // Accept
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      accept[i] = round_robin(offer[i], accept_mask[i]);
    end
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < 8; i++) begin
        accept_column[d][i] = accept[i][d];
      end
      accepted[d] = |accept_column[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      input_start <= '0;
      input_voq <= '0;
      input_hold <= '0;
      output_start <= '0;
      output_source <= '0;
      output_hold <= '0;
      decline_q <= '0;
      credit_counted <= '0;
    end else begin
      grant_q <= grant;
      for (int i = 0; i < 8; i++) begin
        input_start[i] <= |offer[i];
        input_voq[i] <= encode(accept[i]);
      end
      input_hold <= input_start;
      for (int d = 0; d < 8; d++) begin
        output_start[d] <= accepted[d];
        output_source[d] <= encode(grant_q[d]);
        decline_q[d] <= (|grant_q[d]) && !accepted[d];
      end
      output_hold <= output_start;
      credit_counted <= credit_return;
    end
  end

  // Round-robin pointers
  // Both move past the pair only when the transfer starts, so a declined grant
  // leaves its output pointing at the same input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_mask <= '0;
      accept_mask <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (output_start[d]) begin
          grant_mask[d] <= above(output_source[d]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (input_start[i]) begin
          accept_mask[i] <= above(input_voq[i]);
        end
      end
    end
  end

  // VOQ counts
  for (genvar i = 0; i < 8; i++) begin : g_input
    for (genvar d = 0; d < 8; d++) begin : g_voq
      logic       arrive;
      logic       leave;
      logic [2:0] queued_next;

      assign arrive = commit[i] && (commit_voq[i] == 3'(d));
      assign leave = input_start[i] && (input_voq[i] == 3'(d));

      always_comb begin
        queued_next = queued[i][d];
        if (arrive && !leave) begin
          queued_next = queued[i][d] + 3'd1;
        end else if (leave && !arrive) begin
          queued_next = queued[i][d] - 3'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queued[i][d] <= '0;
          queued_nonzero[i][d] <= 1'b0;
        end else begin
          queued[i][d] <= queued_next;
          queued_nonzero[i][d] <= arrive || (leave ? queued[i][d] > 3'd1 : queued_nonzero[i][d]);
        end
      end
    end
  end

  // Credit counters
  // Both sums come from registers, so the late grant only picks one of them.
  for (genvar d = 0; d < 8; d++) begin : g_output
    logic [5:0] returned;
    logic [5:0] credit_kept;
    logic [5:0] credit_taken;

    assign returned = 6'(decline_q[d]) + 6'(credit_counted[d]);
    assign credit_kept = credit[d] + returned;
    assign credit_taken = credit[d] + returned - 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[d] <= CREDITS;
      end else begin
        credit[d] <= grant_any[d] ? credit_taken : credit_kept;
      end
    end
  end

// Checked from 100 ns on, since gate-level runs start from a random state and
// every bench run holds its resets over that time.
`ifndef SYNTHESIS
  // Uncontended request: the only one at its output and its input's only one
  logic [7:0] row_single;
  logic [7:0] solo_request;
  logic [7:0][7:0] solo_source;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] row;
      for (int d = 0; d < 8; d++) begin
        row[d] = request[d][i];
      end
      row_single[i] = $onehot(row);
    end
    for (int d = 0; d < 8; d++) begin
      solo_request[d] = output_enable[d] && $onehot(request[d]) && (|(request[d] & row_single));
      solo_source[d] = request[d];
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_output_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) credit[d] <= CREDITS)
      else $error("output %0d credit count %0d above %0d", d, credit[d], CREDITS);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) grant_any[d] |-> credit[d] != 6'd0)
      else $error("output %0d granted without credit", d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) $onehot0(grant_q[d]))
      else $error("output %0d granted two inputs", d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) $onehot0(accept_column[d]))
      else $error("output %0d accepted by two inputs", d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
        output_start[d] |-> !$past(output_start[d], 1) && !$past(output_start[d], 2) && !$past(output_start[d], 3))
      else $error("output %0d started two transfers within four cycles", d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) (output_enable[d] && (|request[d])) |=> (|grant_q[d]))
      else $error("output %0d did not grant in one cycle", d);
  end

  for (genvar i = 0; i < 8; i++) begin : g_input_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
        input_start[i] |-> !$past(input_start[i], 1) && !$past(input_start[i], 2) && !$past(input_start[i], 3))
      else $error("input %0d started two transfers within four cycles", i);
    for (genvar d = 0; d < 8; d++) begin : g_voq_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) queued[i][d] <= 3'd4)
        else $error("VOQ %0d of input %0d holds more than four cells", d, i);
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) (input_start[i] && input_voq[i] == 3'(d)) |-> queued_nonzero[i][d])
        else $error("input %0d started a transfer from empty VOQ %0d", i, d);
    end
  end
`endif

endmodule
