// ============================================================================
// tb_router.sv : expert router and command source model
// ============================================================================

module tb_router (
  input  logic         core_clk,
  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [511:0] rt_data,
  output logic [4:0]   rt_expert,
  output logic         rt_last,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data
);

  import tb_pkg::*;
  import tb_env_pkg::*;

  tb_random random;
  int       next_port          = 0;
  int       serial             = 0;
  bit       row_from_trace     = 1'b0;
  bit       command_from_trace = 1'b0;
  bit       command_from_queue = 1'b0;

  initial begin
    rt_valid  = 1'b0;
    rt_data   = '0;
    rt_expert = '0;
    rt_last   = 1'b0;
    cmd_valid = 1'b0;
    cmd_data  = '0;
  end

  function automatic logic [4:0] pick_expert();
    int list [$];
    int port;
    int expert;
    if (router.pattern == IN_ORDER && router.expert_order.size() > 0) begin
      expert             = router.expert_order[router.order_index % router.expert_order.size()];
      router.order_index = router.order_index + 1;
      return 5'(expert);
    end
    if (router.pattern == ROUND_ROBIN) begin
      for (int i = 0; i < PORTS; i++) begin
        port      = next_port;
        next_port = (next_port + 1) % PORTS;
        if (router.port_mask[port] && chunker.experts_of_port(port, list) > 0) begin
          return 5'(list[random.range(0, list.size() - 1)]);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      expert = random.range(0, 31);
      if (router.port_mask[chunker.map_port[expert]]) begin
        break;
      end
    end
    return 5'(expert);
  endfunction

  function automatic void offer_row();
    logic [511:0] data;
    row_from_trace = 1'b0;
    if (router.trace.size() > 0) begin
      rt_valid <= 1'b0;
      if (!router.trace[0].is_command) begin
        rt_valid       <= 1'b1;
        rt_data        <= router.trace[0].data;
        rt_expert      <= router.trace[0].expert;
        rt_last        <= router.trace[0].last;
        row_from_trace  = 1'b1;
      end
      return;
    end
    if (!router.enable || router.rows_left == 0 || !random.chance(router.valid_percent)) begin
      rt_valid <= 1'b0;
      return;
    end
    data       = random.row();
    data[31:0] = 32'h5100_0000 | 32'(serial[23:0]);
    serial++;
    rt_valid  <= 1'b1;
    rt_data   <= data;
    rt_expert <= pick_expert();
    rt_last   <= random.chance(router.last_percent);
    if (router.rows_left > 0) begin
      router.rows_left--;
    end
  endfunction

  function automatic void offer_command();
    command_from_trace = 1'b0;
    command_from_queue = 1'b0;
    if (router.trace.size() > 0) begin
      cmd_valid <= 1'b0;
      if (router.trace[0].is_command) begin
        cmd_valid          <= 1'b1;
        cmd_data           <= router.trace[0].command;
        command_from_trace  = 1'b1;
      end
      return;
    end
    if (router.commands.size() > 0) begin
      cmd_valid          <= 1'b1;
      cmd_data           <= router.commands[0];
      command_from_queue  = 1'b1;
    end else begin
      cmd_valid <= 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit row_taken;
    bit command_taken;
    if (random == null) begin
      random = new(64'(run_seed) * 64'd1000 + 64'd11);
    end
    if (router != null) begin
      row_taken     = rt_valid && rt_ready === 1'b1;
      command_taken = cmd_valid && cmd_ready === 1'b1;

      if (core_in_reset) begin
        // Offers stay up through the reset, so the first cycle after it has one
        if (router.hold_offer) begin
          if (!rt_valid || row_taken) begin
            rt_valid       <= 1'b1;
            rt_data        <= random.row();
            rt_expert      <= 5'(random.range(0, 31));
            rt_last        <= 1'b0;
            row_from_trace  = 1'b0;
          end
          if (!cmd_valid || command_taken) begin
            cmd_valid          <= 1'b1;
            cmd_data           <= 64'h0;
            command_from_trace  = 1'b0;
            command_from_queue  = 1'b0;
          end
        end
      end else begin
        if (row_taken) begin
          chunker.row(rt_expert, rt_last, rt_data);
          router.rows_accepted++;
          if (row_from_trace) begin
            void'(router.trace.pop_front());
          end
        end
        if (command_taken) begin
          chunker.command(cmd_data, core_cycle);
          router.commands_accepted++;
          if (command_from_trace) begin
            void'(router.trace.pop_front());
          end else if (command_from_queue) begin
            void'(router.commands.pop_front());
          end
        end
        if (!rt_valid || row_taken) begin
          offer_row();
        end
        if (!cmd_valid || command_taken) begin
          offer_command();
        end
      end
    end
  end

endmodule
