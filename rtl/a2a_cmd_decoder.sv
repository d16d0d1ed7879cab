// ============================================================================
// a2a_cmd_decoder.sv : command channel and configuration registers
// ============================================================================

module a2a_cmd_decoder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [63:0]      cmd_data,

  output logic [21:0]      rcv_base,
  output logic [15:0]      cfg_timeout,

  // Settings for a row accepted in the previous cycle, with every command
  // accepted before that row
  output logic [4:0]       rows_per_chunk,
  output logic [31:0][4:0] expert_map,

  // Valid in the cycle after acceptance, with the rows accepted up to then
  output logic             close_valid,
  output logic [3:0]       close_mask
);

  // ==========================================================================
  // Command types and reset values
  // ==========================================================================

  localparam logic [3:0]  CMD_WINDOW  = 4'd1;
  localparam logic [3:0]  CMD_CHUNK   = 4'd2;
  localparam logic [3:0]  CMD_EXPERT  = 4'd3;
  localparam logic [3:0]  CMD_CLOSE   = 4'd4;
  localparam logic [3:0]  CMD_LINK    = 4'd5;

  localparam logic [4:0]  ROWS_RESET    = 5'd16;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2048;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        ready_q;
  logic        cmd_valid_q;
  logic [3:0]  cmd_type_q;
  logic [41:0] cmd_fields_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      ready_q     <= 1'b1;
      cmd_valid_q <= cmd_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    cmd_type_q   <= cmd_data[63:60];
    cmd_fields_q <= cmd_data[41:0];
  end

  assign cmd_ready = ready_q;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       is_window;
  logic       is_chunk;
  logic       is_expert;
  logic       is_link;
  logic [4:0] chunk_rows;
  logic       chunk_ok;
  logic       link_ok;
  logic [1:0] expert_group;

  assign is_window    = cmd_valid_q & (cmd_type_q == CMD_WINDOW);
  assign is_chunk     = cmd_valid_q & (cmd_type_q == CMD_CHUNK);
  assign is_expert    = cmd_valid_q & (cmd_type_q == CMD_EXPERT);
  assign is_link      = cmd_valid_q & (cmd_type_q == CMD_LINK);
  assign close_valid  = cmd_valid_q & (cmd_type_q == CMD_CLOSE);
  assign close_mask   = cmd_fields_q[3:0];

  // Even values 2 to 16 only
  assign chunk_rows   = cmd_fields_q[4:0];
  assign chunk_ok     = !chunk_rows[0] && (chunk_rows >= 5'd2) && (chunk_rows <= 5'd16);

  // 256 cycles or more
  assign link_ok      = |cmd_fields_q[15:8];

  assign expert_group = cmd_fields_q[41:40];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [21:0]      rcv_base_q;
  logic [4:0]       rows_q;
  logic [15:0]      timeout_q;
  logic [31:0][4:0] map_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcv_base_q <= '0;
      rows_q     <= ROWS_RESET;
      timeout_q  <= TIMEOUT_RESET;
    end else begin
      if (is_window) begin
        rcv_base_q <= cmd_fields_q[31:10];
      end
      if (is_chunk && chunk_ok) begin
        rows_q <= chunk_rows;
      end
      if (is_link && link_ok) begin
        timeout_q <= cmd_fields_q[15:0];
      end
    end
  end

  // Reset map sends expert e to port e / 8 with remote index e mod 8
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (!rst_n) begin
        map_q[e] <= 5'(e);
      end else if (is_expert && (expert_group == 2'(e / 8))) begin
        map_q[e] <= cmd_fields_q[5 * (e % 8) +: 5];
      end
    end
  end

  // A command is seen here from the second cycle after its acceptance. A
  // row is looked up in the cycle after its own acceptance, so it sees every
  // command accepted before it and none of its own cycle.
  assign rcv_base       = rcv_base_q;
  assign cfg_timeout    = timeout_q;
  assign rows_per_chunk = rows_q;
  assign expert_map     = map_q;

endmodule
