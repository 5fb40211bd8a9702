// Factor engine complex multiply-accumulate

module nith_factor_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tree_enable,
  input  logic        accumulate_enable,
  input  logic        resolve_enable,
  input  logic        restart,
  input  logic [24:0] a_re,
  input  logic [24:0] a_im,
  input  logic [23:0] b_re,
  input  logic [23:0] b_im,
  input  logic        negate_rr,
  input  logic        negate_ii,
  input  logic        negate_ri,
  input  logic        negate_ir,
  input  logic [23:0] init_re,
  input  logic [23:0] init_im,
  output logic [52:0] sum_re,
  output logic [52:0] sum_im
);

  localparam int WIDTH = 53;
  localparam int DIGITS = 12;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int LEVELS = 4;
  localparam int KEPT = 6;

  // Minus 2^26 per partial product, for 24 partial products, modulo 2^53
  localparam logic [WIDTH-1:0] SIGN_BIAS = 53'h1D555558000000;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Reduce three rows to two
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  logic [24:0]      multiplicand [2][2];
  logic [23:0]      recoded [2][2];
  logic             negate [2][2];
  logic [23:0]      start [2];
  logic [WIDTH-1:0] rows [2][ROWS];
  logic [WIDTH-1:0] kept [2][KEPT];
  logic [WIDTH-1:0] kept_q [2][KEPT];
  logic [WIDTH-1:0] acc_sum [2];
  logic [WIDTH-1:0] acc_carry [2];
  logic [WIDTH-1:0] next_sum [2];
  logic [WIDTH-1:0] next_carry [2];
  logic             restart_q;
  logic             tree_clk;
  logic             accumulate_clk;
  logic             resolve_clk;

  // Pair the operands of each part
  always_comb begin
    multiplicand[0][0] = a_re;
    recoded[0][0] = b_re;
    negate[0][0] = negate_rr;
    multiplicand[0][1] = a_im;
    recoded[0][1] = b_im;
    negate[0][1] = negate_ii;
    multiplicand[1][0] = a_re;
    recoded[1][0] = b_im;
    negate[1][0] = negate_ri;
    multiplicand[1][1] = a_im;
    recoded[1][1] = b_re;
    negate[1][1] = negate_ir;
    start[0] = init_re;
    start[1] = init_im;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [DIGITS-1:0] carry_in [2];
    logic [WIDTH-1:0]  level [LEVELS+1][ROWS];

    // Form radix-4 Booth partial products with inverted sign bits
    for (genvar term = 0; term < 2; term++) begin : g_term
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]       window;
        logic             one;
        logic             two;
        logic             minus;
        logic [26:0]      selected;
        logic [26:0]      partial;
        logic [WIDTH-1:0] row;

        if (digit == 0) begin : g_low
          assign window = {recoded[part][term][1:0], 1'b0};
        end else begin : g_high
          assign window = recoded[part][term][2*digit+1:2*digit-1];
        end

        assign one = window[1] ^ window[0];
        assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
        assign minus = window[2] ^ negate[part][term];
        assign selected = one ? {{2{multiplicand[part][term][24]}}, multiplicand[part][term]} :
                          two ? {multiplicand[part][term][24], multiplicand[part][term], 1'b0} : 27'd0;
        assign partial = selected ^ {27{minus}};
        assign carry_in[term][digit] = minus;

        if (digit == 0) begin : g_first
          assign row = WIDTH'({~partial[26], partial[25:0]});
        end else begin : g_next
          assign row = (WIDTH'({~partial[26], partial[25:0]}) << (2 * digit)) |
                       (WIDTH'(carry_in[term][digit-1]) << (2 * digit - 2));
        end

        assign rows[part][term*DIGITS+digit] = row;
      end
    end

    // The last two carry-ins share bit 22 of the constant row
    assign rows[part][ROWS-2] = SIGN_BIAS |
                                (WIDTH'(carry_in[0][DIGITS-1] & carry_in[1][DIGITS-1]) << 23) |
                                (WIDTH'(carry_in[0][DIGITS-1] ^ carry_in[1][DIGITS-1]) << 22);

    // Add the start value as one more row, at 2^20
    assign rows[part][ROWS-1] = {{9{start[part][23]}}, start[part], 20'd0};

    // Reduce the rows with four levels of 3:2 compressors
    for (genvar row = 0; row < ROWS; row++) begin : g_input
      assign level[0][row] = rows[part][row];
    end

    for (genvar stage = 0; stage < LEVELS; stage++) begin : g_level
      localparam int INPUTS = rows_after(stage);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        assign {level[stage+1][2*group], level[stage+1][2*group+1]} =
          compress(level[stage][3*group], level[stage][3*group+1], level[stage][3*group+2]);
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign level[stage+1][2*GROUPS+rest] = level[stage][3*GROUPS+rest];
      end
    end

    for (genvar row = 0; row < KEPT; row++) begin : g_kept
      assign kept[part][row] = level[LEVELS][row];
    end

    // Fold the kept rows into the carry-save accumulator, the accumulator rows entering last
    always_comb begin
      logic [WIDTH-1:0] x [4];
      logic [WIDTH-1:0] y [3];
      logic [WIDTH-1:0] z [4];
      logic [WIDTH-1:0] w [3];
      logic [WIDTH-1:0] held_sum;
      logic [WIDTH-1:0] held_carry;
      held_sum = restart_q ? '0 : acc_sum[part];
      held_carry = restart_q ? '0 : acc_carry[part];
      {x[0], x[1]} = compress(kept_q[part][0], kept_q[part][1], kept_q[part][2]);
      {x[2], x[3]} = compress(kept_q[part][3], kept_q[part][4], kept_q[part][5]);
      {y[0], y[1]} = compress(x[0], x[1], x[2]);
      y[2] = x[3];
      {z[0], z[1]} = compress(y[0], y[1], y[2]);
      z[2] = held_sum;
      z[3] = held_carry;
      {w[0], w[1]} = compress(z[0], z[1], z[2]);
      w[2] = z[3];
      {next_sum[part], next_carry[part]} = compress(w[0], w[1], w[2]);
    end
  end

  // Register the kept rows
  nith_clock_gate tree_gate (
    .clk         (clk),
    .enable      (tree_enable || rst),
    .test_enable (scan_en),
    .gclk        (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int row = 0; row < KEPT; row++) begin
        kept_q[part][row] <= kept[part][row];
      end
    end
    restart_q <= restart;
  end

  // Accumulate in carry-save form
  nith_clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable || rst),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int part = 0; part < 2; part++) begin
      acc_sum[part] <= next_sum[part];
      acc_carry[part] <= next_carry[part];
    end
  end

  // Resolve the sum after the last term
  nith_clock_gate resolve_gate (
    .clk         (clk),
    .enable      (resolve_enable || rst),
    .test_enable (scan_en),
    .gclk        (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    sum_re <= acc_sum[0] + acc_carry[0];
    sum_im <= acc_sum[1] + acc_carry[1];
  end

endmodule
