// ============================================================================
// a2a_mm_reader.sv : matmul slot requests and row stream
// ============================================================================

module a2a_mm_reader (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          mm_req_valid,
  output logic          mm_req_ready,
  input  logic [4:0]    mm_req_slot,

  output logic          mm_valid,
  input  logic          mm_ready,
  output logic [511:0]  mm_data,
  output logic [4:0]    mm_slot,
  output logic [3:0]    mm_row,
  output logic [2:0]    mm_expert,
  output logic          mm_first,
  output logic          mm_last,
  output logic [4:0]    mm_rows,
  output logic [39:0]   mm_counts,
  output logic [1:0]    mm_port,
  output logic [31:0]   mm_addr,

  input  logic [31:0]   slot_ready,

  // Acceptance registers, for the release hold
  output logic          acc_fresh,
  output logic [4:0]    acc_slot,
  output logic [31:0]   acc_ready,

  output logic [4:0]    hdr_slot,
  input  logic [4:0]    hdr_rows,
  input  logic [47:0]   hdr_experts,
  input  logic [1:0]    hdr_port,

  input  logic [21:0]   rcv_base,

  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [4:0]    rd_slot,
  output logic [2:0]    rd_pair,
  input  logic          rd_data_valid,
  input  logic [1023:0] rd_data
);

  // Slice groups of a row, bits 128g+127:128g
  localparam int GROUPS = 4;

  // Rows of each expert among the first rows of a chunk
  function automatic logic [39:0] expert_counts(input logic [4:0] rows, input logic [47:0] experts);
    logic [39:0]      counts;
    logic [15:0]      hit;
    logic [7:0][1:0]  sum2;
    logic [3:0][2:0]  sum4;
    logic [1:0][3:0]  sum8;
    for (int e = 0; e < 8; e++) begin
      for (int r = 0; r < 16; r++) begin
        hit[r] = (5'(r) < rows) && (experts[3 * r +: 3] == 3'(e));
      end
      for (int i = 0; i < 8; i++) begin
        sum2[i] = 2'(hit[2 * i]) + 2'(hit[2 * i + 1]);
      end
      for (int i = 0; i < 4; i++) begin
        sum4[i] = 3'(sum2[2 * i]) + 3'(sum2[2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum8[i] = 4'(sum4[2 * i]) + 4'(sum4[2 * i + 1]);
      end
      counts[5 * e +: 5] = 5'(sum8[0]) + 5'(sum8[1]);
    end
    return counts;
  endfunction

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        req_take;
  logic        req_valid;
  logic        req_slot_ready;
  logic [4:0]  req_slot;
  logic        req_pop;
  logic        desc_free;

  logic        req_fresh_q;
  logic        req_ready_q;
  logic [31:0] slot_ready_q;

  assign req_take = mm_req_valid && mm_req_ready;

  // The ready flag of the requested slot is looked up in the cycle after
  // acceptance, in a copy of the flags as they were at acceptance, so that
  // mm_req_slot only reaches a register.
  assign req_slot_ready = req_fresh_q ? slot_ready_q[req_slot] : req_ready_q;

  // A slot that was not ready at acceptance leaves without any rows
  assign req_pop = req_valid && (!req_slot_ready || desc_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      mm_req_ready <= 1'b0;
    end else begin
      req_valid    <= req_take || (req_valid && !req_pop);
      mm_req_ready <= !(req_take || (req_valid && !req_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_fresh_q <= 1'b0;
    end else begin
      req_fresh_q <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    slot_ready_q <= slot_ready;
    if (req_take) begin
      req_slot <= mm_req_slot;
    end
    if (req_fresh_q) begin
      req_ready_q <= slot_ready_q[req_slot];
    end
  end

  assign hdr_slot = req_slot;
  assign acc_fresh = req_fresh_q;
  assign acc_slot  = req_slot;
  assign acc_ready = slot_ready_q;

  // ==========================================================================
  // Chunk descriptors
  // ==========================================================================

  // Two descriptors let the next chunk's reads start while the rows of the
  // current one are still on the port. The pointers count with a wrap bit:
  // alloc_ptr (next to fill), issue_ptr (chunk being read), expect_ptr
  // (chunk of the next pair to keep) and out_ptr (chunk on the output).
  logic [1:0]       alloc_ptr;
  logic [1:0]       issue_ptr;
  logic [1:0]       expect_ptr;
  logic [1:0]       out_ptr;

  logic [1:0][4:0]  desc_slot;
  logic [1:0][4:0]  desc_rows;
  logic [1:0][3:0]  desc_last_row;
  logic [1:0][2:0]  desc_last_pair;
  logic [1:0][47:0] desc_experts;
  logic [1:0][1:0]  desc_port;

  logic             desc_alloc;
  logic             out_done;

  assign desc_free  = (alloc_ptr - out_ptr) != 2'd2;
  assign desc_alloc = req_pop && req_slot_ready;

  always_ff @(posedge clk) begin
    if (desc_alloc) begin
      desc_slot[alloc_ptr[0]]      <= req_slot;
      desc_rows[alloc_ptr[0]]      <= hdr_rows;
      desc_last_row[alloc_ptr[0]]  <= 4'(hdr_rows - 5'd1);
      desc_last_pair[alloc_ptr[0]] <= 3'((hdr_rows - 5'd1) >> 1);
      desc_experts[alloc_ptr[0]]   <= hdr_experts;
      desc_port[alloc_ptr[0]]      <= hdr_port;
    end
  end

  // ==========================================================================
  // Pair read issue
  // ==========================================================================

  logic       rd_take;
  logic       rd_id;
  logic [2:0] issue_pair;
  logic       issue_more;
  logic       issue_next;
  logic       issue_end;
  logic       rewind;
  logic [2:0] expect_pair;
  logic       rows_full;

  assign rd_take     = rd_valid && rd_ready;
  assign issue_more  = issue_ptr != alloc_ptr;
  assign issue_next  = (!rd_valid || rd_take) && issue_more && !rewind && !rows_full;
  assign issue_end   = issue_pair == desc_last_pair[issue_ptr[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      issue_ptr  <= 2'd0;
      issue_pair <= 3'd0;
    end else begin
      if (issue_next) begin
        rd_valid <= 1'b1;
      end else if (rd_take) begin
        rd_valid <= 1'b0;
      end

      if (rewind) begin
        issue_ptr  <= expect_ptr;
        issue_pair <= expect_pair;
      end else if (issue_next) begin
        issue_ptr  <= issue_end ? issue_ptr + 2'd1 : issue_ptr;
        issue_pair <= issue_end ? 3'd0 : issue_pair + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      rd_slot <= desc_slot[issue_ptr[0]];
      rd_pair <= issue_pair;
      rd_id   <= issue_ptr[0];
    end
  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  logic [3:0]      flight_id;
  logic [3:0][2:0] flight_pair;
  logic [1:0]      flight_wr;
  logic [1:0]      flight_rd;
  logic [2:0]      flight_count;
  logic            arrive_id;
  logic [2:0]      arrive_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_wr    <= 2'd0;
      flight_rd    <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      flight_wr    <= flight_wr + 2'(rd_take);
      flight_rd    <= flight_rd + 2'(rd_data_valid);
      flight_count <= flight_count + 3'(rd_take) - 3'(rd_data_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      flight_id[flight_wr]   <= rd_id;
      flight_pair[flight_wr] <= rd_pair;
    end
  end

  assign arrive_id   = flight_id[flight_rd];
  assign arrive_pair = flight_pair[flight_rd];

  // ==========================================================================
  // Pair arrival
  // ==========================================================================

  // A kept pair waits in the pair register, whose two rows go to the output
  // register in turn. When both are empty the even row goes straight out. A
  // pair that finds the register still in use is dropped, and issue rewinds.
  logic          pair_even;
  logic          pair_odd;
  logic [2:0]    pair_index;
  logic          pair_id;
  logic [1023:0] pair_data;

  logic        out_free;
  logic        skid_valid;
  logic        pair_empty;
  logic        take_even;
  logic        take_odd;
  logic        room;
  logic        direct;
  logic        arrive_expected;
  logic        arrive_keep;
  logic        arrive_two;
  logic        expect_end;

  assign out_free        = !skid_valid;
  assign pair_empty      = !pair_even && !pair_odd;
  assign take_even       = out_free && pair_even;
  assign take_odd        = out_free && !pair_even && pair_odd;
  assign room            = pair_empty || take_odd;
  assign arrive_expected = rd_data_valid && (expect_ptr != alloc_ptr)
                        && (arrive_id == expect_ptr[0]) && (arrive_pair == expect_pair);
  assign arrive_keep     = arrive_expected && room;
  assign rewind          = arrive_expected && !room;
  assign direct          = arrive_keep && out_free && pair_empty;
  assign arrive_two      = {arrive_pair, 1'b1} <= desc_last_row[arrive_id];
  assign expect_end      = expect_pair == desc_last_pair[expect_ptr[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_ptr  <= 2'd0;
      expect_pair <= 3'd0;
    end else if (arrive_keep) begin
      expect_ptr  <= expect_end ? expect_ptr + 2'd1 : expect_ptr;
      expect_pair <= expect_end ? 3'd0 : expect_pair + 3'd1;
    end
  end

  logic        pair_even_next;
  logic        pair_odd_next;

  always_comb begin
    if (arrive_keep) begin
      pair_even_next = !direct;
      pair_odd_next  = arrive_two;
    end else begin
      pair_even_next = pair_even && !take_even;
      pair_odd_next  = pair_odd && !take_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_even <= 1'b0;
      pair_odd  <= 1'b0;
    end else begin
      pair_even <= pair_even_next;
      pair_odd  <= pair_odd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_keep) begin
      pair_index <= arrive_pair;
      pair_id    <= arrive_id;
    end
  end

  // The pair data is written by every arriving pair that finds room, kept
  // or not, so that its enable needs no arrival check. A pair that is not
  // kept leaves the flags empty. Each slice group has its own copy of the
  // flags to select its part of the row to load.
  logic [GROUPS-1:0] load_even_q;
  logic [GROUPS-1:0] load_odd_q;

  always_ff @(posedge clk) begin
    if (rd_data_valid && room) begin
      pair_data <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_even_q <= '0;
      load_odd_q  <= '0;
    end else begin
      load_even_q <= {GROUPS{pair_even_next}};
      load_odd_q  <= {GROUPS{pair_odd_next}};
    end
  end

  // Issue throttle on rows held and owed. A pair read takes about six
  // cycles from issue to the output register, so eight committed rows keep
  // one row per cycle, and the pair register absorbs a short stall.
  localparam int ROW_LIMIT = 8;

  logic [3:0] rows_committed;

  assign rows_committed = 4'(mm_valid) + 4'(skid_valid) + 4'(pair_even) + 4'(pair_odd)
                        + {flight_count, 1'b0} + {2'd0, rd_valid && !rd_take, 1'b0};
  assign rows_full      = rows_committed > 4'(ROW_LIMIT - 2);

  // ==========================================================================
  // Descriptor output fields
  // ==========================================================================

  // Counts and window address are worked out from the descriptor registers
  // one cycle after they change. A descriptor's first row reaches the output
  // at least five cycles after it is filled, and the window base then lags
  // a WINDOW command by one more cycle.
  logic [1:0][39:0] desc_counts;
  logic [1:0][21:0] desc_base;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      desc_counts[i] <= expert_counts(desc_rows[i], desc_experts[i]);
      desc_base[i]   <= rcv_base + 22'(desc_slot[i]);
    end
  end

  // ==========================================================================
  // Row load
  // ==========================================================================

  logic         out_load;
  logic         load_id;
  logic [3:0]   load_row;
  logic [511:0] load_data;
  logic         load_last;

  assign out_load = take_even || take_odd || direct;

  always_comb begin
    if (pair_even) begin
      load_id  = pair_id;
      load_row = {pair_index, 1'b0};
    end else if (pair_odd) begin
      load_id  = pair_id;
      load_row = {pair_index, 1'b1};
    end else begin
      load_id  = arrive_id;
      load_row = {arrive_pair, 1'b0};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (load_even_q[g]) begin
        load_data[128 * g +: 128] = pair_data[128 * g +: 128];
      end else if (load_odd_q[g]) begin
        load_data[128 * g +: 128] = pair_data[512 + 128 * g +: 128];
      end else begin
        load_data[128 * g +: 128] = rd_data[128 * g +: 128];
      end
    end
  end

  assign load_last = load_row == desc_last_row[load_id];
  assign out_done  = out_load && load_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 2'd0;
      out_ptr   <= 2'd0;
    end else begin
      alloc_ptr <= alloc_ptr + 2'(desc_alloc);
      out_ptr   <= out_ptr + 2'(out_done);
    end
  end

  // ==========================================================================
  // Skid entry
  // ==========================================================================

  // The skid entry is valid only when a loaded row finds the output register
  // still holding an untaken row. The stream loads no row while it is valid,
  // so the stream never waits on mm_ready in the same cycle. An empty skid
  // entry and an empty output register take whatever is offered, which
  // keeps the load decision off their enables.
  logic [511:0] skid_data;
  logic [4:0]   skid_slot;
  logic [3:0]   skid_row;
  logic [2:0]   skid_expert;
  logic         skid_first;
  logic         skid_last;
  logic [4:0]   skid_rows;
  logic [39:0]  skid_counts;
  logic [1:0]   skid_port;
  logic [31:0]  skid_addr;
  logic         skid_valid_next;
  logic         out_open;

  assign out_open        = !mm_valid || mm_ready;
  assign skid_valid_next = !out_open && (skid_valid || out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data   <= load_data;
      skid_slot   <= desc_slot[load_id];
      skid_row    <= load_row;
      skid_expert <= desc_experts[load_id][3*load_row +: 3];
      skid_first  <= load_row == 4'd0;
      skid_last   <= load_last;
      skid_rows   <= desc_rows[load_id];
      skid_counts <= desc_counts[load_id];
      skid_port   <= desc_port[load_id];
      skid_addr   <= {desc_base[load_id], load_row, 6'd0};
    end
  end

  // ==========================================================================
  // Row output
  // ==========================================================================

  // mm_ready takes part only in the enable of these registers
  // The frame marks are control outputs, so they leave reset known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mm_valid <= 1'b0;
      mm_first <= 1'b0;
      mm_last  <= 1'b0;
    end else if (out_open) begin
      mm_valid <= skid_valid || out_load;
      if (skid_valid) begin
        mm_first <= skid_first;
        mm_last  <= skid_last;
      end else if (out_load) begin
        mm_first <= load_row == 4'd0;
        mm_last  <= load_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      if (skid_valid) begin
        mm_data   <= skid_data;
        mm_slot   <= skid_slot;
        mm_row    <= skid_row;
        mm_expert <= skid_expert;
        mm_rows   <= skid_rows;
        mm_counts <= skid_counts;
        mm_port   <= skid_port;
        mm_addr   <= skid_addr;
      end else begin
        mm_data   <= load_data;
        mm_slot   <= desc_slot[load_id];
        mm_row    <= load_row;
        mm_expert <= desc_experts[load_id][3*load_row +: 3];
        mm_rows   <= desc_rows[load_id];
        mm_counts <= desc_counts[load_id];
        mm_port   <= desc_port[load_id];
        mm_addr   <= {desc_base[load_id], load_row, 6'd0};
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
  logic [1:0] desc_fresh_q;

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
    if (!rst_n) begin
      desc_fresh_q <= '0;
    end else begin
      desc_fresh_q <= desc_alloc ? (alloc_ptr[0] ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      request_held : assert (!rd_wait_q
                             || (rd_valid && (rd_slot == rd_wait_slot) && (rd_pair == rd_wait_pair)))
        else $error("pair read request changed before its transfer");

      flight_bound : assert (flight_count <= 3'd4 && !(rd_data_valid && flight_count == 3'd0))
        else $error("pair reads in flight out of range");

      out_order : assert (!out_load || ((load_id == out_ptr[0]) && (out_ptr != alloc_ptr)))
        else $error("row of chunk %0d leaves out of order", load_id);

      copies_agree : assert ((load_even_q == {GROUPS{pair_even}}) && (load_odd_q == {GROUPS{pair_odd}}))
        else $error("slice group copies differ from the pair flags");

      fields_settled : assert (!out_load || (!desc_fresh_q[load_id] && !(desc_alloc && (alloc_ptr[0] == load_id))))
        else $error("row of chunk %0d loaded before its counts and address settled", load_id);

      skid_only_held : assert (!skid_valid || mm_valid)
        else $error("skid entry holds a row while the output is empty");

      header_rows : assert (!desc_alloc || ((hdr_rows >= 5'd1) && (hdr_rows <= 5'd16)))
        else $error("ready slot %0d has row count %0d", req_slot, hdr_rows);
    end
  end

endmodule
