// Scan shift testbench

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int cycles;
  int shifted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];
  bit received [CHAINS][$];
  logic [31:0] state [CHAINS];

  // Run both clocks at 100 MHz
  // pclk runs a quarter period behind clk, so that a flop of the other domain in a chain shows up as a chain one flop shorter.
  always #5ns clk = !clk;

  initial begin
    #2.5ns;
    forever #5ns pclk = !pclk;
  end

  nith_sic dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .beam_in       ('0),
    .beam_out      (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Check the bit leaving a chain and drive its next bit, between two rising edges of its clock
  // A bit driven before edge t leaves the chain after edge t + length - 1, inverted once by every flop.
  task automatic shift(input int chain);
    int t;
    bit expected;
    t = shifted[chain];
    received[chain].push_back(scan_out[chain]);
    if (t >= lengths[chain]) begin
      expected = sent[chain][t - lengths[chain]] ^ lengths[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
      end
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    scan_in[chain] = state[chain][0];
    sent[chain].push_back(state[chain][0]);
    shifted[chain]++;
  endtask

  // Find the delay and polarity that explain a failing chain's output
  function automatic string diagnose(input int chain);
    int best_lag;
    int best_errors;
    bit best_polarity;
    best_lag = -1;
    best_errors = cycles;
    for (int lag = 0; lag < cycles / 2; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int errors;
        errors = 0;
        for (int t = lag; t < cycles; t++) begin
          if (received[chain][t] !== (sent[chain][t - lag] ^ polarity[0])) begin
            errors++;
          end
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_lag = lag;
          best_polarity = polarity[0];
        end
      end
    end
    if (best_errors == 0 && best_polarity == lengths[chain][0]) begin
      return $sformatf("output matches a chain of %0d flops", best_lag);
    end
    if (best_errors == 0) begin
      return $sformatf("output matches a chain of %0d flops with the other polarity", best_lag);
    end
    return $sformatf("output matches no chain length, the nearest being %0d flops with %0d bits wrong", best_lag, best_errors);
  endfunction

  // Shift the clk chains
  always @(negedge clk) begin
    if (cycles > 0 && shifted[0] < cycles) begin
      for (int chain = 0; chain < CHAINS - 1; chain++) begin
        shift(chain);
      end
      if (shifted[0] % 1000 == 0) begin
        $display("scan_flush: %0d of %0d shift cycles", shifted[0], cycles);
      end
    end
  end

  // Shift the pclk chain
  always @(negedge pclk) begin
    if (cycles > 0 && shifted[CHAINS - 1] < cycles) begin
      shift(CHAINS - 1);
    end
  end

  // Read the chain lengths, shift, and judge every chain
  initial begin
    int longest;
    int flops;
    int bits;
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan_flush: ERROR no length for chain %0d", chain);
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // Pass every chain's contents out twice over
    $display("scan_flush: shifting %0d cycles in shift mode, clk and pclk at 100 MHz", 2 * longest + 64);
    cycles = 2 * longest + 64;
    wait (shifted[0] == cycles && shifted[CHAINS - 1] == cycles);

    flops = 0;
    bits = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += lengths[chain];
      bits += compared[chain];
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("scan_flush: chain %0d of %0d flops, %0d bits out, all as shifted in", chain, lengths[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_flush: chain %0d of %0d flops, %0d of %0d bits wrong, %s", chain, lengths[chain],
          mismatches[chain], compared[chain], diagnose(chain));
      end
    end
    if (failed == 0) begin
      $display("scan_flush: PASS %0d chains, %0d flops, %0d bits compared", CHAINS, flops, bits);
    end else begin
      $display("scan_flush: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
