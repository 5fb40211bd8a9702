// Factor engine unit testbench

`timescale 1ns / 1ps

module nith_factor_tb;

  localparam int MAX_PRBS = 1024;

  logic         clk;
  logic         rst;
  logic         gram_we;
  logic [7:0]   gram_waddr;
  logic [31:0]  gram_wdata;
  logic         factor_idle;
  logic         job_valid;
  logic         job_ready;
  logic         job_gslot;
  logic [1:0]   job_cslot;
  logic [2:0]   job_layers_m1;
  logic [15:0]  job_noise_var;
  logic [4:0]   job_noise_exp;
  logic [15:0]  job_mod;
  logic [15:0]  job_tag;
  logic [7:0]   job_exponent;
  logic         job_mod_error;
  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_cslot;
  logic [2:0]   res_layers_m1;
  logic [15:0]  res_mod;
  logic [23:0]  res_order;
  logic [127:0] res_sinr;
  logic [15:0]  res_tag;
  logic [7:0]   res_exponent;
  logic         res_mod_error;
  logic         filt_wen;
  logic [6:0]   filt_waddr;
  logic [63:0]  filt_wdata;
  logic         canc_wen;
  logic [6:0]   canc_waddr;
  logic [63:0]  canc_wdata;

  logic [71:0]  jobs [MAX_PRBS];
  logic [31:0]  grams [MAX_PRBS*36];
  logic [63:0]  filters [MAX_PRBS*32];
  logic [63:0]  cancels [MAX_PRBS*32];
  logic [151:0] results [MAX_PRBS];

  int           prbs;
  int           current;
  int           layers;
  int           errors;
  longint       cycle;
  longint       accept_cycle;
  longint       cycles_max [1:8];
  longint       cycles_min [1:8];
  longint       cycles_sum [1:8];
  int           cycles_count [1:8];
  logic [31:0]  filter_seen;
  logic [31:0]  cancel_seen;
  logic         done;
  string        directory;

  nith_factor dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .gram_we       (gram_we),
    .gram_waddr    (gram_waddr),
    .gram_wdata    (gram_wdata),
    .factor_idle   (factor_idle),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_gslot     (job_gslot),
    .job_cslot     (job_cslot),
    .job_layers_m1 (job_layers_m1),
    .job_noise_var (job_noise_var),
    .job_noise_exp (job_noise_exp),
    .job_mod       (job_mod),
    .job_tag       (job_tag),
    .job_exponent  (job_exponent),
    .job_mod_error (job_mod_error),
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
    .filt_wen      (filt_wen),
    .filt_waddr    (filt_waddr),
    .filt_wdata    (filt_wdata),
    .canc_wen      (canc_wen),
    .canc_waddr    (canc_waddr),
    .canc_wdata    (canc_wdata)
  );

  // Run the clock and count cycles
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch and stop after a few
  task automatic fail(input string message);
    errors++;
    $display("FAIL prb %0d: %s", current, message);
    if (errors >= 10) begin
      $display("UNIT FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // Check every coefficient write against the model image
  always @(posedge clk) begin
    if (!rst && filt_wen) begin
      check_write(1'b0, filt_waddr, filt_wdata);
    end
    if (!rst && canc_wen) begin
      check_write(1'b1, canc_waddr, canc_wdata);
    end
  end

  task automatic check_write(input logic cancel, input logic [6:0] address, input logic [63:0] data);
    int          line;
    logic [63:0] expected;
    string       name;
    name = cancel ? "cancel" : "filter";
    line = address[4:0];
    if (address[6:5] != current[1:0]) begin
      fail($sformatf("%s write to slot %0d", name, address[6:5]));
    end else if (address[4:2] >= layers) begin
      fail($sformatf("%s write to stage %0d of %0d", name, address[4:2], layers));
    end else begin
      expected = cancel ? cancels[current*32+line] : filters[current*32+line];
      if (data !== expected) begin
        fail($sformatf("%s row %0d word %0d got %h expected %h", name, line / 4, line % 4, data, expected));
      end
      if (cancel ? cancel_seen[line] : filter_seen[line]) begin
        fail($sformatf("%s row %0d word %0d written twice", name, line / 4, line % 4));
      end
      if (cancel) begin
        cancel_seen[line] = 1'b1;
      end else begin
        filter_seen[line] = 1'b1;
      end
    end
  endtask

  // Check the result set when the engine finishes
  always @(posedge clk) begin
    logic [31:0] expected_rows;
    longint      spent;
    if (!rst && res_valid) begin
      expected_rows = 32'hFFFF_FFFF >> (32 - 4 * layers);
      if (filter_seen !== expected_rows || cancel_seen !== expected_rows) begin
        fail($sformatf("rows written filter %h cancel %h expected %h", filter_seen, cancel_seen, expected_rows));
      end
      if (res_order !== results[current][23:0]) begin
        fail($sformatf("order %h expected %h", res_order, results[current][23:0]));
      end
      if (res_sinr !== results[current][151:24]) begin
        fail($sformatf("sinr %h expected %h", res_sinr, results[current][151:24]));
      end
      if (res_cslot !== current[1:0] || res_layers_m1 !== jobs[current][26:24] || res_mod !== jobs[current][47:32] ||
          res_tag !== jobs[current][63:48] || res_exponent !== jobs[current][23:16] ||
          res_mod_error !== jobs[current][27]) begin
        fail("job fields not passed through");
      end
      spent = cycle - accept_cycle;
      cycles_sum[layers] += spent;
      cycles_count[layers]++;
      if (spent > cycles_max[layers]) begin
        cycles_max[layers] = spent;
      end
      if (spent < cycles_min[layers]) begin
        cycles_min[layers] = spent;
      end
      done = 1'b1;
    end
  end

  // Hold res_ready low now and then, as detection does while its result sets are full
  always @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b1;
    end else if (res_valid) begin
      res_ready <= ($urandom_range(0, 3) != 0);
    end else if (!res_ready) begin
      res_ready <= ($urandom_range(0, 15) == 0);
    end
  end

  // Load each PRB's Gram, start the job and wait for its results
  initial begin
    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("prbs=%d", prbs)) begin
      $display("UNIT FAIL: give +dir=<dump directory> and +prbs=<count>");
      $finish;
    end
    $readmemh({directory, "/job.hex"}, jobs, 0, prbs - 1);
    $readmemh({directory, "/gram.hex"}, grams, 0, prbs * 36 - 1);
    $readmemh({directory, "/filter.hex"}, filters, 0, prbs * 32 - 1);
    $readmemh({directory, "/cancel.hex"}, cancels, 0, prbs * 32 - 1);
    $readmemh({directory, "/result.hex"}, results, 0, prbs - 1);
    $display("unit: %0d PRBs from %s", prbs, directory);

    for (int n = 1; n <= 8; n++) begin
      cycles_max[n] = 0;
      cycles_min[n] = 1 << 30;
      cycles_sum[n] = 0;
      cycles_count[n] = 0;
    end
    errors = 0;
    cycle = 0;
    current = 0;
    layers = 1;
    rst = 1'b1;
    gram_we = 1'b0;
    job_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Drive on the falling edge so that the engine samples settled inputs
    for (int prb = 0; prb < prbs; prb++) begin
      @(negedge clk);
      while (!factor_idle) begin
        @(negedge clk);
      end
      for (int e = 0; e < 36; e++) begin
        gram_we = 1'b1;
        gram_waddr = 8'((prb % 2) * 128 + e);
        gram_wdata = grams[prb*36+e];
        @(negedge clk);
      end
      gram_we = 1'b0;
      job_valid = 1'b1;
      job_gslot = 1'((prb % 2));
      job_cslot = 2'(prb % 4);
      job_noise_var = jobs[prb][15:0];
      job_noise_exp = jobs[prb][68:64];
      job_exponent = jobs[prb][23:16];
      job_layers_m1 = jobs[prb][26:24];
      job_mod_error = jobs[prb][27];
      job_mod = jobs[prb][47:32];
      job_tag = jobs[prb][63:48];
      while (!job_ready) begin
        @(negedge clk);
      end
      current = prb;
      layers = int'(jobs[prb][26:24]) + 1;
      filter_seen = 32'd0;
      cancel_seen = 32'd0;
      done = 1'b0;
      @(posedge clk);
      accept_cycle = cycle;
      @(negedge clk);
      job_valid = 1'b0;
      while (!done) begin
        @(negedge clk);
        if (cycle - accept_cycle > 5000) begin
          fail("no result within 5000 cycles");
          $finish;
        end
      end
      if ((prb + 1) % 50 == 0) begin
        $display("unit: %0d PRBs checked, %0d errors", prb + 1, errors);
      end
    end

    for (int n = 1; n <= 8; n++) begin
      if (cycles_count[n] > 0) begin
        $display("unit: n=%0d PRBs %0d cycles min %0d mean %0d max %0d", n, cycles_count[n], cycles_min[n],
                 cycles_sum[n] / cycles_count[n], cycles_max[n]);
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS %0d PRBs", prbs);
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
