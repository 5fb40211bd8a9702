// Detection unit bench

`timescale 1ns/1ps

module nith_detect_tb;

  localparam int MAX_PRBS = 64;
  localparam int GRAM_CYCLES = 41;
  localparam int WATCHDOG_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_early = 1'b1;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [1:0]   res_cslot;
  logic [2:0]   res_layers_m1;
  logic [15:0]  res_mod;
  logic [23:0]  res_order;
  logic [127:0] res_sinr;
  logic [15:0]  res_tag;
  logic [7:0]   res_exponent;
  logic         res_mod_error;

  logic         filt_wen = 1'b0;
  logic [6:0]   filt_waddr;
  logic [63:0]  filt_wdata;
  logic         filt_ren;
  logic [6:0]   filt_raddr;
  logic [63:0]  filt_rdata;
  logic         canc_wen = 1'b0;
  logic [6:0]   canc_waddr;
  logic [63:0]  canc_wdata;
  logic         canc_ren;
  logic [6:0]   canc_raddr;
  logic [63:0]  canc_rdata;

  logic         vec_valid = 1'b0;
  logic [255:0] vec_data;
  logic         vec_ready;

  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         prb_done;
  logic         detect_busy;

  logic [71:0]  job_words [MAX_PRBS];
  logic [151:0] result_words [MAX_PRBS];
  logic [63:0]  filter_lines [MAX_PRBS * 32];
  logic [63:0]  cancel_lines [MAX_PRBS * 32];
  logic [255:0] vector_lines [MAX_PRBS * 144];
  logic [256:0] output_lines [MAX_PRBS * 145];

  string        folder;
  int           prbs;
  int           stalls;
  int           factor_cycles;
  int           seed;
  int           expected_beats;
  int           cycle;
  int           vectors_done;
  int           jobs_taken;
  int           results_done;
  bit           factor_idle;
  int           beats_seen;
  int           prbs_seen;
  int           last_beat_cycle;
  int           first_done_cycle;
  int           last_done_cycle;
  int           input_stall_cycles;
  int           output_stall_cycles;
  logic [255:0] held_data;
  logic         held_last;
  logic         held_waiting;

  nith_detect #(
    .LANES (4)
  ) dut (
    .clk           (clk),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_cslot     (res_cslot),
    .res_layers_m1 (res_layers_m1),
    .res_mod       (res_mod),
    .res_order     (res_order),
    .res_sinr      (res_sinr),
    .res_tag       (res_tag),
    .res_exponent  (res_exponent),
    .res_mod_error (res_mod_error),
    .filt_ren      (filt_ren),
    .filt_raddr    (filt_raddr),
    .filt_rdata    (filt_rdata),
    .canc_ren      (canc_ren),
    .canc_raddr    (canc_raddr),
    .canc_rdata    (canc_rdata),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_ready     (vec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .prb_done      (prb_done),
    .detect_busy   (detect_busy)
  );

  nith_coef_rf filter_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (filt_ren),
    .raddr   (filt_raddr),
    .rdata   (filt_rdata),
    .wen     (filt_wen),
    .waddr   (filt_waddr),
    .wdata   (filt_wdata)
  );

  nith_coef_rf cancel_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (canc_ren),
    .raddr   (canc_raddr),
    .rdata   (canc_rdata),
    .wen     (canc_wen),
    .waddr   (canc_waddr),
    .wdata   (canc_wdata)
  );

  always #0.5 clk = !clk;

  function automatic int layers_of(int prb);
    return int'(job_words[prb][26:24]) + 1;
  endfunction

  // Load the stimulus
  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "detect bench: +dir=<stimulus folder> is required");
    end
    if (!$value$plusargs("prbs=%d", prbs)) begin
      $fatal(1, "detect bench: +prbs=<count> is required");
    end
    if (!$value$plusargs("stalls=%d", stalls)) begin
      stalls = 0;
    end
    if (!$value$plusargs("factor_cycles=%d", factor_cycles)) begin
      factor_cycles = 1200;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/job.hex"}, job_words, 0, prbs - 1);
    $readmemh({folder, "/result.hex"}, result_words, 0, prbs - 1);
    $readmemh({folder, "/filter.hex"}, filter_lines, 0, 32 * prbs - 1);
    $readmemh({folder, "/cancel.hex"}, cancel_lines, 0, 32 * prbs - 1);
    $readmemh({folder, "/vectors.hex"}, vector_lines, 0, 144 * prbs - 1);
    expected_beats = 0;
    for (int prb = 0; prb < prbs; prb++) begin
      expected_beats += 1 + 18 * layers_of(prb);
    end
    $readmemh({folder, "/output.hex"}, output_lines, 0, expected_beats - 1);
    $display("detect bench: %s, %0d PRBs, %0d output beats, stalls %0d, factor %0d cycles",
             folder, prbs, expected_beats, stalls, factor_cycles);
  end

  // Release the reset stages in turn
  initial begin
    repeat (4) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the input stage. Stimulus changes on the falling edge to stay clear of the design's rising edge.
  initial begin
    vectors_done = 0;
    jobs_taken = 0;
    input_stall_cycles = 0;
    @(negedge rst);
    for (int prb = 0; prb < prbs; prb++) begin
      while (!(vectors_done == prb && factor_idle)) begin
        @(negedge clk);
      end
      repeat (GRAM_CYCLES) @(negedge clk);
      while (!(factor_idle && res_ready)) begin
        @(negedge clk);
      end
      jobs_taken = prb + 1;
      factor_idle = 1'b0;
      for (int re = 0; re < 144; re++) begin
        while ((stalls == 1 && $urandom_range(0, 3) == 0) || (stalls == 2 && $urandom_range(0, 2) != 0)) begin
          vec_valid <= 1'b0;
          input_stall_cycles++;
          @(negedge clk);
        end
        vec_valid <= 1'b1;
        vec_data <= vector_lines[144 * prb + re];
        while (!vec_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
      vec_valid <= 1'b0;
      vectors_done = prb + 1;
      $display("detect bench: cycle %0d, vectors of PRB %0d taken", cycle, prb);
    end
  end

  // Model the factor engine
  initial begin
    factor_idle = 1'b1;
    results_done = 0;
    @(negedge rst);
    for (int prb = 0; prb < prbs; prb++) begin
      while (jobs_taken <= prb) begin
        @(negedge clk);
      end
      repeat (factor_cycles - 40) @(negedge clk);
      for (int line = 0; line < 32; line++) begin
        filt_wen <= 1'b1;
        canc_wen <= 1'b1;
        filt_waddr <= 7'((prb % 4) * 32 + line);
        canc_waddr <= 7'((prb % 4) * 32 + line);
        filt_wdata <= filter_lines[32 * prb + line];
        canc_wdata <= cancel_lines[32 * prb + line];
        @(negedge clk);
      end
      filt_wen <= 1'b0;
      canc_wen <= 1'b0;
      repeat (4) @(negedge clk);
      res_valid <= 1'b1;
      res_cslot <= 2'(prb % 4);
      res_layers_m1 <= job_words[prb][26:24];
      res_mod_error <= job_words[prb][27];
      res_mod <= job_words[prb][47:32];
      res_tag <= job_words[prb][63:48];
      res_exponent <= job_words[prb][23:16];
      res_sinr <= result_words[prb][151:24];
      res_order <= result_words[prb][23:0];
      @(negedge clk);
      res_valid <= 1'b0;
      factor_idle = 1'b1;
      results_done = prb + 1;
    end
  end

  // Check every output beat
  initial begin
    beats_seen = 0;
    prbs_seen = 0;
    held_waiting = 1'b0;
    output_stall_cycles = 0;
    last_beat_cycle = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (held_waiting) begin
        assert (m_axis_tvalid) else $fatal(1, "detect bench: tvalid fell without a handshake at cycle %0d", cycle);
        assert (m_axis_tdata == held_data && m_axis_tlast == held_last) else $fatal(1, "detect bench: beat changed while waiting at cycle %0d", cycle);
      end
      held_waiting <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        if (beats_seen >= expected_beats) begin
          $fatal(1, "detect bench: extra output beat at cycle %0d", cycle);
        end
        if ({m_axis_tlast, m_axis_tdata} !== output_lines[beats_seen]) begin
          $display("detect bench: beat %0d (PRB %0d) differs at cycle %0d", beats_seen, prbs_seen, cycle);
          $display("  expected %0d %064h", output_lines[beats_seen][256], output_lines[beats_seen][255:0]);
          $display("  got      %0d %064h", m_axis_tlast, m_axis_tdata);
          $fatal(1, "detect bench: FAIL");
        end
        beats_seen <= beats_seen + 1;
        last_beat_cycle <= cycle;
        if (m_axis_tlast) begin
          prbs_seen <= prbs_seen + 1;
          if (prbs_seen == 0) begin
            first_done_cycle <= cycle;
          end
          last_done_cycle <= cycle;
          $display("detect bench: cycle %0d, PRB %0d sent, %0d layers", cycle, prbs_seen, layers_of(prbs_seen));
        end
      end

      if (m_axis_tvalid && !m_axis_tready) begin
        output_stall_cycles++;
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= !rst && (stalls == 0 || (stalls == 1 && $urandom_range(0, 2) != 0) || $urandom_range(0, 39) == 0);
  end

  // Check that no control output is unknown after reset, which only a four-state simulator can see.
  // Each signal is tested alone, because Icarus reports a concatenation of known bits as unknown.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!($isunknown(vec_ready) || $isunknown(res_ready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast)
                || $isunknown(prb_done) || $isunknown(detect_busy) || $isunknown(filt_ren) || $isunknown(canc_ren)))
        else $fatal(1, "detect bench: control output unknown at cycle %0d", cycle);
    end
  end

  // Check the handshake pulses
  always @(posedge clk) begin
    if (!rst && prb_done) begin
      assert (prbs_seen > 0) else $fatal(1, "detect bench: prb_done without a sent PRB");
    end
  end

  // Finish when every beat is in, or stop on a hang
  always @(posedge clk) begin
    if (!rst && beats_seen == expected_beats && expected_beats > 0) begin
      repeat (50) @(posedge clk);
      assert (!detect_busy) else $fatal(1, "detect bench: detect_busy still high after the last beat");
      assert (res_ready) else $fatal(1, "detect bench: no free register set after the last beat");
      $display("detect bench: input stalls %0d cycles, output stalls %0d cycles", input_stall_cycles, output_stall_cycles);
      if (prbs > 1) begin
        $display("detect bench: cycles per PRB %0d (mean over PRBs 1 to %0d)",
                 (last_done_cycle - first_done_cycle) / (prbs - 1), prbs - 1);
      end
      $display("detect bench: PASS, %0d beats of %0d PRBs bit-exact", beats_seen, prbs);
      $finish;
    end
    if (!rst && cycle - last_beat_cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "detect bench: no output for %0d cycles at cycle %0d, %0d of %0d beats seen",
             WATCHDOG_CYCLES, cycle, beats_seen, expected_beats);
    end
  end

endmodule
