// ============================================================================
// a2a_snd_stream.sv : send slot streamer of one link port
// ============================================================================

module a2a_snd_stream #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        phase,

  input  logic              fetch_valid,
  input  logic [4:0]        fetch_slot,
  input  logic [4:0]        fetch_rows,
  input  logic [39:0]       fetch_counts,
  input  logic [47:0]       fetch_experts,

  output logic              req_valid,
  output logic [2:0]        req_bank,
  output logic [7:0]        req_addr,

  input  logic [7:0][127:0] bank_data,

  output logic              snd_valid,
  output logic [127:0]      snd_data,
  output logic              snd_first,
  output logic              snd_last,
  output logic [4:0]        snd_rows,
  output logic [39:0]       snd_counts,
  output logic [47:0]       snd_experts,
  input  logic              snd_credit
);

  localparam logic [2:0] TURN_OFFSET = 3'(2 * PORT + 1);
  localparam int         CREDITS     = 16;

  // ==========================================================================
  // Fetch queue
  // ==========================================================================

  // The active entry is the stream being read and also drives the sideband
  // outputs. It changes only when the last word is issued, at least seven
  // cycles after the first word and so after the first word has left.
  logic        act_valid;
  logic [4:0]  act_slot;
  logic [4:0]  act_rows;
  logic [39:0] act_counts;
  logic [47:0] act_experts;
  logic [2:0]  act_last_pair;

  logic        pend_valid;
  logic [4:0]  pend_slot;
  logic [4:0]  pend_rows;
  logic [39:0] pend_counts;
  logic [47:0] pend_experts;

  logic [5:0]  word;
  logic [4:0]  credit;
  logic        issue;
  logic        last_word;
  logic        pop;
  logic [2:0]  turn;

  // Issue one cycle ahead of the port's turn for the word's bank
  assign turn      = phase + TURN_OFFSET;
  assign issue     = act_valid && (credit != 5'd0) && (word[2:0] == turn);
  assign last_word = (word[5:3] == act_last_pair) && (word[2:0] == 3'd7);
  assign pop       = issue && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid  <= 1'b0;
      pend_valid <= 1'b0;
    end else if (pop) begin
      act_valid  <= pend_valid || fetch_valid;
      pend_valid <= pend_valid && fetch_valid;
    end else if (fetch_valid) begin
      act_valid  <= 1'b1;
      pend_valid <= act_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && pend_valid) begin
      act_slot      <= pend_slot;
      act_rows      <= pend_rows;
      act_counts    <= pend_counts;
      act_experts   <= pend_experts;
      act_last_pair <= 3'((pend_rows - 5'd1) >> 1);
    end else if (fetch_valid && (pop || !act_valid)) begin
      act_slot      <= fetch_slot;
      act_rows      <= fetch_rows;
      act_counts    <= fetch_counts;
      act_experts   <= fetch_experts;
      act_last_pair <= 3'((fetch_rows - 5'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && act_valid && (pend_valid == pop)) begin
      pend_slot    <= fetch_slot;
      pend_rows    <= fetch_rows;
      pend_counts  <= fetch_counts;
      pend_experts <= fetch_experts;
    end
  end

  // ==========================================================================
  // Word counter and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 6'd0;
    end else if (issue) begin
      word <= last_word ? 6'd0 : word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(CREDITS);
    end else begin
      credit <= credit + 5'(snd_credit) - 5'(issue);
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

  logic req_first;
  logic req_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_bank  <= word[2:0];
      req_addr  <= {act_slot, word[5:3]};
      req_first <= (word == 6'd0);
      req_last  <= last_word;
    end
  end

  // ==========================================================================
  // Read pipeline and output registers
  // ==========================================================================

  // Bank and read register stages
  logic [1:0]      pipe_valid;
  logic [1:0]      pipe_first;
  logic [1:0]      pipe_last;
  logic [1:0][2:0] pipe_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], req_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[0], req_first};
    pipe_last  <= {pipe_last[0], req_last};
    pipe_bank  <= {pipe_bank[0], req_bank};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snd_valid <= 1'b0;
      snd_first <= 1'b0;
      snd_last  <= 1'b0;
    end else begin
      snd_valid <= pipe_valid[1];
      snd_first <= pipe_valid[1] && pipe_first[1];
      snd_last  <= pipe_valid[1] && pipe_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1]) begin
      snd_data <= bank_data[pipe_bank[1]];
    end
  end

  assign snd_rows    = act_rows;
  assign snd_counts  = act_counts;
  assign snd_experts = act_experts;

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
      credit_bound : assert (credit <= 5'(CREDITS))
        else $error("port %0d: send credits above %0d", PORT, CREDITS);

      queue_overflow : assert (!(fetch_valid && act_valid && pend_valid && !pop))
        else $error("port %0d: fetch queue overflow", PORT);

      queue_order : assert (!(pend_valid && !act_valid))
        else $error("port %0d: pending fetch without an active one", PORT);

      fetch_rows_range : assert (!fetch_valid || ((fetch_rows >= 5'd1) && (fetch_rows <= 5'd16)))
        else $error("port %0d: fetch row count %0d out of range", PORT, fetch_rows);
    end
  end

endmodule
