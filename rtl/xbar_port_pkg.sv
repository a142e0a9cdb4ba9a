// Cell format, lane marker and CRC functions shared by the port units
package xbar_port_pkg;

  // Lane marker, lane number in the low two bits
  localparam logic [31:0] LANE_MARKER = 32'h7E5A_C300;

  // Cell types
  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_IDLE = 2'b10;

  // Header fields common to both directions
  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_RESYNC     = 2;
  localparam int HDR_PORT_LSB   = 3;
  localparam int HDR_CHECK_LSB  = 56;

  // Header from the line card
  localparam int HDR_SDEST_LSB  = 6;
  localparam int HDR_SENT_LSB   = 9;
  localparam int HDR_RET_LSB    = 13;
  localparam int HDR_RECV_LSB   = 21;

  // Header to the line card
  localparam int HDR_FREED_LSB  = 6;
  localparam int HDR_TX_SENT_LSB = 38;

  // Received counts in a resync idle cell, word 0
  localparam int RESYNC_RECEIVED_LSB = 64;

  // CRC-32 field of word 3
  localparam int CRC_LSB = 96;

  // Reflected Ethernet CRC-32
  localparam logic [31:0] CRC32_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;

  // Register value after a whole cell with a correct CRC-32 in word 3
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // Bit-serial definitions, used only to build the masks below
  function automatic logic [31:0] crc32_serial(logic [31:0] state, logic [127:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 128; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ CRC32_POLY;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_unshift_serial(logic [31:0] state);
    logic [31:0] previous;
    previous = state;
    for (int i = 0; i < 32; i++) begin
      if (previous[31]) begin
        previous = ((previous ^ CRC32_POLY) << 1) | 32'd1;
      end else begin
        previous = previous << 1;
      end
    end
    return previous;
  endfunction

  function automatic logic [7:0] header_check_serial(logic [55:0] header);
    logic [7:0] check;
    check = '0;
    for (int i = 55; i >= 0; i--) begin
      if (check[7] ^ header[i]) begin
        check = (check << 1) ^ 8'h07;
      end else begin
        check = check << 1;
      end
    end
    return check;
  endfunction

  // Masks: bit i of row j is set when input bit i enters output bit j
  function automatic logic [31:0][127:0] crc32_data_masks();
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    for (int i = 0; i < 128; i++) begin
      column = crc32_serial('0, 128'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] crc32_state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_serial(32'(1) << i, '0);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] crc32_unshift_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_unshift_serial(32'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [7:0][55:0] header_check_masks();
    logic [7:0][55:0] masks;
    logic [7:0]       column;
    for (int i = 0; i < 56; i++) begin
      column = header_check_serial(56'(1) << i);
      for (int j = 0; j < 8; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][127:0] CRC32_DATA_MASKS = crc32_data_masks();
  localparam logic [31:0][31:0] CRC32_STATE_MASKS = crc32_state_masks();
  localparam logic [31:0][31:0] CRC32_UNSHIFT_MASKS = crc32_unshift_masks();
  localparam logic [7:0][55:0] HEADER_CHECK_MASKS = header_check_masks();

  // Register after one 128-bit word from state 0 (the word's term)
  function automatic logic [31:0] crc32_term(logic [127:0] data);
    logic [31:0] term;
    for (int j = 0; j < 32; j++) begin
      term[j] = ^(data & CRC32_DATA_MASKS[j]);
    end
    return term;
  endfunction

  // Register after 128 zero bits; with crc32_term this gives one word's update
  function automatic logic [31:0] crc32_advance(logic [31:0] state);
    logic [31:0] next;
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(state & CRC32_STATE_MASKS[j]);
    end
    return next;
  endfunction

  // Undo 32 steps of zero input. The egress feeds word 3 with its CRC field
  // cleared through the same 128-bit update as the other words, and this
  // recovers the register as it stood after bit 95.
  function automatic logic [31:0] crc32_unshift32(logic [31:0] state);
    logic [31:0] previous;
    for (int j = 0; j < 32; j++) begin
      previous[j] = ^(state & CRC32_UNSHIFT_MASKS[j]);
    end
    return previous;
  endfunction

  // Header check: CRC-8, polynomial 0x07, bit 55 first
  function automatic logic [7:0] header_check(logic [55:0] header);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(header & HEADER_CHECK_MASKS[j]);
    end
    return check;
  endfunction

  localparam logic [31:0] CRC32_START = crc32_serial(CRC32_INIT, '0);

endpackage
