// ============================================================================
// a2a_pkg.sv : link word formats and check functions
// ============================================================================

package a2a_pkg;

  // Word types
  localparam logic [7:0] TYPE_HEADER  = 8'hC1;
  localparam logic [7:0] TYPE_IDLE    = 8'hC2;
  localparam logic [7:0] TYPE_REQUEST = 8'hC3;
  localparam logic [7:0] TYPE_CONFIRM = 8'hC4;

  // Alignment marker, the same on both lanes
  localparam logic [63:0] MARKER = 64'hF0E1_D2C3_B4A5_9687;

  // Control-word run that no frame can imitate
  localparam int SYNC_RUN = 67;

  // Polynomials
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [15:0] CRC16_POLY = 16'h1021;

  // CRC-32 over one 128-bit word, bit 127 first, one bit at a time
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [127:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 127; i >= 0; i--) begin
      if (c[31] ^ word[i]) begin
        c = {c[30:0], 1'b0} ^ CRC32_POLY;
      end else begin
        c = {c[30:0], 1'b0};
      end
    end
    return c;
  endfunction

  // CRC-16 over bits 127:16, one bit at a time
  function automatic logic [15:0] crc16_serial(input logic [127:0] word);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 127; i >= 16; i--) begin
      if (c[15] ^ word[i]) begin
        c = {c[14:0], 1'b0} ^ CRC16_POLY;
      end else begin
        c = {c[14:0], 1'b0};
      end
    end
    return c;
  endfunction

  // Parity masks
  // Each result bit is the parity of a fixed set of input bits. Building the
  // step from these masks gives balanced XOR trees, where the serial loop
  // leaves synthesis a chain over 128 bits.
  typedef logic [31:0][159:0] crc32_masks_t;
  typedef logic [15:0][111:0] crc16_masks_t;

  function automatic crc32_masks_t crc32_masks();
    crc32_masks_t masks;
    logic [31:0]  unit;
    masks = '0;
    for (int k = 0; k < 160; k++) begin
      if (k < 128) begin
        unit = crc32_serial(32'h0, 128'h1 << k);
      end else begin
        unit = crc32_serial(32'h1 << (k - 128), 128'h0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = unit[j];
      end
    end
    return masks;
  endfunction

  function automatic crc16_masks_t crc16_masks();
    crc16_masks_t masks;
    logic [15:0]  unit;
    logic [15:0]  base;
    masks = '0;
    base = crc16_serial(128'h0);
    for (int k = 0; k < 112; k++) begin
      unit = crc16_serial(128'h1 << (k + 16)) ^ base;
      for (int j = 0; j < 16; j++) begin
        masks[j][k] = unit[j];
      end
    end
    return masks;
  endfunction

  localparam crc32_masks_t CRC32_MASKS = crc32_masks();
  localparam crc16_masks_t CRC16_MASKS = crc16_masks();
  localparam logic [15:0]  CRC16_BASE  = crc16_serial(128'h0);

  // CRC-32 over one 128-bit word, bit 127 first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [127:0] word);
    logic [31:0] c;
    for (int j = 0; j < 32; j++) begin
      c[j] = ^({crc, word} & CRC32_MASKS[j]);
    end
    return c;
  endfunction

  // CRC-16 over bits 127:16 of a header or control word
  function automatic logic [15:0] crc16_word(input logic [127:0] word);
    logic [15:0] c;
    for (int j = 0; j < 16; j++) begin
      c[j] = CRC16_BASE[j] ^ (^(word[127:16] & CRC16_MASKS[j]));
    end
    return c;
  endfunction

endpackage
