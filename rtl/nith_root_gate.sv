// Root clock gate

module nith_root_gate (
  input  logic clk,
  input  logic rst_early,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic s_axis_tvalid,
  input  logic input_busy,
  input  logic factor_idle,
  input  logic detect_busy,
  output logic sleep,
  output logic busy,
  output logic clk_core
);

  logic       work;
  logic       idle;
  logic [3:0] idle_count;
  logic       gate_open;

  assign work = input_busy || !factor_idle || detect_busy;
  assign idle = !work && !(s_axis_tvalid && enable);

  // Report a PRB in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= work;
    end
  end

  // Wait for 16 idle cycles before sleeping because the busy flags of the units can drop briefly at hand-offs
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 4'd0;
      sleep <= 1'b0;
    end else begin
      if (!idle) begin
        idle_count <= 4'd0;
      end else if (idle_count != 4'd15) begin
        idle_count <= idle_count + 4'd1;
      end
      sleep <= idle && idle_count == 4'd15;
    end
  end

  // Close the gate one cycle after sleep is asserted, because the input stage needs that last edge to drop tready
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= !(sleep && idle);
    end
  end

  nith_clock_gate root_gate (
    .clk         (clk),
    .enable      (gate_open || rst_early || rst),
    .test_enable (scan_en),
    .gclk        (clk_core)
  );

endmodule
