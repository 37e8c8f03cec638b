// Link port constants and helper functions
package link_pkg;

  // FIFO entry fields: {code1, code0, word1, word0}
  localparam int ENTRY_WIDTH = 72;

  // reason carried in the data of an ABORT entry written by the 150 MHz side
  localparam logic [1:0] END_ABORT    = 2'd0;
  localparam logic [1:0] END_OVERSIZE = 2'd1;
  localparam logic [1:0] END_OVERFLOW = 2'd2;

  // event offsets from EVENT_BASE
  localparam logic [2:0] EV_RX_CRC      = 3'd0;
  localparam logic [2:0] EV_RX_ABORT    = 3'd1;
  localparam logic [2:0] EV_RX_OVERSIZE = 3'd2;
  localparam logic [2:0] EV_RX_OVERFLOW = 3'd3;
  localparam logic [2:0] EV_RX_SCRUB    = 3'd5;
  localparam logic [2:0] EV_TX_ABORT    = 3'd6;

  // Ethernet CRC-32, reflected form of 0x04C11DB7
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Bit-serial reference, used only to build the matrices below
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data, input int bits);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < bits; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return c;
  endfunction

  // The CRC is linear, so a step over n bits is a constant matrix applied to
  // the register. Column j is the image of bit j.
  typedef logic [31:0][31:0] crc_matrix_t;

  function automatic crc_matrix_t crc_register_matrix(input int bits);
    crc_matrix_t m;
    for (int j = 0; j < 32; j++) m[j] = crc_serial(32'(1) << j, 64'd0, bits);
    return m;
  endfunction

  localparam crc_matrix_t CRC_REG8  = crc_register_matrix(8);
  localparam crc_matrix_t CRC_REG32 = crc_register_matrix(32);
  localparam crc_matrix_t CRC_REG64 = crc_register_matrix(64);

  function automatic logic [31:0] crc_apply(input crc_matrix_t m, input logic [31:0] x);
    logic [31:0] r;
    r = '0;
    for (int j = 0; j < 32; j++) r ^= x[j] ? m[j] : 32'h0;
    return r;
  endfunction

  // The dense steps share four-input XOR terms, one LUT4 each, which saves
  // about a third of their logic. The tables come from flow/crc_terms.py and are
  // checked against the matrices below.
  localparam int CRC_TERMS = 28;

  typedef logic [CRC_TERMS-1:0][31:0] crc_terms_t;
  typedef struct packed {
    logic [CRC_TERMS-1:0] shared;
    logic [31:0]          inputs;
  } crc_row_t;
  typedef crc_row_t [31:0] crc_rows_t;

  localparam crc_terms_t CRC_SHARED32_TERMS = {
    32'h00000000,
    32'h00000000,
    32'h00000000,
    32'h00000000,
    32'h01C10000,
    32'h04042080,
    32'h0A000840,
    32'h08004120,
    32'h22080010,
    32'h04400101,
    32'h00000870,
    32'h04048008,
    32'h20004408,
    32'h40100104,
    32'h00442002,
    32'hC2040000,
    32'h11000240,
    32'h00488008,
    32'h00002812,
    32'h000000CA,
    32'h00800206,
    32'h00200188,
    32'hC0004001,
    32'h23020000,
    32'h0C000480,
    32'h00910004,
    32'h10003001,
    32'h00400025
  };
  localparam crc_rows_t CRC_SHARED32_ROWS = {
    {28'h0000101, 32'h82288000},
    {28'h0001400, 32'h01104090},
    {28'h0002030, 32'h008080A0},
    {28'h0800002, 32'h60224050},
    {28'h0200006, 32'hA0080082},
    {28'h0001008, 32'h1120180C},
    {28'h0000090, 32'h4C100C40},
    {28'h0000840, 32'hA4818404},
    {28'h0000020, 32'h18B80308},
    {28'h0404000, 32'h28480000},
    {28'h0010001, 32'hB0021000},
    {28'h0020420, 32'h18030080},
    {28'h0082028, 32'h00010000},
    {28'h0010012, 32'h40200240},
    {28'h0100014, 32'h10001800},
    {28'h0800208, 32'h10088000},
    {28'h0000088, 32'h800C5020},
    {28'h0040200, 32'h42060240},
    {28'h0000050, 32'h00011421},
    {28'h0000804, 32'h00008890},
    {28'h0100400, 32'h00800442},
    {28'h0400001, 32'h00204210},
    {28'h0000001, 32'h801AB190},
    {28'h0001001, 32'h0001D810},
    {28'h0008200, 32'h41228000},
    {28'h0008006, 32'h00000200},
    {28'h0200042, 32'h80000220},
    {28'h0024008, 32'h01001000},
    {28'h0080100, 32'h04800E20},
    {28'h0000801, 32'h02040518},
    {28'h00000C0, 32'h09020030},
    {28'h0040104, 32'h00000010}
  };
  localparam crc_terms_t CRC_SHARED64_TERMS = {
    32'h00000000,
    32'h00000000,
    32'h00000000,
    32'h00311000,
    32'h00340800,
    32'h48008800,
    32'h91000400,
    32'h21020010,
    32'h00081110,
    32'h00000650,
    32'h00120808,
    32'h34000004,
    32'h00014044,
    32'h02488000,
    32'hC0800200,
    32'h040080C0,
    32'h00080304,
    32'h0000110C,
    32'h00204082,
    32'h0A000820,
    32'h12002008,
    32'h40084002,
    32'h01802001,
    32'h00402280,
    32'h80008420,
    32'h00050060,
    32'h00021011,
    32'h0000090A
  };
  localparam crc_rows_t CRC_SHARED64_ROWS = {
    {28'h0000808, 32'h24052009},
    {28'h00000C2, 32'h240104A0},
    {28'h0280100, 32'h04000040},
    {28'h0002100, 32'h05040498},
    {28'h0004024, 32'h40020010},
    {28'h0000802, 32'h05E06400},
    {28'h1000011, 32'h02840000},
    {28'h0020014, 32'hA5201000},
    {28'h0802082, 32'h24000040},
    {28'h0200500, 32'h605B0000},
    {28'h0000021, 32'hD82000B0},
    {28'h0080014, 32'h48908000},
    {28'h0008012, 32'h00200C00},
    {28'h1000009, 32'h00002240},
    {28'h0000808, 32'h40105891},
    {28'h0040001, 32'h600C6080},
    {28'h0001000, 32'h900B1000},
    {28'h0400004, 32'h02004000},
    {28'h0100008, 32'h04006000},
    {28'h0002080, 32'h00015010},
    {28'h0400400, 32'h21402000},
    {28'h0010200, 32'h00801C00},
    {28'h0014005, 32'h08100000},
    {28'h0100280, 32'h08010300},
    {28'h0001420, 32'h98110000},
    {28'h0001140, 32'h00C01004},
    {28'h000C001, 32'h01200210},
    {28'h0000228, 32'h0014010C},
    {28'h0000052, 32'h00900044},
    {28'h0000005, 32'h20683001},
    {28'h080000A, 32'h10000084},
    {28'h0060040, 32'h08010000}
  };

  function automatic logic [31:0] crc_shared(input crc_terms_t terms, input crc_rows_t rows,
                                             input logic [31:0] x);
    logic [CRC_TERMS-1:0] t;
    logic [31:0]          r;
    for (int k = 0; k < CRC_TERMS; k++) t[k] = ^(x & terms[k]);
    for (int i = 0; i < 32; i++) r[i] = ^(x & rows[i].inputs) ^ ^(t & rows[i].shared);
    return r;
  endfunction

  function automatic bit crc_shared_exact(input crc_terms_t terms, input crc_rows_t rows,
                                          input crc_matrix_t m);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] row;
      row = rows[i].inputs;
      for (int k = 0; k < CRC_TERMS; k++) if (rows[i].shared[k]) row ^= terms[k];
      for (int j = 0; j < 32; j++) if (row[j] != m[j][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  localparam bit CRC_SHARED_EXACT =
    crc_shared_exact(CRC_SHARED32_TERMS, CRC_SHARED32_ROWS, CRC_REG32) &&
    crc_shared_exact(CRC_SHARED64_TERMS, CRC_SHARED64_ROWS, CRC_REG64);

  // Up to 32 data bits enter the register by XOR ahead of the step, so a
  // byte step is crc_reg8(crc ^ byte) and a 64-bit step is
  // crc_reg64(crc ^ data[31:0]) ^ crc_reg32(data[63:32]).
  function automatic logic [31:0] crc_reg8(input logic [31:0] x);
    return crc_apply(CRC_REG8, x);
  endfunction

  function automatic logic [31:0] crc_reg32(input logic [31:0] x);
    return crc_shared(CRC_SHARED32_TERMS, CRC_SHARED32_ROWS, x);
  endfunction

  function automatic logic [31:0] crc_reg64(input logic [31:0] x);
    return crc_shared(CRC_SHARED64_TERMS, CRC_SHARED64_ROWS, x);
  endfunction

  function automatic logic [11:0] to_gray(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] from_gray(input logic [11:0] gray);
    logic [11:0] value;
    for (int i = 0; i < 12; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

endpackage
