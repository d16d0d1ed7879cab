// ============================================================================
// tb_chunker.sv : expected chunking of router rows and commands
// ============================================================================

package tb_chunker_pkg;

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;

  class tb_chunker;
    tb_scoreboard board;

    // Configuration as the engine must hold it
    int          rows_per_chunk;
    logic [1:0]  map_port  [32];
    logic [2:0]  map_index [32];
    logic [31:0] window_base;
    logic [31:0] window_previous;
    longint      window_changed;
    int          replay_timeout;
    longint      timeout_changed;

    // Open chunk per destination, with the limit it was opened under
    tb_chunk     open_chunk [PORTS];
    int          open_limit [PORTS];
    int          closed_total = 0;

    function new(tb_scoreboard scoreboard);
      board = scoreboard;
      reset();
    endfunction

    function void reset();
      rows_per_chunk  = 16;
      window_base     = '0;
      window_previous = '0;
      window_changed  = -1;
      replay_timeout  = 2048;
      timeout_changed = -1;
      for (int e = 0; e < 32; e++) begin
        map_port[e]  = 2'(e / 8);
        map_index[e] = 3'(e % 8);
      end
      for (int p = 0; p < PORTS; p++) begin
        open_chunk[p] = null;
        open_limit[p] = 0;
      end
    endfunction

    function void close(int port);
      if (open_chunk[port] != null) begin
        board.expect_chunk(open_chunk[port]);
        open_chunk[port] = null;
        closed_total++;
      end
    endfunction

    // ========================================================================
    // Router rows
    // ========================================================================

    function void row(logic [4:0] expert, logic last, logic [511:0] data);
      int port;
      port = int'(map_port[expert]);
      if (open_chunk[port] == null) begin
        open_chunk[port] = new(port);
        open_limit[port] = rows_per_chunk;
        board.slots_held++;
      end
      open_chunk[port].add_row(data, map_index[expert]);
      if (open_chunk[port].rows >= open_limit[port]) begin
        close(port);
      end
      if (last) begin
        for (int p = 0; p < PORTS; p++) begin
          close(p);
        end
      end
    endfunction

    // ========================================================================
    // Commands, applied after a row accepted in the same cycle
    // ========================================================================

    function void command(logic [63:0] data, longint cycle);
      case (data[63:60])
        4'd1: begin
          window_previous = window_base;
          window_base     = {data[31:10], 10'h0};
          window_changed  = cycle;
        end
        4'd2: begin
          if (data[0] == 1'b0 && data[4:0] >= 5'd2 && data[4:0] <= 5'd16) begin
            rows_per_chunk = int'(data[4:0]);
          end
        end
        4'd3: begin
          for (int i = 0; i < 8; i++) begin
            map_port[8 * int'(data[41:40]) + i]  = data[5*i+3 +: 2];
            map_index[8 * int'(data[41:40]) + i] = data[5*i +: 3];
          end
        end
        4'd4: begin
          for (int p = 0; p < PORTS; p++) begin
            if (data[p]) begin
              close(p);
            end
          end
        end
        4'd5: begin
          if (data[15:0] >= 16'd256) begin
            replay_timeout  = int'(data[15:0]);
            timeout_changed = cycle;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function int experts_of_port(int port, ref int list [$]);
      list.delete();
      for (int e = 0; e < 32; e++) begin
        if (int'(map_port[e]) == port) begin
          list.push_back(e);
        end
      end
      return list.size();
    endfunction

  endclass

endpackage
