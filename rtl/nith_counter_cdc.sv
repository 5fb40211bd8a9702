// Event counters and their pclk copies

module nith_counter_cdc (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        prb_done,
  input  logic        frame_err,
  input  logic        mod_err,

  input  logic        pclk,
  input  logic        prst,
  output logic [31:0] prb_copy,
  output logic [31:0] frame_copy,
  output logic [31:0] mod_copy,
  output logic        frame_changed,
  output logic        mod_changed
);

  logic [31:0] prb_count;
  logic [31:0] frame_count;
  logic [31:0] mod_count;
  logic        prb_clk;
  logic        frame_clk;
  logic        mod_clk;

  logic        ack_seen;
  logic [5:0]  hold_count;
  logic        hold_done;
  logic        req;
  logic        launch;
  logic [95:0] snapshot;
  logic        snapshot_clk;

  logic        req_seen;
  logic        ack;
  logic        capture;
  logic        copy_clk;

  // Count events on the core clock
  nith_clock_gate prb_gate (
    .clk         (clk_core),
    .enable      (prb_done || rst),
    .test_enable (scan_en),
    .gclk        (prb_clk)
  );

  always_ff @(posedge prb_clk) begin
    if (rst) begin
      prb_count <= 32'd0;
    end else begin
      prb_count <= prb_count + 32'd1;
    end
  end

  nith_clock_gate frame_gate (
    .clk         (clk_core),
    .enable      (frame_err || rst),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  nith_clock_gate mod_gate (
    .clk         (clk_core),
    .enable      (mod_err || rst),
    .test_enable (scan_en),
    .gclk        (mod_clk)
  );

  always_ff @(posedge mod_clk) begin
    if (rst) begin
      mod_count <= 32'd0;
    end else begin
      mod_count <= mod_count + 32'd1;
    end
  end

  // Synchronize the acknowledge
  nith_sync ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Hold off 64 core cycles after reset, which is more than 4 pclk periods at 983.04 MHz
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 6'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  assign hold_done = hold_count == 6'd63;

  // Run the four-phase request
  assign launch = !rst && !req && !ack_seen && hold_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Take the snapshot as the request rises
  nith_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (launch || rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // Hold the snapshot through reset because the pclk side may be capturing it
  always_ff @(posedge snapshot_clk) begin
    if (launch) begin
      snapshot <= {mod_count, frame_count, prb_count};
    end
  end

  // Synchronize the request
  nith_sync req_sync (
    .clk (pclk),
    .d   (req),
    .q   (req_seen)
  );

  // Hold the acknowledge high in reset, so that a request pending at the
  // reset is refused and the sender launches a fresh snapshot after it
  always_ff @(posedge pclk) begin
    if (prst) begin
      ack <= 1'b1;
    end else begin
      ack <= req_seen;
    end
  end

  assign capture = req_seen && !ack && !prst;

  // Capture all three copies in one transfer
  nith_clock_gate copy_gate (
    .clk         (pclk),
    .enable      (capture || prst),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (prst) begin
      prb_copy <= 32'd0;
      frame_copy <= 32'd0;
      mod_copy <= 32'd0;
    end else begin
      prb_copy <= snapshot[31:0];
      frame_copy <= snapshot[63:32];
      mod_copy <= snapshot[95:64];
    end
  end

  assign frame_changed = capture && snapshot[63:32] != frame_copy;
  assign mod_changed = capture && snapshot[95:64] != mod_copy;

endmodule
