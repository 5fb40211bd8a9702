// Factor engine

module nith_factor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gram_we,
  input  logic [7:0]   gram_waddr,
  input  logic [31:0]  gram_wdata,
  output logic         factor_idle,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_gslot,
  input  logic [1:0]   job_cslot,
  input  logic [2:0]   job_layers_m1,
  input  logic [15:0]  job_noise_var,
  input  logic [4:0]   job_noise_exp,
  input  logic [15:0]  job_mod,
  input  logic [15:0]  job_tag,
  input  logic [7:0]   job_exponent,
  input  logic         job_mod_error,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [1:0]   res_cslot,
  output logic [2:0]   res_layers_m1,
  output logic [15:0]  res_mod,
  output logic [23:0]  res_order,
  output logic [127:0] res_sinr,
  output logic [15:0]  res_tag,
  output logic [7:0]   res_exponent,
  output logic         res_mod_error,
  output logic         filt_wen,
  output logic [6:0]   filt_waddr,
  output logic [63:0]  filt_wdata,
  output logic         canc_wen,
  output logic [6:0]   canc_waddr,
  output logic [63:0]  canc_wdata
);

  localparam logic [1:0] A_PORT = 2'd0;
  localparam logic [1:0] A_GRAM = 2'd1;

  localparam logic [2:0] SCALAR_S = 3'd0;
  localparam logic [2:0] SCALAR_AY = 3'd1;
  localparam logic [2:0] SCALAR_MB = 3'd2;
  localparam logic [2:0] SCALAR_MQ = 3'd3;
  localparam logic [2:0] SCALAR_ONE = 3'd4;
  localparam logic [2:0] SCALAR_A = 3'd6;
  localparam logic [2:0] SCALAR_AINV = 3'd7;

  localparam logic [1:0] B_PORT = 2'd0;
  localparam logic [1:0] B_COLUMN = 2'd1;
  localparam logic [1:0] B_E = 2'd2;

  localparam logic [2:0] INIT_NONE = 3'd0;
  localparam logic [2:0] INIT_PORT = 3'd1;
  localparam logic [2:0] INIT_COLUMN = 3'd2;
  localparam logic [2:0] INIT_E = 3'd3;

  localparam logic [2:0] SHIFT_16 = 3'd1;
  localparam logic [2:0] SHIFT_P = 3'd2;
  localparam logic [2:0] SHIFT_SINR = 3'd3;
  localparam logic [2:0] SHIFT_T = 3'd4;
  localparam logic [2:0] SHIFT_LEAD = 3'd5;

  localparam logic [1:0] LIMIT_SINR = 2'd2;

  localparam logic [3:0] DEST_F = 4'd1;
  localparam logic [3:0] DEST_C = 4'd2;
  localparam logic [3:0] DEST_E = 4'd3;
  localparam logic [3:0] DEST_FILTER = 4'd4;
  localparam logic [3:0] DEST_CANCEL = 4'd5;
  localparam logic [3:0] DEST_SINR = 4'd6;
  localparam logic [3:0] DEST_BIAS = 4'd7;
  localparam logic [3:0] DEST_Y = 4'd8;

  localparam logic [23:0] ONE = 24'h100000;

  // Op state that travels down the pipeline
  typedef struct packed {
    logic       first;
    logic       last;
    logic [5:0] shift;
    logic [1:0] limit;
    logic [3:0] dest;
    logic [5:0] entry;
    logic [2:0] row;
    logic [2:0] stage;
    logic       track;
    logic       track_last;
    logic       divide_request;
    logic       bias_insert;
    logic       max_read;
  } op_t;

  // Job
  logic        job_accept;
  logic        job_clk;
  logic        gram_slot;
  logic [15:0] noise;
  logic [4:0]  noise_exp;
  logic [19:0] noise_diag;
  logic [24:0] bias_base;
  logic [15:0] mods;

  // Sequencer
  logic        running;
  logic        finished;
  logic        reciprocal_taken;
  logic        bias_taken;
  logic        leaving_taken;
  logic [23:0] order;
  logic        ram_read;
  logic [7:0]  ram_address;
  logic        issue;
  logic [35:0] a_port;
  logic [35:0] b_port;
  logic [1:0]  a_select;
  logic        a_conj;
  logic        a_real;
  logic        a_shift;
  logic [2:0]  a_scalar;
  logic [1:0]  b_select;
  logic [2:0]  b_index;
  logic [2:0]  b_scalar;
  logic [2:0]  scalar_layer;
  logic [2:0]  init_select;
  logic [2:0]  init_index;
  logic        negate;
  logic        first;
  logic        last;
  logic [2:0]  shift_select;
  logic [1:0]  limit;
  logic [3:0]  dest;
  logic [2:0]  dest_row;
  logic [5:0]  dest_entry;
  logic        track;
  logic        track_last;
  logic        divide_request;
  logic        bias_insert;
  logic        max_read;
  logic [2:0]  row_stage;

  // Work file, column file and pivot file
  logic [23:0] work_re [36];
  logic [23:0] work_im [36];
  logic [23:0] column_re [8];
  logic [23:0] column_im [8];
  logic [23:0] pivot [8];
  logic [35:0] work_busy;
  logic [7:0]  column_busy;
  logic [7:0]  pivot_busy;
  logic [35:0] work_written;

  // Issue
  logic [31:0] gram_rdata;
  logic [2:0]  pivot_index;
  logic [23:0] port_a_re;
  logic [23:0] port_a_im;
  logic [23:0] port_b_re;
  logic [23:0] port_b_im;
  logic [24:0] scalar_a;
  logic [23:0] scalar_b;
  logic [1:0]  scalar_mod;
  logic [24:0] operand_a_re;
  logic [24:0] operand_a_im;
  logic [23:0] operand_b_re;
  logic [23:0] operand_b_im;
  logic [23:0] init_re;
  logic [23:0] init_im;
  logic [5:0]  shift_distance;
  op_t         issue_op;

  // Pipeline
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  op_t         op1;
  op_t         op2;
  op_t         op3;
  op_t         op4;
  op_t         op5;
  op_t         op6;
  logic [24:0] a1_re;
  logic [24:0] a1_im;
  logic [23:0] b1_re;
  logic [23:0] b1_im;
  logic [3:0]  negate1;
  logic [23:0] init1_re;
  logic [23:0] init1_im;
  logic [52:0] sum_re;
  logic [52:0] sum_im;
  logic [23:0] result_re;
  logic [23:0] result_im;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        write_back;

  // Divider
  logic        pivot_request;
  logic        small_pending;
  logic [23:0] small_value;
  logic        large_pending;
  logic [44:0] large_value;
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic        divider_kind;
  logic [15:0] divider_mantissa;
  logic [5:0]  divider_shift;
  logic        quotient_ready;
  logic [15:0] quotient_mantissa;
  logic [5:0]  quotient_shift;
  logic        bias_ready;
  logic [15:0] bias_mantissa;
  logic [5:0]  bias_shift;
  logic        small_clk;
  logic        large_clk;
  logic        quotient_clk;
  logic        bias_clk;

  // Leaving layer
  logic        leaving_seen;
  logic        leaving_ready;
  logic [23:0] leaving_value;
  logic [2:0]  leaving_layer;
  logic        leaving_better;
  logic        leaving_clk;
  logic [2:0]  operand_step;
  logic        operand_ready;
  logic [24:0] operand_shifted;
  logic        operand_bump;
  logic [24:0] operand_rounded;
  logic [24:0] bias_operand;
  logic        operand_shift_clk;
  logic        operand_round_clk;
  logic        bias_operand_clk;

  // Filter normalization
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic        larger_valid;
  logic        larger_first;
  logic        larger_last;
  logic [23:0] larger;
  logic        largest_done;
  logic [23:0] largest;
  logic        normalized;
  logic [5:0]  normal_shift;
  logic        magnitude_clk;
  logic        larger_clk;
  logic        largest_clk;
  logic        normal_clk;

  // Rows and results
  logic [31:0] row_word;
  logic [31:0] pair_word;
  logic [31:0] bias_word;
  logic        pair_clk;
  logic        bias_word_clk;

  function automatic logic is_diag(input int entry);
    return entry == 0 || entry == 2 || entry == 5 || entry == 9 || entry == 14 ||
           entry == 20 || entry == 27 || entry == 35;
  endfunction

  // Leading one of a positive value below 2^24
  function automatic logic [4:0] lead24(input logic [23:0] x);
    logic [31:0] bits;
    logic [4:0]  result;
    bits = {8'd0, x};
    result[4] = |bits[31:16];
    bits = result[4] ? {16'd0, bits[31:16]} : bits;
    result[3] = |bits[15:8];
    bits = result[3] ? {24'd0, bits[15:8]} : bits;
    result[2] = |bits[7:4];
    bits = result[2] ? {28'd0, bits[7:4]} : bits;
    result[1] = |bits[3:2];
    bits = result[1] ? {30'd0, bits[3:2]} : bits;
    result[0] = bits[1];
    return result;
  endfunction

  // Magnitude of a part from the work file
  function automatic logic [23:0] magnitude_of(input logic [24:0] x);
    logic [24:0] negated;
    negated = -x;
    return x[24] ? negated[23:0] : x[23:0];
  endfunction

  // Round the noise mantissa to the regularization term rnd(noise_var, E - 4)
  function automatic logic [19:0] noise_term(input logic [15:0] mantissa, input logic [4:0] exponent);
    logic [4:0]  distance;
    logic [16:0] rounded;
    distance = exponent - 5'd4;
    if (exponent < 5'd4) begin
      return 20'(mantissa) << (5'd4 - exponent);
    end else if (exponent == 5'd4) begin
      return 20'(mantissa);
    end else if (distance > 5'd16) begin
      return 20'd0;
    end
    rounded = ({1'b0, mantissa} + (17'd1 << (distance - 5'd1))) >> distance;
    return 20'(rounded);
  endfunction

  // Latch the job
  assign job_ready = !running && res_ready;
  assign job_accept = job_valid && job_ready;
  assign factor_idle = !running;

  nith_clock_gate job_gate (
    .clk         (clk),
    .enable      (job_accept || rst),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    gram_slot <= job_gslot;
    res_cslot <= job_cslot;
    res_layers_m1 <= job_layers_m1;
    noise <= job_noise_var;
    noise_exp <= job_noise_exp;
    noise_diag <= noise_term(job_noise_var, job_noise_exp);
    bias_base <= job_noise_exp < 5'd4 ? 25'd1 << (5'd16 + job_noise_exp) : 25'(ONE);
    mods <= job_mod;
    res_mod <= job_mod;
    res_tag <= job_tag;
    res_exponent <= job_exponent;
    res_mod_error <= job_mod_error;
  end

  assign res_valid = finished;
  assign res_order = order;

  // Walk the algorithm
  nith_factor_seq sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (job_accept),
    .last_layer       (res_layers_m1),
    .gram_slot        (gram_slot),
    .reciprocal_ready (quotient_ready),
    .bias_ready       (bias_ready),
    .leaving_ready    (leaving_ready),
    .leaving_layer    (leaving_layer),
    .normalized       (normalized),
    .operand_ready    (operand_ready),
    .pipeline_empty   (!(valid1 || valid2 || valid3 || valid4 || valid5 || valid6)),
    .work_busy        (work_busy),
    .column_busy      (column_busy),
    .pivot_busy       (pivot_busy),
    .reciprocal_taken (reciprocal_taken),
    .bias_taken       (bias_taken),
    .leaving_taken    (leaving_taken),
    .running          (running),
    .finished         (finished),
    .order            (order),
    .ram_read         (ram_read),
    .ram_address      (ram_address),
    .issue            (issue),
    .a_port           (a_port),
    .b_port           (b_port),
    .a_select         (a_select),
    .a_conj           (a_conj),
    .a_real           (a_real),
    .a_shift          (a_shift),
    .a_scalar         (a_scalar),
    .b_select         (b_select),
    .b_index          (b_index),
    .b_scalar         (b_scalar),
    .scalar_layer     (scalar_layer),
    .init_select      (init_select),
    .init_index       (init_index),
    .negate           (negate),
    .first            (first),
    .last             (last),
    .shift_select     (shift_select),
    .limit            (limit),
    .dest             (dest),
    .dest_row         (dest_row),
    .dest_entry       (dest_entry),
    .track            (track),
    .track_last       (track_last),
    .divide_request   (divide_request),
    .bias_insert      (bias_insert),
    .max_read         (max_read),
    .row_stage        (row_stage)
  );

  // The engine owns the Gram RAM port while it runs
  nith_gram_ram gram_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (running ? ram_read : gram_we),
    .we      (!running && gram_we),
    .addr    (running ? ram_address : gram_waddr),
    .wdata   (gram_wdata),
    .rdata   (gram_rdata)
  );

  // Read the two work file ports with one-hot selects
  always_comb begin
    port_a_re = 24'd0;
    port_a_im = 24'd0;
    port_b_re = 24'd0;
    port_b_im = 24'd0;
    for (int entry = 0; entry < 36; entry++) begin
      port_a_re = port_a_re | (work_re[entry] & {24{a_port[entry]}});
      port_a_im = port_a_im | (work_im[entry] & {24{a_port[entry]}});
      port_b_re = port_b_re | (work_re[entry] & {24{b_port[entry]}});
      port_b_im = port_b_im | (work_im[entry] & {24{b_port[entry]}});
    end
    pivot_index = b_select == B_E ? b_index : init_index;
  end

  // Select the scalars
  always_comb begin
    scalar_mod = mods[2*scalar_layer +: 2];
    case (a_scalar)
      SCALAR_S: scalar_a = {9'd0, noise};
      SCALAR_AY: scalar_a = bias_operand;
      SCALAR_MB: scalar_a = {9'd0, bias_mantissa};
      SCALAR_MQ: scalar_a = {9'd0, quotient_mantissa};
      default: scalar_a = 25'(ONE);
    endcase
    case (b_scalar)
      SCALAR_S: scalar_b = {8'd0, noise};
      SCALAR_MQ: scalar_b = {8'd0, quotient_mantissa};
      SCALAR_ONE: scalar_b = ONE;
      SCALAR_A: begin
        case (scalar_mod)
          2'd0: scalar_b = 24'd46341;
          2'd1: scalar_b = 24'd20724;
          2'd2: scalar_b = 24'd10112;
          default: scalar_b = 24'd5026;
        endcase
      end
      SCALAR_AINV: begin
        case (scalar_mod)
          2'd0: scalar_b = 24'd5793;
          2'd1: scalar_b = 24'd12953;
          2'd2: scalar_b = 24'd26545;
          default: scalar_b = 24'd53405;
        endcase
      end
      default: scalar_b = 24'd0;
    endcase
  end

  // Select the multiplier operands and the accumulator start value
  always_comb begin
    logic [15:0] gram_re;
    logic [15:0] gram_im;
    gram_re = gram_rdata[15:0];
    gram_im = a_real ? 16'd0 : gram_rdata[31:16];
    case (a_select)
      A_PORT: begin
        operand_a_re = {port_a_re[23], port_a_re};
        operand_a_im = {port_a_im[23], port_a_im};
      end
      A_GRAM: begin
        operand_a_re = a_shift ? {{4{gram_re[15]}}, gram_re, 5'd0} : {{9{gram_re[15]}}, gram_re};
        operand_a_im = a_shift ? {{4{gram_im[15]}}, gram_im, 5'd0} : {{9{gram_im[15]}}, gram_im};
      end
      default: begin
        operand_a_re = scalar_a;
        operand_a_im = 25'd0;
      end
    endcase

    case (b_select)
      B_PORT: begin
        operand_b_re = port_b_re;
        operand_b_im = port_b_im;
      end
      B_COLUMN: begin
        operand_b_re = column_re[b_index];
        operand_b_im = column_im[b_index];
      end
      B_E: begin
        operand_b_re = pivot[pivot_index];
        operand_b_im = 24'd0;
      end
      default: begin
        operand_b_re = scalar_b;
        operand_b_im = 24'd0;
      end
    endcase

    case (init_select)
      INIT_PORT: begin
        init_re = port_b_re;
        init_im = port_b_im;
      end
      INIT_COLUMN: begin
        init_re = column_re[init_index];
        init_im = column_im[init_index];
      end
      INIT_E: begin
        init_re = pivot[pivot_index];
        init_im = 24'd0;
      end
      INIT_NONE: begin
        init_re = 24'd0;
        init_im = 24'd0;
      end
      default: begin
        init_re = {4'd0, noise_diag};
        init_im = 24'd0;
      end
    endcase
  end

  // Fix the rounding distance at issue, since the divider results move on
  always_comb begin
    logic [6:0] sinr_distance;
    logic [1:0] bias_mod;
    logic       bias_high;
    sinr_distance = {1'b0, quotient_shift} + 7'd18 - {2'd0, noise_exp};
    bias_mod = mods[2*scalar_layer +: 2];
    case (shift_select)
      SHIFT_16: shift_distance = 6'd20;
      SHIFT_P: shift_distance = quotient_shift;
      SHIFT_T: shift_distance = 6'd29 - normal_shift;
      default: shift_distance = 6'd24;
    endcase

    // A negative SINR distance saturates the same way as distance 0
    if (shift_select == SHIFT_SINR) begin
      shift_distance = sinr_distance[6] ? 6'd0 : sinr_distance[5:0];
    end

    // The bias product mb * ainv has its leading one at bit 15 + lead(ainv), or one higher
    // when mb reaches 2^(16 + lead(ainv)) / ainv, so the distance h - 15 is known before the product
    if (shift_select == SHIFT_LEAD) begin
      case (bias_mod)
        2'd0: bias_high = bias_mantissa >= 16'd46338;
        2'd1: bias_high = bias_mantissa >= 16'd41448;
        2'd2: bias_high = bias_mantissa >= 16'd40450;
        default: bias_high = bias_mantissa >= 16'd40212;
      endcase
      shift_distance = 6'd16 + 6'(bias_mod) + 6'(bias_high);
    end
  end

  always_comb begin
    issue_op.first = first;
    issue_op.last = last;
    issue_op.shift = shift_distance;
    issue_op.limit = limit;
    issue_op.dest = dest;
    issue_op.entry = dest_entry;
    issue_op.row = dest_row;
    issue_op.stage = row_stage;
    issue_op.track = track;
    issue_op.track_last = track_last;
    issue_op.divide_request = divide_request;
    issue_op.bias_insert = bias_insert;
    issue_op.max_read = max_read;
  end

  // Mark destinations busy from the first term of an op to its write-back
  always_comb begin
    work_written = 36'd0;
    if (write_back && op6.dest == DEST_F) begin
      work_written[op6.entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_busy <= 36'd0;
      column_busy <= 8'd0;
      pivot_busy <= 8'd0;
    end else begin
      work_busy <= (work_busy & ~work_written) | ((issue && first && dest == DEST_F) ? 36'd1 << dest_entry : 36'd0);
      column_busy <= (column_busy & ~((write_back && op6.dest == DEST_C) ? 8'd1 << op6.row : 8'd0)) |
                     ((issue && first && dest == DEST_C) ? 8'd1 << dest_row : 8'd0);
      pivot_busy <= (pivot_busy & ~((write_back && op6.dest == DEST_E) ? 8'd1 << op6.row : 8'd0)) |
                    ((issue && first && dest == DEST_E) ? 8'd1 << dest_row : 8'd0);
    end
  end

  // Advance the valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 && op3.last;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  assign write_back = valid6;

  // Register the operands
  nith_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    op1 <= issue_op;
    a1_re <= operand_a_re;
    a1_im <= operand_a_im;
    b1_re <= operand_b_re;
    b1_im <= operand_b_im;
    negate1 <= {negate, !a_conj ^ negate, negate, a_conj ^ negate};
    init1_re <= init_re;
    init1_im <= init_im;
  end

  // Multiply and accumulate
  nith_factor_mac mac (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .tree_enable       (valid1),
    .accumulate_enable (valid2),
    .resolve_enable    (valid3 && op3.last),
    .restart           (op1.first),
    .a_re              (a1_re),
    .a_im              (a1_im),
    .b_re              (b1_re),
    .b_im              (b1_im),
    .negate_rr         (negate1[3]),
    .negate_ii         (negate1[2]),
    .negate_ri         (negate1[1]),
    .negate_ir         (negate1[0]),
    .init_re           (init1_re),
    .init_im           (init1_im),
    .sum_re            (sum_re),
    .sum_im            (sum_im)
  );

  nith_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (valid1 || rst),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    op2 <= op1;
  end

  nith_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (valid2 || rst),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    op3 <= op2;
  end

  nith_clock_gate stage4_gate (
    .clk         (clk),
    .enable      ((valid3 && op3.last) || rst),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    op4 <= op3;
  end

  // Shift, round and saturate
  nith_factor_round rounding (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_enable (valid4),
    .round_enable (valid5),
    .value_re     (sum_re),
    .value_im     (sum_im),
    .distance     (op4.shift),
    .sinr_mode    (op4.limit == LIMIT_SINR),
    .limit        (op4.limit),
    .result_re    (result_re),
    .result_im    (result_im)
  );

  nith_clock_gate stage5_gate (
    .clk         (clk),
    .enable      (valid4 || rst),
    .test_enable (scan_en),
    .gclk        (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    op5 <= op4;
  end

  nith_clock_gate stage6_gate (
    .clk         (clk),
    .enable      (valid5 || rst),
    .test_enable (scan_en),
    .gclk        (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    op6 <= op5;
  end

  // Keep the work file in flops, because the update loops read two entries and write one every
  // cycle, which a single-port RAM of one word a cycle cannot supply inside the cycle budget
  for (genvar entry = 0; entry < 36; entry++) begin : g_work
    logic        entry_clk;
    logic [23:0] stored_re;

    nith_clock_gate entry_gate (
      .clk         (clk),
      .enable      (work_written[entry] || rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_re <= result_re;
    end

    assign work_re[entry] = stored_re;

    // Store no imaginary part on the diagonal, which is real by construction
    if (is_diag(entry)) begin : g_real
      assign work_im[entry] = 24'd0;
    end else begin : g_complex
      logic [23:0] stored_im;

      always_ff @(posedge entry_clk) begin
        stored_im <= result_im;
      end

      assign work_im[entry] = stored_im;
    end
  end

  // Write the column and pivot files
  for (genvar index = 0; index < 8; index++) begin : g_files
    logic        column_clk;
    logic        pivot_clk;
    logic [23:0] stored_re;
    logic [23:0] stored_im;
    logic [23:0] stored_pivot;

    nith_clock_gate column_gate (
      .clk         (clk),
      .enable      ((write_back && op6.dest == DEST_C && op6.row == 3'(index)) || rst),
      .test_enable (scan_en),
      .gclk        (column_clk)
    );

    always_ff @(posedge column_clk) begin
      stored_re <= result_re;
      stored_im <= result_im;
    end

    assign column_re[index] = stored_re;
    assign column_im[index] = stored_im;

    nith_clock_gate pivot_gate (
      .clk         (clk),
      .enable      ((write_back && op6.dest == DEST_E && op6.row == 3'(index)) || rst),
      .test_enable (scan_en),
      .gclk        (pivot_clk)
    );

    always_ff @(posedge pivot_clk) begin
      stored_pivot <= result_re;
    end

    assign pivot[index] = stored_pivot;
  end

  // Queue divider requests, pivots ahead of bias terms
  assign divider_start = !divider_busy && (small_pending || large_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_request <= 1'b0;
      small_pending <= 1'b0;
      large_pending <= 1'b0;
      quotient_ready <= 1'b0;
      bias_ready <= 1'b0;
      divider_kind <= 1'b0;
    end else begin
      pivot_request <= write_back && op6.track_last;
      if (pivot_request || (write_back && op6.divide_request)) begin
        small_pending <= 1'b1;
      end else if (divider_start) begin
        small_pending <= 1'b0;
      end
      if (valid4 && op4.dest == DEST_Y) begin
        large_pending <= 1'b1;
      end else if (divider_start && !small_pending) begin
        large_pending <= 1'b0;
      end
      if (divider_start) begin
        divider_kind <= !small_pending;
      end
      if (divider_done && !divider_kind) begin
        quotient_ready <= 1'b1;
      end else if (reciprocal_taken) begin
        quotient_ready <= 1'b0;
      end
      if (divider_done && divider_kind) begin
        bias_ready <= 1'b1;
      end else if (bias_taken) begin
        bias_ready <= 1'b0;
      end
    end
  end

  // Take a pivot from the write-back, or the smallest diagonal one cycle after the tracker settles
  nith_clock_gate small_gate (
    .clk         (clk),
    .enable      (pivot_request || (write_back && op6.divide_request) || rst),
    .test_enable (scan_en),
    .gclk        (small_clk)
  );

  always_ff @(posedge small_clk) begin
    logic [23:0] pivot_value;
    pivot_value = pivot_request ? leaving_value : result_re;
    small_value <= (pivot_value[23] || pivot_value == 24'd0) ? 24'd1 : pivot_value;
  end

  nith_clock_gate large_gate (
    .clk         (clk),
    .enable      ((valid4 && op4.dest == DEST_Y) || rst),
    .test_enable (scan_en),
    .gclk        (large_clk)
  );

  always_ff @(posedge large_clk) begin
    if (sum_re[52] || sum_re == 53'd0) begin
      large_value <= 45'd1;
    end else if (noise_exp < 5'd4) begin
      large_value <= sum_re[44:0] << (5'd4 - noise_exp);
    end else begin
      large_value <= sum_re[44:0];
    end
  end

  nith_recip divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (divider_start),
    .value    (small_pending ? {21'd0, small_value} : large_value),
    .busy     (divider_busy),
    .done     (divider_done),
    .mantissa (divider_mantissa),
    .shift    (divider_shift)
  );

  nith_clock_gate quotient_gate (
    .clk         (clk),
    .enable      ((divider_done && !divider_kind) || rst),
    .test_enable (scan_en),
    .gclk        (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient_mantissa <= divider_mantissa;
    quotient_shift <= divider_shift;
  end

  nith_clock_gate bias_gate (
    .clk         (clk),
    .enable      ((divider_done && divider_kind) || rst),
    .test_enable (scan_en),
    .gclk        (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_mantissa <= divider_mantissa;
    bias_shift <= divider_shift;
  end

  // Track the smallest diagonal entry, keeping the lowest layer on a tie
  assign leaving_better = !leaving_seen || $signed(result_re) < $signed(leaving_value);

  always_ff @(posedge clk) begin
    if (rst || job_accept || leaving_taken) begin
      leaving_seen <= 1'b0;
      leaving_ready <= 1'b0;
    end else if (write_back && op6.track) begin
      leaving_seen <= 1'b1;
    end else if (pivot_request) begin
      leaving_ready <= 1'b1;
    end
  end

  nith_clock_gate leaving_gate (
    .clk         (clk),
    .enable      ((write_back && op6.track && leaving_better) || rst),
    .test_enable (scan_en),
    .gclk        (leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    leaving_value <= result_re;
    leaving_layer <= op6.row;
  end

  // Form the bias operand 2^20 - rnd(q, E - 4) in three steps once the smallest diagonal is known.
  // When E < 4 the operand is 2^(16+E) - q instead, and the product is shifted left by 4 - E,
  // because 2^20 - q * 2^(4-E) would not fit the 25-bit multiplier input.
  always_ff @(posedge clk) begin
    if (rst || job_accept) begin
      operand_step <= 3'd0;
    end else if (pivot_request) begin
      operand_step <= 3'd1;
    end else if (operand_step != 3'd0 && operand_step != 3'd4) begin
      operand_step <= operand_step + 3'd1;
    end
  end

  assign operand_ready = operand_step == 3'd4;

  nith_clock_gate operand_shift_gate (
    .clk         (clk),
    .enable      (operand_step == 3'd1 || rst),
    .test_enable (scan_en),
    .gclk        (operand_shift_clk)
  );

  always_ff @(posedge operand_shift_clk) begin
    logic [4:0]  distance;
    logic [24:0] wide;
    logic [24:0] lost_mask;
    distance = noise_exp - 5'd5;
    wide = {leaving_value[23], leaving_value};
    lost_mask = ~({25{1'b1}} << distance);
    if (noise_exp <= 5'd4) begin
      operand_shifted <= wide;
      operand_bump <= 1'b0;
    end else begin
      operand_shifted <= $signed(wide) >>> distance;
      operand_bump <= !leaving_value[23] || |(wide & lost_mask);
    end
  end

  nith_clock_gate operand_round_gate (
    .clk         (clk),
    .enable      (operand_step == 3'd2 || rst),
    .test_enable (scan_en),
    .gclk        (operand_round_clk)
  );

  always_ff @(posedge operand_round_clk) begin
    logic [24:0] total;
    logic [24:0] halved;
    total = operand_shifted + 25'(operand_bump);
    halved = $signed(total) >>> 1;
    operand_rounded <= noise_exp <= 5'd4 ? operand_shifted : halved;
  end

  nith_clock_gate bias_operand_gate (
    .clk         (clk),
    .enable      (operand_step == 3'd3 || rst),
    .test_enable (scan_en),
    .gclk        (bias_operand_clk)
  );

  always_ff @(posedge bias_operand_clk) begin
    bias_operand <= bias_base - operand_rounded;
  end

  // Find the largest part of the filter row
  nith_clock_gate magnitude_gate (
    .clk         (clk),
    .enable      ((valid1 && op1.max_read) || rst),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_re <= magnitude_of(a1_re);
    magnitude_im <= magnitude_of(a1_im);
    magnitude_first <= op1.first;
    magnitude_last <= op1.last;
  end

  nith_clock_gate larger_gate (
    .clk         (clk),
    .enable      (magnitude_valid || rst),
    .test_enable (scan_en),
    .gclk        (larger_clk)
  );

  always_ff @(posedge larger_clk) begin
    larger <= magnitude_re > magnitude_im ? magnitude_re : magnitude_im;
    larger_first <= magnitude_first;
    larger_last <= magnitude_last;
  end

  nith_clock_gate largest_gate (
    .clk         (clk),
    .enable      (larger_valid || rst),
    .test_enable (scan_en),
    .gclk        (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    if (larger_first || larger > largest) begin
      largest <= larger;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      larger_valid <= 1'b0;
      largest_done <= 1'b0;
      normalized <= 1'b0;
    end else begin
      magnitude_valid <= valid1 && op1.max_read;
      larger_valid <= magnitude_valid;
      largest_done <= larger_valid && larger_last;
      if (job_accept || leaving_taken) begin
        normalized <= 1'b0;
      end else if (largest_done) begin
        normalized <= 1'b1;
      end
    end
  end

  // Normalize the filter row by 2^t, t from -4 to 19
  nith_clock_gate normal_gate (
    .clk         (clk),
    .enable      (largest_done || rst),
    .test_enable (scan_en),
    .gclk        (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    if (largest == 24'd0) begin
      normal_shift <= 6'd0;
    end else begin
      normal_shift <= 6'd19 - {1'b0, lead24(largest)};
    end
  end

  // Assemble the bias word, renormalizing a mantissa that rounded up to 2^16
  nith_clock_gate bias_word_gate (
    .clk         (clk),
    .enable      ((write_back && op6.dest == DEST_BIAS) || rst),
    .test_enable (scan_en),
    .gclk        (bias_word_clk)
  );

  always_ff @(posedge bias_word_clk) begin
    logic [5:0]  lead_bit;
    logic [15:0] mantissa;
    logic [7:0]  right_shift;
    lead_bit = op6.shift + 6'd11;
    mantissa = result_re[15:0];
    if (result_re[16]) begin
      lead_bit = lead_bit + 6'd1;
      mantissa = 16'd32768;
    end
    right_shift = 8'(bias_shift) + {{2{normal_shift[5]}}, normal_shift} + 8'd5 - 8'(lead_bit);
    bias_word[15:0] <= mantissa;
    bias_word[21:16] <= right_shift[7] ? 6'd0 : (right_shift > 8'd63 ? 6'd63 : right_shift[5:0]);
    bias_word[31:22] <= 10'd0;
  end

  // Pair coefficients into RAM words
  assign row_word = op6.bias_insert ? bias_word : {result_im[15:0], result_re[15:0]};

  nith_clock_gate pair_gate (
    .clk         (clk),
    .enable      ((write_back && (op6.dest == DEST_FILTER || op6.dest == DEST_CANCEL) && !op6.row[0]) || rst),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_word <= row_word;
  end

  assign filt_wen = write_back && op6.dest == DEST_FILTER && op6.row[0];
  assign filt_waddr = {res_cslot, op6.stage, op6.row[2:1]};
  assign filt_wdata = {row_word, pair_word};
  assign canc_wen = write_back && op6.dest == DEST_CANCEL && op6.row[0];
  assign canc_waddr = {res_cslot, op6.stage, op6.row[2:1]};
  assign canc_wdata = {row_word, pair_word};

  // Record the SINR of each leaving layer
  for (genvar layer = 0; layer < 8; layer++) begin : g_sinr
    logic        sinr_clk;
    logic [15:0] stored;

    nith_clock_gate sinr_gate (
      .clk         (clk),
      .enable      (job_accept || (write_back && op6.dest == DEST_SINR && op6.row == 3'(layer)) || rst),
      .test_enable (scan_en),
      .gclk        (sinr_clk)
    );

    always_ff @(posedge sinr_clk) begin
      stored <= job_accept ? 16'd0 : result_re[15:0];
    end

    assign res_sinr[16*layer +: 16] = stored;
  end

endmodule
