// Kogge-Stone adder

module nith_detect_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels();

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] carry;

  // Fold the carry-in into bit 0
  assign bit_propagate = a ^ b;

  for (genvar position = 0; position < WIDTH; position++) begin : bits
    if (position == 0) begin : lowest
      assign bit_generate[position] = (a[position] && b[position]) || (bit_propagate[position] && carry_in);
    end else begin : upper
      assign bit_generate[position] = a[position] && b[position];
    end
  end

  // Combine carries over doubling spans
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;

    logic [WIDTH-1:0] previous_generate;
    logic [WIDTH-1:0] previous_propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : from_bits
      assign previous_generate = bit_generate;
      assign previous_propagate = bit_propagate;
    end else begin : from_level
      assign previous_generate = prefix[level - 1].group_generate;
      assign previous_propagate = prefix[level - 1].group_propagate;
    end

    for (genvar position = 0; position < WIDTH; position++) begin : cells
      if (position >= SPAN) begin : combine
        assign group_generate[position] = previous_generate[position] || (previous_propagate[position] && previous_generate[position - SPAN]);
        assign group_propagate[position] = previous_propagate[position] && previous_propagate[position - SPAN];
      end else begin : pass
        assign group_generate[position] = previous_generate[position];
        assign group_propagate[position] = previous_propagate[position];
      end
    end
  end

  // Form the sum
  if (LEVELS == 0) begin : single
    assign carry = carry_in;
  end else begin : chain
    assign carry = {prefix[LEVELS - 1].group_generate[WIDTH-2:0], carry_in};
  end

  assign sum = bit_propagate ^ carry;

endmodule
