// ============================================================================
// tb_pkg.sv : link words, checks and chunk records
// ============================================================================

package tb_pkg;

  // ==========================================================================
  // Link constants
  // ==========================================================================

  localparam logic [7:0]   WORD_HEADER  = 8'hC1;
  localparam logic [7:0]   WORD_IDLE    = 8'hC2;
  localparam logic [7:0]   WORD_REQUEST = 8'hC3;
  localparam logic [7:0]   WORD_CONFIRM = 8'hC4;
  localparam logic [63:0]  MARKER_LANE  = 64'hF0E1_D2C3_B4A5_9687;
  localparam logic [127:0] MARKER_WORD  = {MARKER_LANE, MARKER_LANE};

  localparam int SYNC_RUN       = 67;
  localparam int MARKER_SPACING = 1024;
  localparam int MAX_UNACKED    = 8;
  localparam int RECEIVE_QUOTA  = 8;
  localparam int SLOTS          = 32;
  localparam int PORTS          = 4;
  localparam int LANES          = 8;
  localparam int MAX_ROWS       = 16;

  // ==========================================================================
  // Time and error reporting
  // ==========================================================================

  int error_count = 0;
  int error_limit = 20;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void bench_error(string message);
    error_count++;
    $display("BENCH ERROR %0.3f ns: %s", now_ns(), message);
  endfunction

  function automatic void bench_note(string message);
    $display("%10.3f ns  %s", now_ns(), message);
  endfunction

  // ==========================================================================
  // Check codes
  // ==========================================================================

  function automatic logic [15:0] crc16_of(logic [127:0] word);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 127; i >= 16; i--) begin
      crc = (crc[15] ^ word[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_add(logic [31:0] crc, logic [127:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 127; i >= 0; i--) begin
      value = (value[31] ^ word[i]) ? ({value[30:0], 1'b0} ^ 32'h04C1_1DB7) : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  // ==========================================================================
  // Header and control words
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  seq;
    logic [7:0]  ack;
    logic [7:0]  credit;
    logic [1:0]  nack;
    logic        renumber;
    logic [4:0]  rows;
    logic [39:0] counts;
  } link_fields_t;

  function automatic logic [127:0] control_word(link_fields_t fields);
    logic [127:0] word;
    word = {fields.kind, fields.seq, fields.ack, fields.credit, fields.nack, fields.renumber,
            fields.rows, fields.counts, 32'h0, 16'h0};
    word[15:0] = crc16_of(word);
    return word;
  endfunction

  function automatic link_fields_t fields_of(logic [127:0] word);
    link_fields_t fields;
    fields.kind     = word[127:120];
    fields.seq      = word[119:112];
    fields.ack      = word[111:104];
    fields.credit   = word[103:96];
    fields.nack     = word[95:94];
    fields.renumber = word[93];
    fields.rows     = word[92:88];
    fields.counts   = word[87:48];
    return fields;
  endfunction

  // Valid header or control word: known bits, a known type and a good check
  function automatic bit is_link_word(logic [127:0] word);
    if ($isunknown(word)) begin
      return 0;
    end
    if (word[127:120] < WORD_HEADER || word[127:120] > WORD_CONFIRM) begin
      return 0;
    end
    return word[15:0] == crc16_of(word);
  endfunction

  function automatic bit is_marker(logic [127:0] word);
    return word === MARKER_WORD;
  endfunction

  // ==========================================================================
  // Sequence numbers, modulo 256 within a window of 128
  // ==========================================================================

  function automatic int seq_distance(logic [7:0] from_seq, logic [7:0] to_seq);
    logic [7:0] delta;
    delta = to_seq - from_seq;
    return (delta < 8'd128) ? int'(delta) : int'(delta) - 256;
  endfunction

  function automatic bit seq_at_or_below(logic [7:0] seq, logic [7:0] limit);
    return seq_distance(seq, limit) >= 0;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] row();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Chunk record
  // ==========================================================================

  class tb_chunk;
    int           port;
    int           tag;
    int           rows;
    logic [511:0] data   [MAX_ROWS];
    logic [2:0]   expert [MAX_ROWS];
    bit           maybe_lost = 1'b0;
    bit           delivered  = 1'b0;
    int           sendings   = 0;
    real          check_lane0 [$];
    real          check_lane1 [$];
    real          check_period [$];

    function new(int port_index);
      port = port_index;
      tag  = -1;
      rows = 0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        data[r]   = '0;
        expert[r] = '0;
      end
    endfunction

    function void add_row(logic [511:0] row_data, logic [2:0] row_expert);
      data[rows]   = row_data;
      expert[rows] = row_expert;
      rows++;
    endfunction

    function logic [39:0] counts();
      logic [39:0] value;
      value = '0;
      for (int r = 0; r < rows; r++) begin
        value[5*expert[r] +: 5] = value[5*expert[r] +: 5] + 5'd1;
      end
      return value;
    endfunction

    function logic [47:0] experts();
      logic [47:0] value;
      value = '0;
      for (int r = 0; r < rows; r++) begin
        value[3*r +: 3] = expert[r];
      end
      return value;
    endfunction

    function int data_words();
      return 8 * ((rows + 1) / 2);
    endfunction

    function logic [127:0] data_word(int index);
      int row;
      row = index / 4;
      if (row >= rows) begin
        return '0;
      end
      return data[row][128*(index % 4) +: 128];
    endfunction

    function logic [127:0] header_word(logic [7:0] seq, logic [7:0] ack, logic [7:0] credit,
                                       logic [1:0] nack);
      link_fields_t fields;
      fields.kind     = WORD_HEADER;
      fields.seq      = seq;
      fields.ack      = ack;
      fields.credit   = credit;
      fields.nack     = nack;
      fields.renumber = 1'b0;
      fields.rows     = 5'(rows);
      fields.counts   = counts();
      return control_word(fields);
    endfunction

    // Check word with its CRC-32 field still zero
    function logic [127:0] check_word_body();
      return {experts(), 48'h0, 32'h0};
    endfunction

    function bit same_as(tb_chunk other);
      if (other.rows != rows) begin
        return 0;
      end
      for (int r = 0; r < rows; r++) begin
        if (other.data[r] !== data[r] || other.expert[r] !== expert[r]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function tb_chunk copy(int port_index);
      tb_chunk twin;
      twin = new(port_index);
      twin.tag = tag;
      for (int r = 0; r < rows; r++) begin
        twin.add_row(data[r], expert[r]);
      end
      return twin;
    endfunction

    function string describe();
      return $sformatf("port %0d tag %0d rows %0d row0 %h", port, tag, rows, data[0][63:0]);
    endfunction
  endclass

endpackage
