// Carry-save Booth multiplier

module nith_detect_multiplier #(
  parameter int A_WIDTH  = 24,
  parameter int B_WIDTH  = 16,
  parameter int PRODUCTS = 1,
  parameter int WIDTH    = 41
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0] multiplier,
  input  logic [PRODUCTS-1:0]              negate,
  input  logic [WIDTH-1:0]                 addend,
  output logic [WIDTH-1:0]                 sum_row,
  output logic [WIDTH-1:0]                 carry_row
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = PRODUCTS * (DIGITS + 1) + 1;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Select 0, 1 or 2 times the multiplicand from a window of three multiplier bits
  function automatic logic [WIDTH-1:0] booth_row(input logic [WIDTH-1:0] single, input logic [2:0] window, input logic negative);
    logic             one;
    logic             two;
    logic [WIDTH-1:0] magnitude;
    one = window[1] ^ window[0];
    two = (window[2] && !window[1] && !window[0]) || (!window[2] && window[1] && window[0]);
    magnitude = '0;
    if (one) begin
      magnitude = single;
    end
    if (two) begin
      magnitude = single << 1;
    end
    return magnitude ^ {WIDTH{negative}};
  endfunction

  localparam int LEVELS = tree_levels();

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Form the partial products. A negative row is inverted here and completed by a one in the correction row.
  for (genvar product = 0; product < PRODUCTS; product++) begin : products
    logic [WIDTH-1:0]   single;
    logic [B_WIDTH+1:0] bits;
    logic [DIGITS-1:0]  negative;
    logic [WIDTH-1:0]   correction;

    assign single = WIDTH'($signed(multiplicand[product]));
    assign bits = {multiplier[product][B_WIDTH-1], multiplier[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
      assign negative[digit] = bits[2 * digit + 2] ^ negate[product];
      assign rows[product * (DIGITS + 1) + digit] = booth_row(single, bits[2 * digit +: 3], negative[digit]) << (2 * digit);
    end

    always_comb begin
      correction = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        correction[2 * digit] = negative[digit];
      end
    end

    assign rows[product * (DIGITS + 1) + DIGITS] = correction;
  end

  assign rows[ROWS - 1] = addend;

  // Reduce to two rows with full adders
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int INPUTS  = rows_after(level);
    localparam int GROUPS  = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    logic [INPUTS-1:0][WIDTH-1:0]  in_rows;
    logic [OUTPUTS-1:0][WIDTH-1:0] out_rows;

    if (level == 0) begin : from_products
      assign in_rows = rows;
    end else begin : from_level
      assign in_rows = tree[level - 1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = in_rows[3 * group];
      assign second = in_rows[3 * group + 1];
      assign third = in_rows[3 * group + 2];
      assign out_rows[2 * group] = first ^ second ^ third;
      assign out_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : passed
      assign out_rows[row - GROUPS] = in_rows[row];
    end
  end

  assign sum_row = tree[LEVELS - 1].out_rows[0];
  assign carry_row = tree[LEVELS - 1].out_rows[1];

endmodule
