// Detection lane

module nith_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic         command_active,
  input  logic         command_half,
  input  logic [2:0]   command_slot,
  input  logic [1:0]   command_buffer,
  input  logic         command_cancel,
  input  logic         command_writeback,

  input  logic         load_write_early,
  input  logic         load_half,
  input  logic [5:0]   load_address,
  input  logic [255:0] load_vector,

  input  logic [1:0]   capture_early,
  input  logic [63:0]  filter_word,
  input  logic [63:0]  cancel_word,

  input  logic         symbol_valid,
  input  logic [2:0]   symbol_slot,
  input  logic [9:0]   symbol,

  output logic         partial_valid,
  output logic         partial_active,
  output logic [2:0]   partial_slot,
  output logic [47:0]  partial
);

  localparam int LOW_LAYER  = LANE;
  localparam int HIGH_LAYER = LANE + LANES;
  localparam int LOW_PART   = LOW_LAYER % 2;
  localparam int HIGH_PART  = HIGH_LAYER % 2;

  typedef struct packed {
    logic       active;
    logic       half;
    logic [2:0] slot;
    logic [1:0] buffer;
    logic       cancel;
    logic       writeback;
  } token_t;

  // Test the range by the bits above the result, which is shallower than a compare
  function automatic logic signed [23:0] saturate_24(input logic signed [47:0] value);
    if (value[47:23] != {25{value[47]}}) begin
      return value[47] ? -24'sd8388608 : 24'sd8388607;
    end
    return value[23:0];
  endfunction

  token_t       command;
  token_t [8:0] token;
  logic   [8:0] token_valid;
  logic         pipeline_clk;

  logic         bank_ren;
  logic [5:0]   bank_raddr;
  logic [63:0]  bank_rdata;
  logic         bank_wen;
  logic [5:0]   bank_waddr;
  logic [63:0]  bank_wdata;
  logic         writeback_now;
  logic         load_write;
  logic [31:0]  load_input;
  logic [63:0]  load_word;

  logic [1:0]        capture;
  logic [1:0][31:0]  filter_next;
  logic [1:0][31:0]  cancel_next;
  logic [1:0][31:0]  filter_current;
  logic [1:0][31:0]  cancel_current;
  logic [1:0]        next_clk;
  logic              filter_copy_clk;
  logic              cancel_copy_clk;

  logic [7:0][9:0]    symbol_buffer;
  logic [7:0]         symbol_clk;
  logic [2:0]         select_slot;
  logic               select_half;
  logic               operand_half;
  logic [9:0]         selected_symbol;
  logic [31:0]        selected_cancel;
  logic [31:0]        selected_filter;
  logic               cancel_operand_clk;
  logic signed [15:0] cancel_real;
  logic signed [15:0] cancel_imag;
  logic signed [4:0]  symbol_real;
  logic signed [4:0]  symbol_imag;
  logic [21:0]        cancel_sum_real;
  logic [21:0]        cancel_carry_real;
  logic [21:0]        cancel_sum_imag;
  logic [21:0]        cancel_carry_imag;
  logic [21:0]        cancel_rows_real [2];
  logic [21:0]        cancel_rows_imag [2];
  logic               cancel_product_clk;

  logic signed [23:0] bank_real;
  logic signed [23:0] bank_imag;
  logic [27:0]        reduced_sum_real;
  logic [27:0]        reduced_carry_real;
  logic [27:0]        reduced_sum_imag;
  logic [27:0]        reduced_carry_imag;
  logic [27:0]        difference_real;
  logic [27:0]        difference_imag;
  logic signed [23:0] cancelled_real;
  logic signed [23:0] cancelled_imag;
  logic signed [23:0] operand_x_real;
  logic signed [23:0] operand_x_imag;
  logic signed [15:0] operand_w_real;
  logic signed [15:0] operand_w_imag;
  logic               operand_clk;

  logic [40:0]        row_sum_real;
  logic [40:0]        row_carry_real;
  logic [40:0]        row_sum_imag;
  logic [40:0]        row_carry_imag;
  logic [40:0]        product_sum_real;
  logic [40:0]        product_carry_real;
  logic [40:0]        product_sum_imag;
  logic [40:0]        product_carry_imag;
  logic               product_clk;
  logic [40:0]        total_real;
  logic [40:0]        total_imag;
  logic signed [40:0] sum_real;
  logic signed [40:0] sum_imag;
  logic               sum_clk;
  logic [40:0]        biased_real;
  logic [40:0]        biased_imag;
  logic signed [24:0] rounded_real;
  logic signed [24:0] rounded_imag;
  logic               rounded_clk;
  logic signed [23:0] filtered_real;
  logic signed [23:0] filtered_imag;
  logic               filtered_clk;

  logic signed [23:0] term_real;
  logic signed [23:0] term_imag;
  logic signed [23:0] first_real;
  logic signed [23:0] first_imag;
  logic [24:0]        pair_real;
  logic [24:0]        pair_imag;
  logic               first_active;
  logic               first_clk;
  logic               lane_active;
  logic               partial_clk;

  // Take the read command
  always_comb begin
    command.active = command_active;
    command.half = command_half;
    command.slot = command_slot;
    command.buffer = command_buffer;
    command.cancel = command_cancel;
    command.writeback = command_writeback;
  end

  // Shift the read tokens
  nith_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (command_valid || (|token_valid) || partial_valid || rst),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      token_valid <= '0;
      partial_valid <= 1'b0;
    end else begin
      token_valid <= {token_valid[7:0], command_valid};
      partial_valid <= token_valid[8] && token[8].half;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    token <= {token[7:0], command};
    partial_slot <= token[8].slot;
    partial_active <= lane_active;
  end

  // Register the early enables
  always_ff @(posedge clk) begin
    if (rst) begin
      load_write <= 1'b0;
      capture <= '0;
    end else begin
      load_write <= load_write_early;
      capture <= capture_early;
    end
  end

  // Select the layer word to load
  always_comb begin
    load_input = load_vector[32 * LOW_LAYER +: 32];
    if (load_half) begin
      load_input = (HIGH_LAYER < 8) ? load_vector[32 * (HIGH_LAYER % 8) +: 32] : 32'd0;
    end
    load_word = {16'd0, {{2{load_input[31]}}, load_input[31:16], 6'd0}, {{2{load_input[15]}}, load_input[15:0], 6'd0}};
  end

  // Drive the bank, write-back first
  always_comb begin
    writeback_now = token_valid[4] && token[4].active && token[4].writeback;
    bank_ren = token_valid[0] && token[0].active;
    bank_raddr = {token[0].buffer, token[0].slot, token[0].half};
    bank_wen = writeback_now || load_write;
    bank_waddr = load_address;
    bank_wdata = load_word;
    if (writeback_now) begin
      bank_waddr = {token[4].buffer, token[4].slot, token[4].half};
      bank_wdata = {16'd0, operand_x_imag, operand_x_real};
    end
  end

  nith_bank_rf bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_rdata),
    .wen     (bank_wen),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata)
  );

  // Capture the next coefficients
  for (genvar half = 0; half < 2; half++) begin : next_coefficients
    localparam int PART = (half == 0) ? LOW_PART : HIGH_PART;

    nith_clock_gate next_gate (
      .clk         (clk),
      .enable      (capture[half] || rst),
      .test_enable (scan_en),
      .gclk        (next_clk[half])
    );

    logic [31:0] filter_word_next;
    logic [31:0] cancel_word_next;

    always_ff @(posedge next_clk[half]) begin
      filter_word_next <= filter_word[32 * PART +: 32];
      cancel_word_next <= cancel_word[32 * PART +: 32];
    end

    assign filter_next[half] = filter_word_next;
    assign cancel_next[half] = cancel_word_next;
  end

  // Switch coefficients when the first read of a round reaches them, so the tail of the previous round keeps its own
  nith_clock_gate cancel_copy_gate (
    .clk         (clk),
    .enable      ((token_valid[0] && token[0].slot == 3'd0 && !token[0].half) || rst),
    .test_enable (scan_en),
    .gclk        (cancel_copy_clk)
  );

  always_ff @(posedge cancel_copy_clk) begin
    cancel_current <= cancel_next;
  end

  nith_clock_gate filter_copy_gate (
    .clk         (clk),
    .enable      ((token_valid[2] && token[2].slot == 3'd0 && !token[2].half) || rst),
    .test_enable (scan_en),
    .gclk        (filter_copy_clk)
  );

  always_ff @(posedge filter_copy_clk) begin
    filter_current <= filter_next;
  end

  // Store symbols by RE slot
  for (genvar entry = 0; entry < 8; entry++) begin : symbol_entries
    nith_clock_gate symbol_gate (
      .clk         (clk),
      .enable      ((symbol_valid && symbol_slot == 3'(entry)) || rst),
      .test_enable (scan_en),
      .gclk        (symbol_clk[entry])
    );

    logic [9:0] decided;

    always_ff @(posedge symbol_clk[entry]) begin
      decided <= symbol;
    end

    assign symbol_buffer[entry] = decided;
  end

  // Select the cancel operands
  nith_clock_gate cancel_operand_gate (
    .clk         (clk),
    .enable      ((token_valid[1] && token[1].active && token[1].cancel) || rst),
    .test_enable (scan_en),
    .gclk        (cancel_operand_clk)
  );

  always_comb begin
    select_slot = token[1].slot;
    select_half = token[1].half;
    selected_symbol = symbol_buffer[select_slot];
    selected_cancel = cancel_current[select_half];
  end

  always_ff @(posedge cancel_operand_clk) begin
    symbol_real <= selected_symbol[4:0];
    symbol_imag <= selected_symbol[9:5];
    cancel_real <= selected_cancel[15:0];
    cancel_imag <= selected_cancel[31:16];
  end

  // Multiply coefficient by symbol
  nith_clock_gate cancel_product_gate (
    .clk         (clk),
    .enable      ((token_valid[2] && token[2].active && token[2].cancel) || rst),
    .test_enable (scan_en),
    .gclk        (cancel_product_clk)
  );

  nith_detect_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (5),
    .PRODUCTS (2),
    .WIDTH    (22)
  ) cancel_multiplier_real (
    .multiplicand ({cancel_imag, cancel_real}),
    .multiplier   ({symbol_imag, symbol_real}),
    .negate       (2'b10),
    .addend       (22'd0),
    .sum_row      (cancel_sum_real),
    .carry_row    (cancel_carry_real)
  );

  nith_detect_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (5),
    .PRODUCTS (2),
    .WIDTH    (22)
  ) cancel_multiplier_imag (
    .multiplicand ({cancel_imag, cancel_real}),
    .multiplier   ({symbol_real, symbol_imag}),
    .negate       (2'b00),
    .addend       (22'd0),
    .sum_row      (cancel_sum_imag),
    .carry_row    (cancel_carry_imag)
  );

  always_ff @(posedge cancel_product_clk) begin
    cancel_rows_real[0] <= cancel_sum_real;
    cancel_rows_real[1] <= cancel_carry_real;
    cancel_rows_imag[0] <= cancel_sum_imag;
    cancel_rows_imag[1] <= cancel_carry_imag;
  end

  // Cancel the previous symbol. The product rows are exact modulo 2^22, so shifted by 6 they give the
  // 28-bit difference exactly. Both are subtracted as complements, and the two ones this needs enter
  // as the free low bit of the carry row and as the carry-in.
  assign bank_real = bank_rdata[23:0];
  assign bank_imag = bank_rdata[47:24];

  always_comb begin
    logic [27:0] minuend;
    logic [27:0] first_row;
    logic [27:0] second_row;
    minuend = 28'(bank_real);
    first_row = ~{cancel_rows_real[0], 6'd0};
    second_row = ~{cancel_rows_real[1], 6'd0};
    reduced_sum_real = minuend ^ first_row ^ second_row;
    reduced_carry_real = {((minuend[26:0] & first_row[26:0]) | (minuend[26:0] & second_row[26:0]) | (first_row[26:0] & second_row[26:0])), 1'b1};
    minuend = 28'(bank_imag);
    first_row = ~{cancel_rows_imag[0], 6'd0};
    second_row = ~{cancel_rows_imag[1], 6'd0};
    reduced_sum_imag = minuend ^ first_row ^ second_row;
    reduced_carry_imag = {((minuend[26:0] & first_row[26:0]) | (minuend[26:0] & second_row[26:0]) | (first_row[26:0] & second_row[26:0])), 1'b1};
  end

  nith_detect_adder #(
    .WIDTH (28)
  ) cancel_subtract_real (
    .a        (reduced_sum_real),
    .b        (reduced_carry_real),
    .carry_in (1'b1),
    .sum      (difference_real)
  );

  nith_detect_adder #(
    .WIDTH (28)
  ) cancel_subtract_imag (
    .a        (reduced_sum_imag),
    .b        (reduced_carry_imag),
    .carry_in (1'b1),
    .sum      (difference_imag)
  );

  always_comb begin
    cancelled_real = bank_real;
    cancelled_imag = bank_imag;
    if (token[3].cancel) begin
      cancelled_real = saturate_24(48'($signed(difference_real)));
      cancelled_imag = saturate_24(48'($signed(difference_imag)));
    end
  end

  // Hold the operands of absent layers and idle slots to save power. Their terms are forced to zero below.
  nith_clock_gate operand_gate (
    .clk         (clk),
    .enable      ((token_valid[3] && token[3].active) || rst),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_comb begin
    operand_half = token[3].half;
    selected_filter = filter_current[operand_half];
  end

  always_ff @(posedge operand_clk) begin
    operand_x_real <= cancelled_real;
    operand_x_imag <= cancelled_imag;
    operand_w_real <= selected_filter[15:0];
    operand_w_imag <= selected_filter[31:16];
  end

  // Multiply by the filter
  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (16),
    .PRODUCTS (2),
    .WIDTH    (41)
  ) filter_multiplier_real (
    .multiplicand ({operand_x_imag, operand_x_real}),
    .multiplier   ({operand_w_imag, operand_w_real}),
    .negate       (2'b10),
    .addend       (41'd0),
    .sum_row      (row_sum_real),
    .carry_row    (row_carry_real)
  );

  nith_detect_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (16),
    .PRODUCTS (2),
    .WIDTH    (41)
  ) filter_multiplier_imag (
    .multiplicand ({operand_x_real, operand_x_imag}),
    .multiplier   ({operand_w_imag, operand_w_real}),
    .negate       (2'b00),
    .addend       (41'd0),
    .sum_row      (row_sum_imag),
    .carry_row    (row_carry_imag)
  );

  nith_clock_gate product_gate (
    .clk         (clk),
    .enable      ((token_valid[4] && token[4].active) || rst),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_real <= row_sum_real;
    product_carry_real <= row_carry_real;
    product_sum_imag <= row_sum_imag;
    product_carry_imag <= row_carry_imag;
  end

  // Propagate the carries
  nith_detect_adder #(
    .WIDTH (41)
  ) filter_adder_real (
    .a        (product_sum_real),
    .b        (product_carry_real),
    .carry_in (1'b0),
    .sum      (total_real)
  );

  nith_detect_adder #(
    .WIDTH (41)
  ) filter_adder_imag (
    .a        (product_sum_imag),
    .b        (product_carry_imag),
    .carry_in (1'b0),
    .sum      (total_imag)
  );

  nith_clock_gate sum_gate (
    .clk         (clk),
    .enable      ((token_valid[5] && token[5].active) || rst),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real <= total_real;
    sum_imag <= total_imag;
  end

  // Round off 16 bits
  nith_detect_adder #(
    .WIDTH (41)
  ) round_adder_real (
    .a        (sum_real),
    .b        (41'd32767),
    .carry_in (!sum_real[40]),
    .sum      (biased_real)
  );

  nith_detect_adder #(
    .WIDTH (41)
  ) round_adder_imag (
    .a        (sum_imag),
    .b        (41'd32767),
    .carry_in (!sum_imag[40]),
    .sum      (biased_imag)
  );

  nith_clock_gate rounded_gate (
    .clk         (clk),
    .enable      ((token_valid[6] && token[6].active) || rst),
    .test_enable (scan_en),
    .gclk        (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_real <= biased_real[40:16];
    rounded_imag <= biased_imag[40:16];
  end

  // Saturate in a stage of its own, because the rounding carry and the range test do not fit one cycle together
  nith_clock_gate filtered_gate (
    .clk         (clk),
    .enable      ((token_valid[7] && token[7].active) || rst),
    .test_enable (scan_en),
    .gclk        (filtered_clk)
  );

  always_ff @(posedge filtered_clk) begin
    filtered_real <= saturate_24(48'($signed(rounded_real)));
    filtered_imag <= saturate_24(48'($signed(rounded_imag)));
  end

  // Force an inactive layer's term to zero after the last multiplier register, because its gated registers hold stale values
  always_comb begin
    term_real = token[8].active ? filtered_real : 24'sd0;
    term_imag = token[8].active ? filtered_imag : 24'sd0;
    lane_active = first_active || token[8].active;
  end

  // Hold the first layer of the slot
  nith_clock_gate first_gate (
    .clk         (clk),
    .enable      ((token_valid[8] && !token[8].half) || rst),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_real <= term_real;
    first_imag <= term_imag;
    first_active <= token[8].active;
  end

  // Sum both layers at the lane edge
  nith_detect_adder #(
    .WIDTH (25)
  ) pair_adder_real (
    .a        (25'(first_real)),
    .b        (25'(term_real)),
    .carry_in (1'b0),
    .sum      (pair_real)
  );

  nith_detect_adder #(
    .WIDTH (25)
  ) pair_adder_imag (
    .a        (25'(first_imag)),
    .b        (25'(term_imag)),
    .carry_in (1'b0),
    .sum      (pair_imag)
  );

  nith_clock_gate partial_gate (
    .clk         (clk),
    .enable      ((token_valid[8] && token[8].half && lane_active) || rst),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial[23:0] <= saturate_24(48'($signed(pair_real)));
    partial[47:24] <= saturate_24(48'($signed(pair_imag)));
  end

  // Check bank ports and symbol timing outside scan shift
  always_ff @(posedge clk) begin
    if (!rst && !scan_en && bank_ren && bank_wen) begin
      assert (bank_raddr != bank_waddr) else $error("lane %0d: bank address %0d read and written in one cycle", LANE, bank_raddr);
    end
    if (!rst && !scan_en && writeback_now) begin
      assert (!load_write) else $error("lane %0d: load write in a write-back cycle", LANE);
    end
    if (!rst && !scan_en && symbol_valid) begin
      for (int stage = 0; stage < 9; stage++) begin
        if (token_valid[stage]) begin
          assert (token[stage].slot != symbol_slot) else $error("lane %0d: symbol of RE slot %0d arrives after the slot is read again", LANE, symbol_slot);
        end
      end
    end
  end

endmodule
