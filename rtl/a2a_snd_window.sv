// ============================================================================
// a2a_snd_window.sv : send banks, pair writer and port streams
// ============================================================================

module a2a_snd_window (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          phase,

  input  logic                pw_valid,
  output logic                pw_ready,
  input  logic [4:0]          pw_slot,
  input  logic [2:0]          pw_pair,
  input  logic [1023:0]       pw_data,
  input  logic                pw_close,
  input  logic [1:0]          pw_port,
  output logic                wr_done_valid,
  output logic [4:0]          wr_done_slot,
  output logic [1:0]          wr_done_port,

  input  logic [3:0]          fetch_valid,
  input  logic [3:0][4:0]     fetch_slot,
  input  logic [3:0][4:0]     fetch_rows,
  input  logic [3:0][39:0]    fetch_counts,
  input  logic [3:0][47:0]    fetch_experts,

  output logic [3:0]          snd_valid,
  output logic [3:0][127:0]   snd_data,
  output logic [3:0]          snd_first,
  output logic [3:0]          snd_last,
  output logic [3:0][4:0]     snd_rows,
  output logic [3:0][39:0]    snd_counts,
  output logic [3:0][47:0]    snd_experts,
  input  logic [3:0]          snd_credit
);

  // ==========================================================================
  // Pair writer
  // ==========================================================================

  // A pair is written over the two cycles in which pw_valid is held. The
  // first cycle writes the four banks the writer owns, and the second, in
  // which the pair is taken, writes the other four.
  logic       second_half;
  logic [7:0] writer_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= pw_valid && !second_half;
    end
  end

  assign pw_ready = second_half;

  // Writer owns the banks at odd distance from the phase
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      writer_bank[b] = pw_valid && ((3'(b) - phase) & 3'd1) == 3'd1;
    end
  end

  // Close report in the cycle after the second half is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done_valid <= 1'b0;
    end else begin
      wr_done_valid <= second_half && pw_close;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half && pw_close) begin
      wr_done_slot <= pw_slot;
      wr_done_port <= pw_port;
    end
  end

  // ==========================================================================
  // Port streams
  // ==========================================================================

  logic [3:0]          req_valid;
  logic [3:0][2:0]     req_bank;
  logic [3:0][7:0]     req_addr;
  logic [7:0][127:0]   read_data;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    a2a_snd_stream #(
      .PORT (p)
    ) u_stream (
      .clk           (clk),
      .rst_n         (rst_n),
      .phase         (phase),
      .fetch_valid   (fetch_valid[p]),
      .fetch_slot    (fetch_slot[p]),
      .fetch_rows    (fetch_rows[p]),
      .fetch_counts  (fetch_counts[p]),
      .fetch_experts (fetch_experts[p]),
      .req_valid     (req_valid[p]),
      .req_bank      (req_bank[p]),
      .req_addr      (req_addr[p]),
      .bank_data     (read_data),
      .snd_valid     (snd_valid[p]),
      .snd_data      (snd_data[p]),
      .snd_first     (snd_first[p]),
      .snd_last      (snd_last[p]),
      .snd_rows      (snd_rows[p]),
      .snd_counts    (snd_counts[p]),
      .snd_experts   (snd_experts[p]),
      .snd_credit    (snd_credit[p])
    );
  end

  // ==========================================================================
  // Bank inputs
  // ==========================================================================

  // The write data comes from the chunker's pair queue registers through
  // one select, and the port requests are registers too, so the banks take
  // no input register of their own.
  logic [3:0][7:0]     port_bank;
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [7:0][7:0]     bank_addr;
  logic [7:0][127:0]   bank_wdata;
  logic [7:0][127:0]   bank_rdata;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        port_bank[p][b] = req_valid[p] && (req_bank[p] == 3'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ce[b]    = writer_bank[b];
      bank_we[b]    = writer_bank[b];
      bank_addr[b]  = writer_bank[b] ? {pw_slot, pw_pair} : 8'd0;
      bank_wdata[b] = pw_data[128*b +: 128];
      for (int p = 0; p < 4; p++) begin
        bank_ce[b]   = bank_ce[b] | port_bank[p][b];
        bank_addr[b] = bank_addr[b] | (port_bank[p][b] ? req_addr[p] : 8'd0);
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  a2a_sram u_snd_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  a2a_sram u_snd_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  a2a_sram u_snd_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  a2a_sram u_snd_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  a2a_sram u_snd_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  a2a_sram u_snd_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  a2a_sram u_snd_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  a2a_sram u_snd_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // ==========================================================================
  // Read data registers
  // ==========================================================================

  // The macro output goes straight into a register next to the bank. A bank
  // that was not read leaves an unused value here, which no port selects.
  always_ff @(posedge clk) begin
    read_data <= bank_rdata;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once reset has been seen low and then high, so that the
  // unknown reset of the first clock edges in a four-state simulator is not
  // taken for a fault.
  logic seen_reset_q = 1'b0;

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
    if (seen_reset_q && (rst_n === 1'b1)) begin
      for (int b = 0; b < 8; b++) begin
        assert ($countones({writer_bank[b], port_bank[0][b], port_bank[1][b],
                            port_bank[2][b], port_bank[3][b]}) <= 1)
          else $error("send bank %0d has more than one owner", b);
      end

      for (int p = 0; p < 4; p++) begin
        assert (!req_valid[p] || (req_bank[p] == 3'(phase + 3'(2 * p))))
          else $error("port %0d reads send bank %0d out of turn", p, req_bank[p]);
      end

      pair_held : assert (!second_half || pw_valid)
        else $error("pair withdrawn before its second half");
    end
  end

endmodule
