// Reciprocal unit

module nith_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [44:0] value,
  output logic        busy,
  output logic        done,
  output logic [15:0] mantissa,
  output logic [5:0]  shift
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    NORMALIZE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [44:0] operand;
  logic [5:0]  position;
  logic [44:0] divisor;
  logic [44:0] remainder;
  logic [17:0] quotient;
  logic [45:0] doubled;
  logic [46:0] difference;
  logic [18:0] rounded;
  logic        operand_clk;
  logic        position_clk;
  logic        divisor_clk;
  logic        divide_clk;

  // Find the leading one of a 45-bit value
  function automatic logic [5:0] lead(input logic [44:0] x);
    logic [63:0] bits;
    logic [5:0]  result;
    bits = {19'd0, x};
    result = 6'd0;
    result[5] = |bits[63:32];
    bits = result[5] ? {32'd0, bits[63:32]} : bits;
    result[4] = |bits[31:16];
    bits = result[4] ? {48'd0, bits[31:16]} : bits;
    result[3] = |bits[15:8];
    bits = result[3] ? {56'd0, bits[15:8]} : bits;
    result[2] = |bits[7:4];
    bits = result[2] ? {60'd0, bits[7:4]} : bits;
    result[1] = |bits[3:2];
    bits = result[1] ? {62'd0, bits[3:2]} : bits;
    result[0] = bits[1];
    return result;
  endfunction

  // Sequence the division
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          state <= DIVIDE;
          step <= 5'd0;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd17) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISH;

  // Capture the operand, then its leading one
  nith_clock_gate operand_gate (
    .clk         (clk),
    .enable      ((start && state == IDLE) || rst),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= value;
  end

  nith_clock_gate position_gate (
    .clk         (clk),
    .enable      (state == LEAD || rst),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= lead(operand);
  end

  // Normalize the divisor to bit 44
  nith_clock_gate divisor_gate (
    .clk         (clk),
    .enable      (state == NORMALIZE || rst),
    .test_enable (scan_en),
    .gclk        (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= operand << (6'd44 - position);
  end

  // Take one quotient bit per cycle
  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};

  // The numerator 2^61 enters as a first partial remainder of 2^43
  nith_clock_gate divide_gate (
    .clk         (clk),
    .enable      (state == NORMALIZE || state == DIVIDE || rst),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (state == NORMALIZE) begin
      remainder <= 45'd1 << 43;
      quotient <= 18'd0;
    end else if (difference[46]) begin
      remainder <= doubled[44:0];
      quotient <= {quotient[16:0], 1'b0};
    end else begin
      remainder <= difference[44:0];
      quotient <= {quotient[16:0], 1'b1};
    end
  end

  // Round the quotient by one bit and clamp
  assign rounded = ({1'b0, quotient} + 19'd1) >> 1;
  assign mantissa = rounded[16] ? 16'hFFFF : rounded[15:0];
  assign shift = position;

endmodule
