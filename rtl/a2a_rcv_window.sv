// ============================================================================
// a2a_rcv_window.sv : receive banks, port staging and pair reads
// ============================================================================

module a2a_rcv_window (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          phase,

  input  logic [3:0]          rcv_valid,
  input  logic [3:0][4:0]     rcv_slot,
  input  logic [3:0][5:0]     rcv_word,
  input  logic [3:0][127:0]   rcv_data,

  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [4:0]          rd_slot,
  input  logic [2:0]          rd_pair,
  output logic                rd_data_valid,
  output logic [1023:0]       rd_data
);

  // ==========================================================================
  // Port staging
  // ==========================================================================

  logic [3:0][7:0]          drain;
  logic [3:0][7:0][7:0]     entry_addr;
  logic [3:0][7:0][127:0]   entry_data;
  logic [3:0]               probe_staged;
  logic [3:0]               probe_arriving;

  for (genvar p = 0; p < 4; p++) begin : g_stage
    a2a_rcv_stage #(
      .PORT (p)
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .phase          (phase),
      .rcv_valid      (rcv_valid[p]),
      .rcv_slot       (rcv_slot[p]),
      .rcv_word       (rcv_word[p]),
      .rcv_data       (rcv_data[p]),
      .drain          (drain[p]),
      .entry_addr     (entry_addr[p]),
      .entry_data     (entry_data[p]),
      .probe_slot     (rd_slot),
      .probe_staged   (probe_staged[p]),
      .probe_arriving (probe_arriving[p])
    );
  end

  // ==========================================================================
  // Pair read handshake
  // ==========================================================================

  // Ready is granted one cycle after the request's slot was found free of
  // staged and arriving words, so nothing of that slot can still be pending
  // when the first half is read in the transfer cycle.
  logic       rd_take;
  logic       second_half;
  logic [4:0] held_slot;
  logic [2:0] held_pair;
  logic [7:0] reader_bank;
  logic [7:0] reader_addr;

  assign rd_take = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready    <= 1'b0;
      second_half <= 1'b0;
    end else begin
      rd_ready    <= rd_valid && !rd_take && !(|probe_staged) && !(|probe_arriving);
      second_half <= rd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      held_slot <= rd_slot;
      held_pair <= rd_pair;
    end
  end

  // Reader owns the banks at odd distance from the phase
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reader_bank[b] = (rd_take || second_half) && ((3'(b) - phase) & 3'd1) == 3'd1;
    end
  end

  assign reader_addr = second_half ? {held_slot, held_pair} : {rd_slot, rd_pair};

  // ==========================================================================
  // Bank inputs
  // ==========================================================================

  // The staging registers sit beside the banks and drive them through the
  // port multiplexer without an input register. The multiplexer selects the
  // port whose turn it is from the phase alone, staged word or not, which
  // keeps the drain decision off the wide select. Only ce and we use it.
  logic [7:0][1:0]     turn_port;
  logic [7:0][3:0]     port_bank;
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [7:0][7:0]     bank_addr;
  logic [7:0][127:0]   bank_wdata;
  logic [7:0][127:0]   bank_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      turn_port[b]  = 2'((3'(b) - phase) >> 1);
      bank_addr[b]  = reader_bank[b] ? reader_addr : entry_addr[turn_port[b]][b];
      bank_wdata[b] = entry_data[turn_port[b]][b];
      for (int p = 0; p < 4; p++) begin
        port_bank[b][p] = drain[p][b];
      end
      bank_we[b] = |port_bank[b];
      bank_ce[b] = bank_we[b] || reader_bank[b];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  a2a_sram u_rcv_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  a2a_sram u_rcv_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  a2a_sram u_rcv_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  a2a_sram u_rcv_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  a2a_sram u_rcv_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  a2a_sram u_rcv_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  a2a_sram u_rcv_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  a2a_sram u_rcv_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // ==========================================================================
  // Read data registers and pair output
  // ==========================================================================

  // Each read register holds its half until the next read of its bank, so the
  // first half is still in place when the second arrives.
  logic [7:0] read_back;
  logic [1:0] take_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_back     <= 8'd0;
      take_delay    <= 2'd0;
      rd_data_valid <= 1'b0;
    end else begin
      read_back     <= bank_ce & ~bank_we;
      take_delay    <= {take_delay[0], rd_take};
      rd_data_valid <= take_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_back[b]) begin
        rd_data[128*b +: 128] <= bank_rdata[b];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once reset has been seen low and then high, so that the
  // unknown reset of the first clock edges in a four-state simulator is not
  // taken for a fault.
  logic       seen_reset_q = 1'b0;
  logic       rd_wait_q;
  logic [4:0] rd_wait_slot;
  logic [2:0] rd_wait_pair;

  // Random start states can show a short low on the reset pipeline, so the
  // checks arm only after four cycles of reset in a row.
  logic [1:0] reset_cycles_q = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles_q <= 2'd0;
    end else if (reset_cycles_q != 2'd3) begin
      reset_cycles_q <= reset_cycles_q + 2'd1;
    end else begin
      seen_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_wait_q <= 1'b0;
    end else begin
      rd_wait_q <= rd_valid && !rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    rd_wait_slot <= rd_slot;
    rd_wait_pair <= rd_pair;
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      for (int b = 0; b < 8; b++) begin
        assert ($countones({reader_bank[b], port_bank[b]}) <= 1)
          else $error("receive bank %0d has more than one owner", b);
      end

      no_overtake : assert (!rd_take || !(|probe_staged))
        else $error("pair read of slot %0d overtakes a staged word", rd_slot);

      request_held : assert (!rd_wait_q
                             || (rd_valid && (rd_slot == rd_wait_slot) && (rd_pair == rd_wait_pair)))
        else $error("pair read request changed before its transfer");
    end
  end

endmodule
