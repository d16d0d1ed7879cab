// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif

  // Bits checked at each chain's output once it is flushed
  localparam int PatternBits = 256;
  localparam real ShiftPeriod = 5.0;

  logic              scan_clk  = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [Chains-1:0] scan_in   = '0;
  wire  [Chains-1:0] scan_out;

  always #(ShiftPeriod / 2) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Functional clocks stay low: each domain root selects scan_clk. A lone
  // partition gets its core clock from the top's root, so scan_clk drives it.
`ifdef SCAN_TOP
  osuna_a2a dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .rx_clk_0   (1'b0), .rx_clk_1   (1'b0), .rx_clk_2   (1'b0), .rx_clk_3   (1'b0),
    .rx_clk_4   (1'b0), .rx_clk_5   (1'b0), .rx_clk_6   (1'b0), .rx_clk_7   (1'b0),
    .rx_rst_n_0 (1'b1), .rx_rst_n_1 (1'b1), .rx_rst_n_2 (1'b1), .rx_rst_n_3 (1'b1),
    .rx_rst_n_4 (1'b1), .rx_rst_n_5 (1'b1), .rx_rst_n_6 (1'b1), .rx_rst_n_7 (1'b1),
    .tx_clk_0   (1'b0), .tx_clk_1   (1'b0), .tx_clk_2   (1'b0), .tx_clk_3   (1'b0),
    .tx_rst_n_0 (1'b1), .tx_rst_n_1 (1'b1), .tx_rst_n_2 (1'b1), .tx_rst_n_3 (1'b1),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  a2a_port dut (
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .rx_clk_0   (1'b0),
    .rx_clk_1   (1'b0),
    .rx_rst_n_0 (1'b1),
    .rx_rst_n_1 (1'b1),
    .tx_clk     (1'b0),
    .tx_rst_n   (1'b1),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int length [Chains];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= Chains || flops < 1) begin
        $fatal(1, "chain table %s: bad entry %0d %0d", path, chain, flops);
      end
      length[chain] = flops;
      seen++;
    end
    $fclose(file);
    if (seen != Chains) begin
      $fatal(1, "chain table %s has %0d chains, %0d expected", path, seen, Chains);
    end
    longest = 0;
    foreach (length[c]) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every SDFH stage has only QN, so a chain of odd length hands its input
  // out inverted.
  bit stream [Chains][];
  int errors [Chains];
  int first_bad [Chains];

  initial begin
    int cycles;
    int index;
    int passed;
    int failed;

    read_chains();
    cycles = longest + PatternBits;
    foreach (stream[c]) begin
      stream[c] = new[cycles];
      for (int n = 0; n < cycles; n++) begin
        stream[c][n] = 1'($urandom);
      end
      errors[c]    = 0;
      first_bad[c] = -1;
    end

    // The first rising edge is at half a period. After n edges, the output
    // of chain c holds the bit that entered n - length[c] edges earlier.
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < Chains; c++) begin
        index = n - length[c];
        if (index >= 0 && index < PatternBits) begin
          if (scan_out[c] !== (stream[c][index] ^ 1'(length[c] % 2))) begin
            errors[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = index;
            end
          end
        end
      end
      for (int c = 0; c < Chains; c++) begin
        scan_in[c] = stream[c][n];
      end
      @(negedge scan_clk);
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    passed = 0;
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (errors[c] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", c, length[c], PatternBits);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], errors[c], PatternBits, first_bad[c]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d scan chains do not shift", failed);
    end
    $finish;
  end

endmodule
