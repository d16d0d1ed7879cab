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

  // CRC-32 over one 128-bit word, bit 127 first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [127:0] word);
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

  // CRC-16 over bits 127:16 of a header or control word
  function automatic logic [15:0] crc16_word(input logic [127:0] word);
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

endpackage
