// Factor engine rounding stages

module nith_factor_round (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        shift_enable,
  input  logic        round_enable,
  input  logic [52:0] value_re,
  input  logic [52:0] value_im,
  input  logic [5:0]  distance,
  input  logic        sinr_mode,
  input  logic [1:0]  limit,
  output logic [23:0] result_re,
  output logic [23:0] result_im
);

  localparam logic [1:0] LIMIT_16 = 2'd1;

  logic [57:0] shifted [2];
  logic        increment [2];
  logic [57:0] shifted_q [2];
  logic        increment_q [2];
  logic        sinr_q;
  logic [1:0]  limit_q;
  logic [23:0] saturated [2];
  logic        shift_clk;
  logic        round_clk;

  // Shift right by distance - 5 and note whether ones were lost
  function automatic logic [58:0] shift_part(input logic [52:0] value, input logic [5:0] amount);
    logic [57:0] extended;
    logic [57:0] lost_mask;
    logic        sticky;
    extended = {value, 5'd0};
    lost_mask = ~({58{1'b1}} << amount);
    sticky = |(extended & lost_mask);
    return {$signed(extended) >>> amount, ~value[52] | sticky};
  endfunction

  // Round half away from zero and clamp. Only the bits that reach the output are incremented,
  // and the range is judged on the upper bits before the increment, using the carry out of the low part.
  function automatic logic [23:0] round_part(input logic [57:0] value, input logic bump,
                                             input logic sinr, input logic [1:0] width);
    logic [25:0] low24;
    logic [17:0] low16;
    logic [18:0] low_sinr;
    logic [16:0] halved;
    logic [16:0] offset;
    logic        fits;

    // Take 64 off the SINR and clamp it to 16 unsigned bits
    if (sinr) begin
      low_sinr = {1'b0, value[17:0]} + 19'(bump);
      halved = low_sinr[17:1];
      offset = halved - 17'd64;
      if (value[57]) begin
        return 24'd0;
      end else if (|value[56:18] || low_sinr[18]) begin
        return 24'h00FFFF;
      end else if (halved[16:6] == 11'd0) begin
        return 24'd0;
      end else if (offset[16]) begin
        return 24'h00FFFF;
      end
      return {8'd0, offset[15:0]};
    end

    if (width == LIMIT_16) begin
      low16 = {1'b0, value[16:0]} + 18'(bump);
      if (low16[17] || low16[16]) begin
        fits = &value[57:17];
      end else begin
        fits = ~|value[57:17];
      end
      if (!fits) begin
        return value[57] ? 24'hFF8000 : 24'h007FFF;
      end
      return {{8{low16[16]}}, low16[16:1]};
    end

    low24 = {1'b0, value[24:0]} + 26'(bump);
    if (low24[25] || low24[24]) begin
      fits = &value[57:25];
    end else begin
      fits = ~|value[57:25];
    end
    if (!fits) begin
      return value[57] ? 24'h800000 : 24'h7FFFFF;
    end
    return low24[24:1];
  endfunction

  // Shift both parts
  assign {shifted[0], increment[0]} = shift_part(value_re, distance);
  assign {shifted[1], increment[1]} = shift_part(value_im, distance);

  nith_clock_gate shift_gate (
    .clk         (clk),
    .enable      (shift_enable || rst),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int part = 0; part < 2; part++) begin
      shifted_q[part] <= shifted[part];
      increment_q[part] <= increment[part];
    end
    sinr_q <= sinr_mode;
    limit_q <= limit;
  end

  // Round and saturate both parts
  assign saturated[0] = round_part(shifted_q[0], increment_q[0], sinr_q, limit_q);
  assign saturated[1] = round_part(shifted_q[1], increment_q[1], sinr_q, limit_q);

  nith_clock_gate round_gate (
    .clk         (clk),
    .enable      (round_enable || rst),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    result_re <= saturated[0];
    result_im <= saturated[1];
  end

endmodule
