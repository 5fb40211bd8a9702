// Infrastructure unit testbench

`timescale 1ps / 1ps

module infra_tb;

  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
  } gram_word_t;

  typedef struct packed {
    logic        gslot;
    logic [1:0]  cslot;
    logic [2:0]  layers_m1;
    logic [15:0] noise_var;
    logic [4:0]  noise_exp;
    logic [15:0] mod;
    logic [15:0] tag;
    logic [7:0]  exponent;
    logic        mod_error;
  } job_t;

  // Clocks and reset pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;

  always #508 clk = !clk;

  initial begin
    #1234;
    forever #5000 pclk = !pclk;
  end

  // Design under test
  logic         rst_early;
  logic         rst;
  logic         prst_early;
  logic         prst;
  logic         clk_core;
  logic         enable;
  logic         sleep;
  logic         busy;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;

  logic         factor_idle;
  logic         gram_we;
  logic [7:0]   gram_waddr;
  logic [31:0]  gram_wdata;
  logic         job_valid;
  logic         job_ready;
  wire job_t     job;
  logic         vec_valid;
  logic [255:0] vec_data;
  logic         vec_ready = 1'b0;
  logic         frame_err;
  logic         mod_err;
  logic         input_busy;
  logic         detect_busy;
  logic         prb_done = 1'b0;

  logic [31:0]  prb_copy;
  logic [31:0]  frame_copy;
  logic [31:0]  mod_copy;
  logic         frame_changed;
  logic         mod_changed;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic [511:0] beam_in = '0;
  logic [511:0] beam_out;

  nith_reset_sync core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_early   (rst_early),
    .rst         (rst)
  );

  nith_reset_sync apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_early   (prst_early),
    .rst         (prst)
  );

  nith_root_gate root (
    .clk           (clk),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (enable),
    .s_axis_tvalid (s_axis_tvalid),
    .input_busy    (input_busy),
    .factor_idle   (factor_idle),
    .detect_busy   (detect_busy),
    .sleep         (sleep),
    .busy          (busy),
    .clk_core      (clk_core)
  );

  nith_input input_stage (
    .clk           (clk_core),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (enable),
    .sleep         (sleep),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .factor_idle   (factor_idle),
    .gram_we       (gram_we),
    .gram_waddr    (gram_waddr),
    .gram_wdata    (gram_wdata),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_gslot     (job.gslot),
    .job_cslot     (job.cslot),
    .job_layers_m1 (job.layers_m1),
    .job_noise_var (job.noise_var),
    .job_noise_exp (job.noise_exp),
    .job_mod       (job.mod),
    .job_tag       (job.tag),
    .job_exponent  (job.exponent),
    .job_mod_error (job.mod_error),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_ready     (vec_ready),
    .frame_err     (frame_err),
    .mod_err       (mod_err),
    .input_busy    (input_busy)
  );

  nith_counter_cdc counters (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .prb_done      (prb_done),
    .frame_err     (frame_err),
    .mod_err       (mod_err),
    .pclk          (pclk),
    .prst          (prst),
    .prb_copy      (prb_copy),
    .frame_copy    (frame_copy),
    .mod_copy      (mod_copy),
    .frame_changed (frame_changed),
    .mod_changed   (mod_changed)
  );

  nith_apb registers (
    .pclk          (pclk),
    .prst_early    (prst_early),
    .prst          (prst),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .clk           (clk),
    .enable        (enable),
    .busy          (busy),
    .prb_copy      (prb_copy),
    .frame_copy    (frame_copy),
    .mod_copy      (mod_copy),
    .frame_changed (frame_changed),
    .mod_changed   (mod_changed)
  );

  nith_beam_pipe beam (
    .clk      (clk),
    .beam_in  (beam_in),
    .beam_out (beam_out)
  );

  // Bench state
  int errors = 0;
  logic core_reset_seen = 1'b0;
  beat_t      source[$];
  gram_word_t expected_gram[$];
  job_t       expected_job[$];
  logic [255:0] expected_vec[$];
  int prb_index = 0;
  int frame_expected = 0;
  int mod_expected = 0;
  int frame_seen = 0;
  int mod_seen = 0;
  int prb_done_count = 0;
  int vec_count = 0;
  int vec_checked = 0;
  int gram_checked = 0;
  int job_checked = 0;
  int beam_checked = 0;
  int source_gap = 30;
  int ready_rate = 70;
  logic source_on = 1'b1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Drive the input stream
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source.pop_front());
    end
    if (!core_reset_sync.stage[1] || !source_on) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !s_axis_tready) begin
      s_axis_tvalid <= 1'b1;
    end else begin
      if (source.size() != 0 && $urandom_range(99) >= source_gap) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source[0].data;
        s_axis_tlast <= source[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Stand in for the factor engine
  int factor_busy = 0;
  assign factor_idle = factor_busy == 0;
  assign job_ready = factor_idle;

  always @(posedge clk_core) begin
    if (rst) begin
      factor_busy <= 0;
    end else if (job_valid && job_ready) begin
      factor_busy <= $urandom_range(80, 20);
    end else if (factor_busy != 0) begin
      factor_busy <= factor_busy - 1;
    end
  end

  // Stand in for detection
  int detect_pending = 0;
  int done_wait = 0;
  assign detect_busy = vec_count != 0 || detect_pending != 0;

  always @(posedge clk_core) begin
    prb_done <= 1'b0;
    if (rst) begin
      vec_ready <= 1'b0;
      vec_count <= 0;
      detect_pending <= 0;
      done_wait <= 0;
    end else begin
      vec_ready <= $urandom_range(99) < ready_rate;
      if (vec_valid && vec_ready) begin
        if (vec_count == 143) begin
          vec_count <= 0;
          detect_pending <= detect_pending + 1;
        end else begin
          vec_count <= vec_count + 1;
        end
      end
      if (detect_pending != 0) begin
        if (done_wait == 30) begin
          prb_done <= 1'b1;
          prb_done_count++;
          detect_pending <= detect_pending - 1;
          done_wait <= 0;
        end else begin
          done_wait <= done_wait + 1;
        end
      end
    end
  end

  // Check the unit outputs against the expected PRBs
  gram_word_t   want_gram;
  job_t         want_job;
  logic [255:0] want_vec;

  always @(posedge clk_core) begin
    if (core_reset_seen && !rst) begin
      if (gram_we) begin
        gram_checked++;
        if (!factor_idle) begin
          fail("Gram write while the factor engine is busy");
        end
        if (expected_gram.size() == 0) begin
          fail("unexpected Gram write");
        end else begin
          want_gram = expected_gram.pop_front();
          if (gram_waddr != want_gram.addr || gram_wdata != want_gram.data) begin
            fail($sformatf("Gram write %02x:%08x, expected %02x:%08x", gram_waddr, gram_wdata, want_gram.addr, want_gram.data));
          end
        end
      end
      if (job_valid && job_ready) begin
        job_checked++;
        if (expected_job.size() == 0) begin
          fail("unexpected job");
        end else begin
          want_job = expected_job.pop_front();
          if (job !== want_job) begin
            fail($sformatf("job %x, expected %x", job, want_job));
          end
        end
      end
      if (vec_valid && vec_ready) begin
        vec_checked++;
        if (expected_vec.size() == 0) begin
          fail("unexpected vector");
        end else begin
          want_vec = expected_vec.pop_front();
          if (vec_data !== want_vec) begin
            fail($sformatf("vector %0d differs", vec_checked));
          end
        end
      end
      if (frame_err) begin
        frame_seen++;
      end
      if (mod_err) begin
        mod_seen++;
      end
    end
  end

  // Check ready against the core reset window
  int core_free_cycles = 0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
    if (!core_reset_seen) begin
      core_free_cycles <= 0;
    end else if (rst) begin
      core_free_cycles <= 0;
      if (s_axis_tready) begin
        fail("s_axis_tready high while the core is in reset");
      end
    end else begin
      core_free_cycles <= core_free_cycles + 1;
      if (core_free_cycles == 0 && s_axis_tready) begin
        fail("s_axis_tready high in the first cycle after reset");
      end
    end
  end

  logic apb_reset_seen = 1'b0;

  always @(posedge pclk) begin
    if (prst === 1'b1) begin
      apb_reset_seen <= 1'b1;
    end
    if (apb_reset_seen && prst && apb_pready) begin
      fail("apb_pready high while the APB domain is in reset");
    end
  end

  // Check the beam pipe latency every cycle
  logic [511:0] beam_history [2];
  int beam_cycles = 0;

  logic [511:0] next_beam;

  always @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      next_beam[32 * i +: 32] = $urandom;
    end
    beam_in <= next_beam;
    beam_history[0] <= beam_in;
    beam_history[1] <= beam_history[0];
    beam_cycles <= beam_cycles + 1;
    if (beam_cycles > 3) begin
      beam_checked++;
      if (beam_out != beam_history[1]) begin
        fail("beam_out is not beam_in delayed by two cycles");
      end
    end
  end

  // Queue one PRB and its expected results
  task automatic queue_prb(input int layers, input logic [23:0] codes, input int last_at);
    logic [255:0] beats [150];
    int sent;
    job_t want;
    logic [7:0] present;
    for (int b = 0; b < 150; b++) begin
      for (int i = 0; i < 8; i++) begin
        beats[b][32 * i +: 32] = $urandom;
      end
    end
    beats[0][26:24] = 3'(layers - 1);
    beats[0][55:32] = codes;
    sent = last_at < 0 ? 150 : last_at + 1;
    for (int b = 0; b < sent; b++) begin
      source.push_back({b == last_at, beats[b]});
    end

    want.gslot = prb_index[0];
    want.cslot = prb_index[1:0];
    want.layers_m1 = 3'(layers - 1);
    want.noise_var = beats[0][15:0];
    want.noise_exp = beats[0][31:27];
    want.exponent = beats[0][23:16];
    want.tag = beats[0][79:64];
    want.mod = '0;
    want.mod_error = 1'b0;
    for (int j = 0; j < 8; j++) begin
      present[j] = j < layers;
      if (present[j] && codes[3 * j + 2]) begin
        want.mod_error = 1'b1;
      end else if (present[j]) begin
        want.mod[2 * j +: 2] = codes[3 * j +: 2];
      end
    end
    expected_job.push_back(want);

    for (int e = 0; e < 36; e++) begin
      automatic int b = 1 + e / 8;
      automatic logic [31:0] data = b < sent ? beats[b][32 * (e % 8) +: 32] : 32'd0;
      expected_gram.push_back({prb_index[0], 7'(e), data});
    end
    for (int r = 0; r < 144; r++) begin
      automatic logic [255:0] data = '0;
      if (6 + r < sent) begin
        for (int j = 0; j < 8; j++) begin
          data[32 * j +: 32] = present[j] ? beats[6 + r][32 * j +: 32] : 32'd0;
        end
      end
      expected_vec.push_back(data);
    end

    prb_index++;
    frame_expected += (last_at != 149) ? 1 : 0;
    mod_expected += want.mod_error ? 1 : 0;
  endtask

  function automatic logic [23:0] random_codes(input int max_code);
    logic [23:0] codes;
    for (int j = 0; j < 8; j++) begin
      codes[3 * j +: 3] = 3'($urandom_range(max_code));
    end
    return codes;
  endfunction

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((source.size() != 0 || expected_vec.size() != 0 || expected_job.size() != 0 || detect_pending != 0 || vec_count != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("traffic did not drain: %0d beats, %0d vectors, %0d jobs left", source.size(), expected_vec.size(), expected_job.size()));
    end
  endtask

  // APB master with the one wait state checked
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic err);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready) begin
      fail($sformatf("APB access to %03x completed without a wait state", addr));
    end
    @(posedge pclk);
    if (!apb_pready) begin
      fail($sformatf("APB access to %03x took more than one wait state", addr));
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    @(posedge pclk);
    apb_access(1'b0, addr, 32'd0, rdata, err);
    if (err) begin
      fail($sformatf("APB read of %03x gave an error", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    @(posedge pclk);
    apb_access(1'b1, addr, wdata, rdata, err);
    if (err) begin
      fail($sformatf("APB write of %03x gave an error", addr));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    apb_read(addr, value);
    if (value != want) begin
      fail($sformatf("%s reads %08x, expected %08x", name, value, want));
    end
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll a counter until it matches and return the pclk periods taken
  task automatic wait_counter(input logic [11:0] addr, input int want, input string name, output int periods);
    logic [31:0] value;
    periods = 0;
    value = 32'hFFFF_FFFF;
    while (value != 32'(want) && periods < 400) begin
      apb_read(addr, value);
      periods += 5;
    end
    if (value != 32'(want)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, want));
    end
  endtask

  // Wrapper latency checks
  logic        ram_req = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [255:0] ram_wdata = '0;
  logic [31:0]  gram_rdata;
  logic [255:0] out_rdata;
  logic [63:0]  coef_rdata;
  logic [63:0]  bank_rdata;
  logic         rf_ren = 1'b0;
  logic         rf_wen = 1'b0;

  nith_gram_ram gram_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (ram_req),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata[31:0]),
    .rdata   (gram_rdata)
  );

  nith_out_ram out_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (ram_req),
    .we      (ram_we),
    .addr    (ram_addr[5:0]),
    .wdata   (ram_wdata),
    .rdata   (out_rdata)
  );

  nith_coef_rf coef_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (rf_ren),
    .raddr   (ram_addr[6:0]),
    .rdata   (coef_rdata),
    .wen     (rf_wen),
    .waddr   (ram_addr[6:0]),
    .wdata   (ram_wdata[63:0])
  );

  nith_bank_rf bank_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (rf_ren),
    .raddr   (ram_addr[5:0]),
    .rdata   (bank_rdata),
    .wen     (rf_wen),
    .waddr   (ram_addr[5:0]),
    .wdata   (ram_wdata[63:0])
  );

  task automatic check_wrappers();
    logic [255:0] first;
    logic [255:0] second;
    for (int i = 0; i < 8; i++) begin
      first[32 * i +: 32] = $urandom;
      second[32 * i +: 32] = $urandom;
    end

    // Write two words, one per cycle
    @(posedge clk);
    #1;
    ram_req = 1'b1;
    ram_we = 1'b1;
    rf_wen = 1'b1;
    ram_addr = 8'd5;
    ram_wdata = first;
    @(posedge clk);
    #1;
    ram_addr = 8'd6;
    ram_wdata = second;
    @(posedge clk);
    #1;
    ram_req = 1'b0;
    ram_we = 1'b0;
    rf_wen = 1'b0;

    // Read in cycle c and expect data in cycle c + 3
    @(posedge clk);
    #1;
    ram_req = 1'b1;
    rf_ren = 1'b1;
    ram_addr = 8'd5;
    @(posedge clk);
    #1;
    ram_req = 1'b0;
    rf_ren = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (gram_rdata == first[31:0] || out_rdata == first || coef_rdata == first[63:0] || bank_rdata == first[63:0]) begin
      fail("wrapper read data arrived before cycle c + 3");
    end
    @(posedge clk);
    if (gram_rdata != first[31:0] || out_rdata != first || coef_rdata != first[63:0] || bank_rdata != first[63:0]) begin
      fail("wrapper read data missing in cycle c + 3");
    end
    wait_clk(5);
    if (gram_rdata != first[31:0] || out_rdata != first || coef_rdata != first[63:0] || bank_rdata != first[63:0]) begin
      fail("wrapper read data did not hold");
    end

    // Block a write during scan shift
    #1;
    scan_en = 1'b1;
    ram_req = 1'b1;
    ram_we = 1'b1;
    rf_wen = 1'b1;
    ram_addr = 8'd6;
    ram_wdata = first;
    @(posedge clk);
    #1;
    ram_req = 1'b0;
    ram_we = 1'b0;
    rf_wen = 1'b0;
    wait_clk(3);
    #1;
    scan_en = 1'b0;
    @(posedge clk);
    #1;
    ram_req = 1'b1;
    rf_ren = 1'b1;
    @(posedge clk);
    #1;
    ram_req = 1'b0;
    rf_ren = 1'b0;
    wait_clk(3);
    if (gram_rdata != second[31:0] || out_rdata != second || coef_rdata != second[63:0] || bank_rdata != second[63:0]) begin
      fail("a write during scan shift reached a macro");
    end
  endtask

  // Find the pclk edge one cycle ahead of a capture that changes the framing copy
  task automatic wait_capture_setup();
    do begin
      @(posedge pclk);
    end while (!(counters.req && !counters.req_sync.meta && !counters.req_seen && !counters.ack && counters.snapshot[63:32] != frame_copy));
  endtask

  int collisions = 0;

  always @(posedge pclk) begin
    if (registers.write && registers.offset == 10'h002 && apb_pwdata[0] && frame_changed) begin
      collisions++;
    end
  end

  // Test sequence
  logic [31:0] value;
  logic        err;
  int          periods;
  int          sleep_edges;
  time         reset_end;
  time         restore_time;

  initial begin
    $display("infra: wrapper latency");
    check_wrappers();

    $display("infra: power-on reset");
    rst_n = 1'b1;
    wait_pclk(4);
    presetn = 1'b1;
    wait_pclk(3);

    $display("infra: register reset values");
    expect_register(12'h000, 32'h1, "CTRL");
    expect_register(12'h004, 32'h0, "STATUS");
    expect_register(12'h008, 32'h0, "IRQ_STATUS");
    expect_register(12'h00C, 32'h0, "IRQ_ENABLE");
    expect_register(12'h010, 32'h0, "PRB_COUNT");
    expect_register(12'h014, 32'h0, "FRAME_ERR_COUNT");
    expect_register(12'h018, 32'h0, "MOD_ERR_COUNT");
    expect_register(12'h01C, 32'h4E53_4943, "ID");

    $display("infra: unmapped and read-only accesses");
    @(posedge pclk);
    apb_access(1'b0, 12'h020, 32'd0, value, err);
    if (!err || value != 32'd0) begin
      fail("unmapped read must return 0 with pslverr");
    end
    @(posedge pclk);
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, value, err);
    if (!err) begin
      fail("unmapped write must give pslverr");
    end
    @(posedge pclk);
    apb_access(1'b1, 12'h01C, 32'd0, value, err);
    if (err) begin
      fail("read-only write must not give pslverr");
    end
    expect_register(12'h01C, 32'h4E53_4943, "ID after write");
    apb_write(12'h00C, 32'h3);
    expect_register(12'h00C, 32'h3, "IRQ_ENABLE");
    apb_write(12'h00C, 32'h0);

    $display("infra: framing of normal, early and missing tlast and unknown codes");
    queue_prb(8, random_codes(3), 149);
    queue_prb(4, random_codes(7) & 24'o77770000 | 24'o00000123, 149);
    queue_prb(3, 24'o00000512, 149);
    queue_prb(8, random_codes(3), 0);
    queue_prb(5, random_codes(3), 3);
    queue_prb(8, random_codes(3), 5);
    queue_prb(2, random_codes(7), 50);
    queue_prb(8, random_codes(3), 148);
    queue_prb(1, random_codes(3), -1);
    queue_prb(6, random_codes(7), 149);
    queue_prb(8, random_codes(3), 149);
    wait_drained(40000);
    wait_clk(40);
    $display("infra: %0d Gram words, %0d jobs, %0d vectors checked", gram_checked, job_checked, vec_checked);
    if (frame_seen != frame_expected || mod_seen != mod_expected) begin
      fail($sformatf("error pulses %0d framing, %0d modulation, expected %0d and %0d", frame_seen, mod_seen, frame_expected, mod_expected));
    end

    $display("infra: counters reach APB with the root gate closed");
    wait (!root.gate_open);
    sleep_edges = 0;
    fork
      begin
        repeat (200) @(posedge clk_core) sleep_edges++;
      end
      wait_clk(200);
    join_any
    disable fork;
    if (sleep_edges != 0) begin
      fail($sformatf("clk_core ran %0d edges while the root gate was closed", sleep_edges));
    end
    wait_counter(12'h010, prb_done_count, "PRB_COUNT", periods);
    wait_counter(12'h014, frame_expected, "FRAME_ERR_COUNT", periods);
    wait_counter(12'h018, mod_expected, "MOD_ERR_COUNT", periods);
    if (root.gate_open) begin
      fail("root gate opened without traffic");
    end
    $display("infra: %0d PRBs, %0d framing errors, %0d modulation errors read back", prb_done_count, frame_expected, mod_expected);

    $display("infra: interrupt and write-one-to-clear");
    expect_register(12'h008, 32'h3, "IRQ_STATUS after errors");
    apb_write(12'h00C, 32'h1);
    wait_pclk(2);
    if (!irq) begin
      fail("irq low with FRAME_ERR set and enabled");
    end
    apb_write(12'h008, 32'h1);
    expect_register(12'h008, 32'h2, "IRQ_STATUS after clear");
    wait_pclk(2);
    if (irq) begin
      fail("irq high after clear");
    end
    queue_prb(8, random_codes(3), 20);
    wait (frame_err);
    wait_capture_setup();
    apb_access(1'b1, 12'h008, 32'h1, value, err);
    if (collisions != 1) begin
      fail("the clear did not meet the set in one cycle");
    end
    expect_register(12'h008, 32'h3, "IRQ_STATUS after clear against set");
    if (!irq) begin
      fail("irq lost after a clear against a set");
    end
    apb_write(12'h008, 32'h3);
    apb_write(12'h00C, 32'h0);
    wait_drained(20000);
    expect_register(12'h004, 32'h0, "STATUS when idle");

    $display("infra: CTRL.ENABLE cleared in mid-PRB");
    queue_prb(8, random_codes(3), 149);
    queue_prb(4, random_codes(3), 149);
    wait (input_stage.port_beat == 8'd10);
    apb_write(12'h000, 32'h0);
    wait (expected_job.size() == 1 && expected_vec.size() == 144);
    wait_clk(2000);
    if (source.size() != 150 || expected_vec.size() != 144) begin
      fail("a header was taken while CTRL.ENABLE was 0");
    end
    apb_write(12'h000, 32'h1);
    wait_drained(20000);

    $display("infra: core reset alone in mid-PRB");
    queue_prb(8, random_codes(7), 149);
    queue_prb(8, random_codes(3), 149);
    wait (input_stage.beat == 8'd60);
    #321;
    rst_n = 1'b0;
    wait (rst);
    source_on = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    source.delete();
    expected_gram.delete();
    expected_job.delete();
    expected_vec.delete();
    prb_index = 0;
    frame_expected = 0;
    mod_expected = 0;
    prb_done_count = 0;
    source_gap = 0;
    queue_prb(8, random_codes(3), 149);
    source_on = 1'b1;
    wait (!rst);
    @(posedge clk);
    @(posedge clk);
    if (!s_axis_tvalid || !s_axis_tready) begin
      fail("the header offered in the first cycle after reset was not taken in the second");
    end
    source_gap = 30;
    wait_drained(20000);
    wait_counter(12'h010, 1, "PRB_COUNT after core reset", periods);
    wait_counter(12'h014, 0, "FRAME_ERR_COUNT after core reset", periods);
    wait_counter(12'h018, 0, "MOD_ERR_COUNT after core reset", periods);

    $display("infra: APB reset alone while the block is idle");
    wait (!root.gate_open);
    @(posedge pclk);
    #1 presetn = 1'b0;
    wait_pclk(4);
    #1 presetn = 1'b1;
    while (!(prst && apb_reset_sync.stage[1])) begin
      @(posedge pclk);
    end
    reset_end = $time;
    fork
      apb_access(1'b0, 12'h010, 32'd0, value, err);
      begin
        wait (prb_copy == 32'd1);
        restore_time = $time;
      end
    join
    periods = int'((restore_time - reset_end) / 10000);
    $display("infra: counter copy restored %0d pclk periods after the APB reset", periods);
    if (periods > 10) begin
      fail("counter copy took more than 10 pclk periods after the APB reset");
    end
    wait_counter(12'h010, 1, "PRB_COUNT after APB reset", periods);
    expect_register(12'h000, 32'h1, "CTRL after APB reset");
    if (root.gate_open) begin
      fail("root gate opened during the APB reset");
    end

    $display("infra: core reset alone while the root gate is closed");
    wait (!root.gate_open);
    #123 rst_n = 1'b0;
    wait_clk(4);
    #1 rst_n = 1'b1;
    prb_done_count = 0;
    prb_index = 0;
    wait (!rst);
    wait_counter(12'h010, 0, "PRB_COUNT after idle core reset", periods);

    $display("infra: APB reset alone in mid-traffic");
    queue_prb(8, random_codes(3), 149);
    queue_prb(3, random_codes(3), 149);
    queue_prb(7, random_codes(3), 149);
    wait (expected_job.size() == 2);
    expect_register(12'h004, 32'h1, "STATUS in traffic");
    @(posedge pclk);
    #1 presetn = 1'b0;
    wait_pclk(4);
    #1 presetn = 1'b1;
    wait_drained(40000);
    wait_counter(12'h010, 3, "PRB_COUNT after APB reset in traffic", periods);

    $display("infra: %0d beam cycles checked", beam_checked);
    if (errors == 0) begin
      $display("infra: PASS");
    end else begin
      $display("infra: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("infra: FAIL, timeout");
    $finish;
  end

endmodule
