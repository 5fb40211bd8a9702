// Decision unit

module nith_decision #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   partial_valid,
  input  logic [2:0]             partial_slot,
  input  logic [LANES-1:0]       partial_active,
  input  logic [LANES-1:0][47:0] partial,

  input  logic                   plan,
  input  logic [1:0]             plan_modulation,
  input  logic [2:0]             plan_layer,
  input  logic [2:0]             plan_group_slot,
  input  logic                   plan_last,
  input  logic                   plan_bias_part,
  input  logic                   bias_capture_early,
  input  logic [63:0]            cancel_word,
  input  logic                   round_start,

  output logic                   symbol_valid,
  output logic [2:0]             symbol_slot,
  output logic [9:0]             symbol,

  output logic                   result_valid,
  output logic [2:0]             result_slot,
  output logic [31:0]            result_symbol,
  output logic [2:0]             result_layer,
  output logic [2:0]             result_group_slot,
  output logic                   result_last
);

  typedef struct packed {
    logic [15:0] bias_mantissa;
    logic [5:0]  bias_shift;
    logic [1:0]  modulation;
    logic [2:0]  layer;
    logic [2:0]  group_slot;
    logic        last;
  } round_t;

  // Test the range by the bits above the result, which is shallower than a compare
  function automatic logic signed [23:0] saturate_24(input logic signed [47:0] value);
    if (value[47:23] != {25{value[47]}}) begin
      return value[47] ? -24'sd8388608 : 24'sd8388607;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Offset a right shift for rounding, less one below zero
  function automatic logic signed [40:0] round_offset(input logic [5:0] amount, input logic negative);
    logic signed [40:0] offset;
    offset = '0;
    if (amount != 6'd0 && amount <= 6'd40) begin
      offset[amount - 6'd1] = 1'b1;
      offset = offset - (negative ? 41'sd1 : 41'sd0);
    end
    return offset;
  endfunction

  // Return zero for shifts beyond 40, because a 41-bit value and its offset then round to zero
  function automatic logic signed [23:0] shift_bias(input logic signed [40:0] value, input logic [5:0] amount);
    if (amount > 6'd40) begin
      return 24'sd0;
    end
    return saturate_24(48'(value >>> amount));
  endfunction

  // Slice to an odd level. A negative part is taken as its complement plus one, which carries into the index only when the low 19 bits of the complement are all ones.
  function automatic logic [4:0] slice(input logic signed [23:0] value, input logic [3:0] level);
    logic [23:0] below;
    logic [4:0]  index;
    logic [5:0]  odd;
    logic [3:0]  clipped;
    below = ~value;
    index = value[23] ? below[23:19] + {4'd0, &below[18:0]} : value[23:19];
    odd = {index, 1'b1};
    clipped = (odd > {2'd0, level}) ? level : odd[3:0];
    return value[23] ? -{1'b0, clipped} : {1'b0, clipped};
  endfunction

  round_t      next_round;
  logic [1:0]  next_modulation;
  logic [2:0]  next_layer;
  logic [2:0]  next_group_slot;
  logic        next_last;
  logic [15:0] next_bias_mantissa;
  logic [5:0]  next_bias_shift;
  round_t      staged_round;
  round_t      bias_round;
  round_t      slice_round;
  logic        next_bias_part;
  logic        bias_capture;
  logic [31:0] bias_word;
  logic        next_plan_clk;
  logic        next_bias_clk;
  logic        staged_clk;
  logic        bias_round_clk;
  logic        slice_round_clk;

  logic [5:0]       stage_valid;
  logic [5:0][2:0]  stage_slot;
  logic             pipeline_clk;

  logic [26:0]        lane_sum_real;
  logic [26:0]        lane_carry_real;
  logic [26:0]        lane_sum_imag;
  logic [26:0]        lane_carry_imag;
  logic [26:0]        total_real;
  logic [26:0]        total_imag;
  logic signed [23:0] z_real;
  logic signed [23:0] z_imag;
  logic               z_clk;

  logic [40:0]        bias_row_sum_real;
  logic [40:0]        bias_row_carry_real;
  logic [40:0]        bias_row_sum_imag;
  logic [40:0]        bias_row_carry_imag;
  logic [40:0]        bias_sum_real;
  logic [40:0]        bias_carry_real;
  logic [40:0]        bias_sum_imag;
  logic [40:0]        bias_carry_imag;
  logic [5:0]         bias_product_shift;
  logic               bias_product_clk;
  logic [40:0]        bias_total_real;
  logic [40:0]        bias_total_imag;
  logic signed [40:0] scaled_real;
  logic signed [40:0] scaled_imag;
  logic [5:0]         scaled_shift;
  logic               scaled_clk;
  logic signed [23:0] v_real;
  logic signed [23:0] v_imag;
  logic               v_clk;

  logic [3:0]         level;
  logic [15:0]        scale;
  logic [40:0]        output_row_sum_real;
  logic [40:0]        output_row_carry_real;
  logic [40:0]        output_row_sum_imag;
  logic [40:0]        output_row_carry_imag;
  logic [40:0]        output_sum_real;
  logic [40:0]        output_carry_real;
  logic [40:0]        output_sum_imag;
  logic [40:0]        output_carry_imag;
  logic               decided_clk;
  logic [40:0]        output_total_real;
  logic [40:0]        output_total_imag;
  logic signed [40:0] output_real;
  logic signed [40:0] output_imag;
  logic               output_clk;

  // Capture the next round
  nith_clock_gate next_plan_gate (
    .clk         (clk),
    .enable      (plan || rst),
    .test_enable (scan_en),
    .gclk        (next_plan_clk)
  );

  always_ff @(posedge next_plan_clk) begin
    next_modulation <= plan_modulation;
    next_layer <= plan_layer;
    next_group_slot <= plan_group_slot;
    next_last <= plan_last;
    next_bias_part <= plan_bias_part;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_capture <= 1'b0;
    end else begin
      bias_capture <= bias_capture_early;
    end
  end

  assign bias_word = next_bias_part ? cancel_word[63:32] : cancel_word[31:0];

  nith_clock_gate next_bias_gate (
    .clk         (clk),
    .enable      (bias_capture || rst),
    .test_enable (scan_en),
    .gclk        (next_bias_clk)
  );

  always_ff @(posedge next_bias_clk) begin
    next_bias_mantissa <= bias_word[15:0];
    next_bias_shift <= bias_word[21:16];
  end

  always_comb begin
    next_round.bias_mantissa = next_bias_mantissa;
    next_round.bias_shift = next_bias_shift;
    next_round.modulation = next_modulation;
    next_round.layer = next_layer;
    next_round.group_slot = next_group_slot;
    next_round.last = next_last;
  end

  // Stage the round when it starts, so the next fetch can proceed
  nith_clock_gate staged_gate (
    .clk         (clk),
    .enable      (round_start || rst),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_round <= next_round;
  end

  // Switch rounds with the first RE
  nith_clock_gate bias_round_gate (
    .clk         (clk),
    .enable      ((partial_valid && partial_slot == 3'd0) || rst),
    .test_enable (scan_en),
    .gclk        (bias_round_clk)
  );

  always_ff @(posedge bias_round_clk) begin
    bias_round <= staged_round;
  end

  nith_clock_gate slice_round_gate (
    .clk         (clk),
    .enable      ((stage_valid[2] && stage_slot[2] == 3'd0) || rst),
    .test_enable (scan_en),
    .gclk        (slice_round_clk)
  );

  always_ff @(posedge slice_round_clk) begin
    slice_round <= bias_round;
  end

  // Shift the RE tokens
  nith_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (partial_valid || (|stage_valid) || rst),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], partial_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_slot <= {stage_slot[4:0], partial_slot};
  end

  // Sum the lanes. An idle lane's partial register is gated and stale, so it counts as zero here.
  logic [LANES-1:0][26:0] terms_real;
  logic [LANES-1:0][26:0] terms_imag;

  for (genvar lane = 0; lane < LANES; lane++) begin : terms
    assign terms_real[lane] = partial_active[lane] ? 27'($signed(partial[lane][23:0])) : 27'd0;
    assign terms_imag[lane] = partial_active[lane] ? 27'($signed(partial[lane][47:24])) : 27'd0;
  end

  always_comb begin
    logic [26:0] next_sum;
    logic [26:0] next_carry;
    lane_sum_real = terms_real[0];
    lane_carry_real = terms_real[1];
    lane_sum_imag = terms_imag[0];
    lane_carry_imag = terms_imag[1];
    for (int lane = 2; lane < LANES; lane++) begin
      next_sum = lane_sum_real ^ lane_carry_real ^ terms_real[lane];
      next_carry = ((lane_sum_real & lane_carry_real) | (lane_sum_real & terms_real[lane]) | (lane_carry_real & terms_real[lane])) << 1;
      lane_sum_real = next_sum;
      lane_carry_real = next_carry;
      next_sum = lane_sum_imag ^ lane_carry_imag ^ terms_imag[lane];
      next_carry = ((lane_sum_imag & lane_carry_imag) | (lane_sum_imag & terms_imag[lane]) | (lane_carry_imag & terms_imag[lane])) << 1;
      lane_sum_imag = next_sum;
      lane_carry_imag = next_carry;
    end
  end

  nith_detect_adder #(
    .WIDTH (27)
  ) lane_adder_real (
    .a        (lane_sum_real),
    .b        (lane_carry_real),
    .carry_in (1'b0),
    .sum      (total_real)
  );

  nith_detect_adder #(
    .WIDTH (27)
  ) lane_adder_imag (
    .a        (lane_sum_imag),
    .b        (lane_carry_imag),
    .carry_in (1'b0),
    .sum      (total_imag)
  );

  // Saturate the lane sum
  nith_clock_gate z_gate (
    .clk         (clk),
    .enable      (partial_valid || rst),
    .test_enable (scan_en),
    .gclk        (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_real <= saturate_24(48'($signed(total_real)));
    z_imag <= saturate_24(48'($signed(total_imag)));
  end

  // Multiply by the bias mantissa. The rounding offset of the later shift enters as the addend, so the shift stage only shifts.
  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (41)
  ) bias_multiplier_real (
    .multiplicand (z_real),
    .multiplier   ({1'b0, bias_round.bias_mantissa}),
    .negate       (1'b0),
    .addend       (round_offset(bias_round.bias_shift, z_real[23])),
    .sum_row      (bias_row_sum_real),
    .carry_row    (bias_row_carry_real)
  );

  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (41)
  ) bias_multiplier_imag (
    .multiplicand (z_imag),
    .multiplier   ({1'b0, bias_round.bias_mantissa}),
    .negate       (1'b0),
    .addend       (round_offset(bias_round.bias_shift, z_imag[23])),
    .sum_row      (bias_row_sum_imag),
    .carry_row    (bias_row_carry_imag)
  );

  nith_clock_gate bias_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0] || rst),
    .test_enable (scan_en),
    .gclk        (bias_product_clk)
  );

  always_ff @(posedge bias_product_clk) begin
    bias_sum_real <= bias_row_sum_real;
    bias_carry_real <= bias_row_carry_real;
    bias_sum_imag <= bias_row_sum_imag;
    bias_carry_imag <= bias_row_carry_imag;
    bias_product_shift <= bias_round.bias_shift;
  end

  // Propagate the carries
  nith_detect_adder #(
    .WIDTH (41)
  ) bias_adder_real (
    .a        (bias_sum_real),
    .b        (bias_carry_real),
    .carry_in (1'b0),
    .sum      (bias_total_real)
  );

  nith_detect_adder #(
    .WIDTH (41)
  ) bias_adder_imag (
    .a        (bias_sum_imag),
    .b        (bias_carry_imag),
    .carry_in (1'b0),
    .sum      (bias_total_imag)
  );

  nith_clock_gate scaled_gate (
    .clk         (clk),
    .enable      (stage_valid[1] || rst),
    .test_enable (scan_en),
    .gclk        (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_real <= bias_total_real;
    scaled_imag <= bias_total_imag;
    scaled_shift <= bias_product_shift;
  end

  // Shift and saturate
  nith_clock_gate v_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || rst),
    .test_enable (scan_en),
    .gclk        (v_clk)
  );

  always_ff @(posedge v_clk) begin
    v_real <= shift_bias(scaled_real, scaled_shift);
    v_imag <= shift_bias(scaled_imag, scaled_shift);
  end

  // Slice and scale to unit energy
  always_comb begin
    level = 4'((5'd2 << slice_round.modulation) - 5'd1);
    case (slice_round.modulation)
      2'd0: scale = 16'd46341;
      2'd1: scale = 16'd20724;
      2'd2: scale = 16'd10112;
      default: scale = 16'd5026;
    endcase
  end

  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (41)
  ) output_multiplier_real (
    .multiplicand (v_real),
    .multiplier   ({1'b0, scale}),
    .negate       (1'b0),
    .addend       (v_real[23] ? 41'd524287 : 41'd524288),
    .sum_row      (output_row_sum_real),
    .carry_row    (output_row_carry_real)
  );

  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (41)
  ) output_multiplier_imag (
    .multiplicand (v_imag),
    .multiplier   ({1'b0, scale}),
    .negate       (1'b0),
    .addend       (v_imag[23] ? 41'd524287 : 41'd524288),
    .sum_row      (output_row_sum_imag),
    .carry_row    (output_row_carry_imag)
  );

  nith_clock_gate decided_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || rst),
    .test_enable (scan_en),
    .gclk        (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    symbol[4:0] <= slice(v_real, level);
    symbol[9:5] <= slice(v_imag, level);
    output_sum_real <= output_row_sum_real;
    output_carry_real <= output_row_carry_real;
    output_sum_imag <= output_row_sum_imag;
    output_carry_imag <= output_row_carry_imag;
  end

  // Propagate the output carries
  nith_detect_adder #(
    .WIDTH (41)
  ) output_adder_real (
    .a        (output_sum_real),
    .b        (output_carry_real),
    .carry_in (1'b0),
    .sum      (output_total_real)
  );

  nith_detect_adder #(
    .WIDTH (41)
  ) output_adder_imag (
    .a        (output_sum_imag),
    .b        (output_carry_imag),
    .carry_in (1'b0),
    .sum      (output_total_imag)
  );

  nith_clock_gate output_gate (
    .clk         (clk),
    .enable      (stage_valid[4] || rst),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_real <= output_total_real;
    output_imag <= output_total_imag;
  end

  // Broadcast the symbol and pass the result on
  always_comb begin
    symbol_valid = stage_valid[4];
    symbol_slot = stage_slot[4];
    result_valid = stage_valid[5];
    result_slot = stage_slot[5];
    result_symbol = {saturate_16(output_imag[40:20]), saturate_16(output_real[40:20])};
    result_layer = slice_round.layer;
    result_group_slot = slice_round.group_slot;
    result_last = slice_round.last;
  end

endmodule
