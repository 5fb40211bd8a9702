// Factor engine sequencer

module nith_factor_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  last_layer,
  input  logic        gram_slot,
  input  logic        reciprocal_ready,
  input  logic        bias_ready,
  input  logic        leaving_ready,
  input  logic [2:0]  leaving_layer,
  input  logic        normalized,
  input  logic        operand_ready,
  input  logic        pipeline_empty,
  input  logic [35:0] work_busy,
  input  logic [7:0]  column_busy,
  input  logic [7:0]  pivot_busy,
  output logic        reciprocal_taken,
  output logic        bias_taken,
  output logic        leaving_taken,
  output logic        running,
  output logic        finished,
  output logic [23:0] order,
  output logic        ram_read,
  output logic [7:0]  ram_address,
  output logic        issue,
  output logic [35:0] a_port,
  output logic [35:0] b_port,
  output logic [1:0]  a_select,
  output logic        a_conj,
  output logic        a_real,
  output logic        a_shift,
  output logic [2:0]  a_scalar,
  output logic [1:0]  b_select,
  output logic [2:0]  b_index,
  output logic [2:0]  b_scalar,
  output logic [2:0]  scalar_layer,
  output logic [2:0]  init_select,
  output logic [2:0]  init_index,
  output logic        negate,
  output logic        first,
  output logic        last,
  output logic [2:0]  shift_select,
  output logic [1:0]  limit,
  output logic [3:0]  dest,
  output logic [2:0]  dest_row,
  output logic [5:0]  dest_entry,
  output logic        track,
  output logic        track_last,
  output logic        divide_request,
  output logic        bias_insert,
  output logic        max_read,
  output logic [2:0]  row_stage
);

  localparam logic [1:0] A_PORT = 2'd0;
  localparam logic [1:0] A_GRAM = 2'd1;
  localparam logic [1:0] A_SCALAR = 2'd2;

  localparam logic [2:0] SCALAR_S = 3'd0;
  localparam logic [2:0] SCALAR_AY = 3'd1;
  localparam logic [2:0] SCALAR_MB = 3'd2;
  localparam logic [2:0] SCALAR_MQ = 3'd3;
  localparam logic [2:0] SCALAR_ONE = 3'd4;
  localparam logic [2:0] SCALAR_ZERO = 3'd5;
  localparam logic [2:0] SCALAR_A = 3'd6;
  localparam logic [2:0] SCALAR_AINV = 3'd7;

  localparam logic [1:0] B_PORT = 2'd0;
  localparam logic [1:0] B_COLUMN = 2'd1;
  localparam logic [1:0] B_E = 2'd2;
  localparam logic [1:0] B_SCALAR = 2'd3;

  localparam logic [2:0] INIT_NONE = 3'd0;
  localparam logic [2:0] INIT_PORT = 3'd1;
  localparam logic [2:0] INIT_COLUMN = 3'd2;
  localparam logic [2:0] INIT_E = 3'd3;
  localparam logic [2:0] INIT_S = 3'd4;

  localparam logic [2:0] SHIFT_20 = 3'd0;
  localparam logic [2:0] SHIFT_16 = 3'd1;
  localparam logic [2:0] SHIFT_P = 3'd2;
  localparam logic [2:0] SHIFT_SINR = 3'd3;
  localparam logic [2:0] SHIFT_T = 3'd4;
  localparam logic [2:0] SHIFT_LEAD = 3'd5;

  localparam logic [1:0] LIMIT_24 = 2'd0;
  localparam logic [1:0] LIMIT_16 = 2'd1;
  localparam logic [1:0] LIMIT_SINR = 2'd2;

  localparam logic [3:0] DEST_F = 4'd1;
  localparam logic [3:0] DEST_C = 4'd2;
  localparam logic [3:0] DEST_E = 4'd3;
  localparam logic [3:0] DEST_FILTER = 4'd4;
  localparam logic [3:0] DEST_CANCEL = 4'd5;
  localparam logic [3:0] DEST_SINR = 4'd6;
  localparam logic [3:0] DEST_BIAS = 4'd7;
  localparam logic [3:0] DEST_Y = 4'd8;

  localparam logic [1:0] DELAY_LOAD = 2'd0;
  localparam logic [1:0] DELAY_GRAM = 2'd1;
  localparam logic [1:0] DELAY_ZERO = 2'd2;
  localparam logic [1:0] DELAY_BIAS = 2'd3;

  typedef enum logic [4:0] {
    IDLE,
    START,
    LOAD,
    LDL_WAIT,
    LDL_E,
    LDL_SCALE,
    LDL_UPDATE,
    LDL_COPY,
    INVERT,
    SCALE_U,
    SCALE_ENTRY,
    STAGE_PICK,
    STAGE_TAKE,
    STAGE_MAX,
    STAGE_Y,
    STAGE_WAIT_Q,
    STAGE_SINR,
    STAGE_V,
    STAGE_DIAG,
    STAGE_FILTER,
    STAGE_OFF,
    STAGE_WAIT_B,
    STAGE_BIAS,
    STAGE_CANCEL,
    DONE,
    FINISH
  } state_t;

  typedef struct packed {
    state_t     state;
    logic [2:0] i;
    logic [2:0] j;
    logic [2:0] k;
    logic [2:0] term;
    logic [2:0] stage;
    logic [7:0] present;
  } position_t;

  typedef struct packed {
    logic        valid;
    logic        wait_normalized;
    logic        wait_operand;
    logic [1:0]  a_select;
    logic [35:0] a_port;
    logic        a_conj;
    logic       a_real;
    logic       a_shift;
    logic [2:0] a_scalar;
    logic [1:0]  b_select;
    logic [35:0] b_port;
    logic [2:0]  b_index;
    logic [2:0] b_scalar;
    logic [2:0] scalar_layer;
    logic [2:0] init_select;
    logic [2:0] init_index;
    logic       negate;
    logic       first;
    logic       last;
    logic [2:0] shift_select;
    logic [1:0] limit;
    logic [3:0] dest;
    logic [2:0] dest_row;
    logic [5:0] dest_entry;
    logic       track;
    logic       track_last;
    logic       divide_request;
    logic       bias_insert;
    logic       max_read;
    logic [2:0] row_stage;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] stage;
  } delayed_t;

  position_t  now;
  position_t  ahead;
  logic [2:0] leaving;
  logic [2:0] previous;
  logic       go;
  logic       advance;
  logic       stall;
  op_t        normal;
  op_t        described;
  op_t        presented;
  logic       normal_ready;
  logic       step_clk;
  logic       leaving_clk;
  delayed_t   delay1;
  delayed_t   delay2;
  delayed_t   delay3;
  delayed_t   push;
  logic       present_clk;
  logic       order_clk;

  // Gram RAM offset of the first entry of each upper row
  function automatic logic [5:0] row_base(input logic [2:0] row);
    case (row)
      3'd0: return 6'd0;
      3'd1: return 6'd8;
      3'd2: return 6'd15;
      3'd3: return 6'd21;
      3'd4: return 6'd26;
      3'd5: return 6'd30;
      3'd6: return 6'd33;
      default: return 6'd35;
    endcase
  endfunction

  // Work file entry of row r, column c, for r >= c
  function automatic logic [5:0] entry_of(input logic [2:0] r, input logic [2:0] c);
    logic [5:0] base;
    case (r)
      3'd0: base = 6'd0;
      3'd1: base = 6'd1;
      3'd2: base = 6'd3;
      3'd3: base = 6'd6;
      3'd4: base = 6'd10;
      3'd5: base = 6'd15;
      3'd6: base = 6'd21;
      default: base = 6'd28;
    endcase
    return base + 6'(c);
  endfunction

  // Lowest set bit above a position, with a found flag in bit 3
  function automatic logic [3:0] next_after(input logic [7:0] mask, input logic [2:0] position);
    logic [7:0] above;
    above = mask & ~((8'd2 << position) - 8'd1);
    next_after = 4'd0;
    for (int index = 7; index >= 0; index--) begin
      if (above[index]) begin
        next_after = {1'b1, 3'(index)};
      end
    end
  endfunction

  function automatic logic [2:0] first_of(input logic [7:0] mask);
    first_of = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (mask[index]) begin
        first_of = 3'(index);
      end
    end
  endfunction

  function automatic logic [2:0] last_of(input logic [7:0] mask);
    last_of = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (mask[index]) begin
        last_of = 3'(index);
      end
    end
  endfunction

  // One-hot select of work file entry F[r][c], r >= c, decoded by compare rather than by adding
  function automatic logic [35:0] select_of(input logic [2:0] r, input logic [2:0] c);
    logic [35:0] hot;
    int          entry;
    hot = 36'd0;
    entry = 0;
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col <= row; col++) begin
        hot[entry] = r == 3'(row) && c == 3'(col);
        entry++;
      end
    end
    return hot;
  endfunction

  // Read Q(r, c) through port A
  function automatic op_t read_a(input op_t op, input logic [2:0] r, input logic [2:0] c, input logic conjugate);
    op_t result;
    result = op;
    result.a_select = A_PORT;
    result.a_port = r < c ? select_of(c, r) : select_of(r, c);
    result.a_conj = (r < c) ^ conjugate;
    return result;
  endfunction

  // Read F[r][c] through port B
  function automatic logic [35:0] read_b(input logic [2:0] r, input logic [2:0] c);
    return select_of(r, c);
  endfunction

  // Write F[r][c]
  function automatic op_t write_f(input op_t op, input logic [2:0] r, input logic [2:0] c);
    op_t result;
    result = op;
    result.dest = DEST_F;
    result.dest_row = r;
    result.dest_entry = entry_of(r, c);
    return result;
  endfunction

  function automatic op_t plain_op(input logic [2:0] stage, input logic [2:0] layer);
    op_t op;
    op = '0;
    op.a_select = A_SCALAR;
    op.a_scalar = SCALAR_ONE;
    op.b_select = B_SCALAR;
    op.b_scalar = SCALAR_ZERO;
    op.scalar_layer = layer;
    op.first = 1'b1;
    op.last = 1'b1;
    op.shift_select = SHIFT_20;
    op.limit = LIMIT_24;
    op.row_stage = stage;
    return op;
  endfunction

  // Describe the op of a sequencer position
  function automatic op_t describe(input position_t p, input logic [2:0] last_index, input logic [2:0] k);
    op_t        op;
    logic [7:0] remaining;
    remaining = p.present & ~(8'd1 << k);
    op = plain_op(p.stage, k);
    case (p.state)
      LDL_E: begin
        op.valid = 1'b1;
        op.a_scalar = SCALAR_S;
        op.b_scalar = SCALAR_MQ;
        op.shift_select = SHIFT_P;
        op.dest = DEST_E;
        op.dest_row = p.k;
      end
      LDL_SCALE: begin
        op = read_a(op, p.i, p.k, 1'b0);
        op.valid = 1'b1;
        op.b_scalar = SCALAR_MQ;
        op.shift_select = SHIFT_P;
        op.dest = DEST_C;
        op.dest_row = p.i;
      end
      LDL_UPDATE: begin
        op = read_a(op, p.j, p.k, 1'b1);
        op = write_f(op, p.i, p.j);
        op.valid = 1'b1;
        op.b_select = B_COLUMN;
        op.b_index = p.i;
        op.b_port = read_b(p.i, p.j);
        op.init_select = INIT_PORT;
        op.negate = 1'b1;
        op.divide_request = p.i == p.j && p.j == p.k + 3'd1;
      end
      LDL_COPY: begin
        op = write_f(op, p.i, p.k);
        op.valid = 1'b1;
        op.b_select = B_COLUMN;
        op.b_index = p.i;
      end
      INVERT: begin
        op = read_a(op, p.i, p.term, 1'b0);
        op = write_f(op, p.i, p.j);
        op.valid = 1'b1;
        if (p.term == p.j) begin
          op.b_scalar = SCALAR_ONE;
        end else begin
          op.b_select = B_PORT;
          op.b_port = read_b(p.term, p.j);
        end
        op.negate = 1'b1;
        op.first = p.term == p.j;
        op.last = p.term == p.i - 3'd1;
      end
      SCALE_U: begin
        op = read_a(op, p.term, p.j, 1'b0);
        op.valid = 1'b1;
        op.b_select = B_E;
        op.b_index = p.term;
        op.dest = DEST_C;
        op.dest_row = p.term;
      end
      SCALE_ENTRY: begin
        op = write_f(op, p.i, p.j);
        op.valid = 1'b1;
        op.init_index = p.i;
        op.track = p.i == p.j;
        if (p.i == last_index) begin
          op.track_last = p.i == p.j;
        end else begin
          op = read_a(op, p.term, p.i, 1'b1);
          op.b_select = B_COLUMN;
          op.b_index = p.term;
          op.first = p.term == p.i + 3'd1;
          op.last = p.term == last_index;
        end
        if (op.first) begin
          op.init_select = p.i == p.j ? INIT_E : INIT_COLUMN;
        end
      end
      STAGE_MAX: begin
        op = read_a(op, k, p.j, 1'b0);
        op.valid = 1'b1;
        op.max_read = 1'b1;
        op.first = p.j == first_of(p.present);
        op.last = p.j == last_of(p.present);
      end
      STAGE_Y: begin
        op.valid = 1'b1;
        op.wait_operand = 1'b1;
        op.a_scalar = SCALAR_AY;
        op.b_scalar = SCALAR_S;
        op.dest = DEST_Y;
      end
      STAGE_SINR: begin
        op.valid = 1'b1;
        op.a_scalar = SCALAR_MQ;
        op.b_scalar = SCALAR_ONE;
        op.shift_select = SHIFT_SINR;
        op.limit = LIMIT_SINR;
        op.dest = DEST_SINR;
        op.dest_row = k;
      end
      STAGE_V: begin
        op = read_a(op, p.i, k, 1'b0);
        op.valid = 1'b1;
        op.b_scalar = SCALAR_MQ;
        op.shift_select = SHIFT_P;
        op.dest = DEST_C;
        op.dest_row = p.i;
      end
      STAGE_DIAG: begin
        op = read_a(op, p.j, k, 1'b1);
        op = write_f(op, p.j, p.j);
        op.valid = 1'b1;
        op.b_select = B_COLUMN;
        op.b_index = p.j;
        op.b_port = read_b(p.j, p.j);
        op.init_select = INIT_PORT;
        op.negate = 1'b1;
        op.track = 1'b1;
        op.track_last = p.j == last_of(remaining);
      end
      STAGE_FILTER: begin
        op.valid = 1'b1;
        op.wait_normalized = 1'b1;
        if (|(p.present & (8'd1 << p.j))) begin
          op = read_a(op, k, p.j, 1'b0);
          op.b_scalar = SCALAR_ONE;
        end
        op.shift_select = SHIFT_T;
        op.limit = LIMIT_16;
        op.dest = DEST_FILTER;
        op.dest_row = p.j;
      end
      STAGE_OFF: begin
        op = read_a(op, p.j, k, 1'b1);
        op = write_f(op, p.i, p.j);
        op.valid = 1'b1;
        op.b_select = B_COLUMN;
        op.b_index = p.i;
        op.b_port = read_b(p.i, p.j);
        op.init_select = INIT_PORT;
        op.negate = 1'b1;
      end
      STAGE_BIAS: begin
        op.valid = 1'b1;
        op.a_scalar = SCALAR_MB;
        op.b_scalar = SCALAR_AINV;
        op.shift_select = SHIFT_LEAD;
        op.dest = DEST_BIAS;
      end
      default: begin
        op.valid = 1'b0;
      end
    endcase
    return op;
  endfunction

  // Describe an op that waited for Gram RAM data
  function automatic op_t describe_delayed(input delayed_t d);
    op_t op;
    op = plain_op(d.stage, d.y);
    op.valid = 1'b1;
    case (d.kind)
      DELAY_LOAD: begin
        op = write_f(op, d.y, d.x);
        op.a_select = A_GRAM;
        op.a_conj = 1'b1;
        op.a_real = d.x == d.y;
        op.a_shift = 1'b1;
        op.b_scalar = SCALAR_ONE;
        op.init_select = d.x == d.y ? INIT_S : INIT_NONE;
        op.divide_request = d.x == 3'd0 && d.y == 3'd0;
      end
      DELAY_GRAM: begin
        op.a_select = A_GRAM;
        op.a_conj = d.x > d.y;
        op.b_scalar = SCALAR_A;
        op.shift_select = SHIFT_16;
        op.limit = LIMIT_16;
        op.dest = DEST_CANCEL;
        op.dest_row = d.x;
      end
      default: begin
        op.limit = LIMIT_16;
        op.dest = DEST_CANCEL;
        op.dest_row = d.x;
        op.bias_insert = d.kind == DELAY_BIAS;
      end
    endcase
    return op;
  endfunction

  // Hold ops that wait for Gram RAM data for its three-cycle read latency
  always_comb begin
    push = '0;
    ram_read = 1'b0;
    ram_address = 8'd0;
    if (now.state == LOAD) begin
      push.valid = 1'b1;
      push.kind = DELAY_LOAD;
      push.x = now.i;
      push.y = now.j;
      ram_read = 1'b1;
      ram_address = {gram_slot, 1'b0, row_base(now.i) + 6'(now.j) - 6'(now.i)};
    end else if (now.state == STAGE_CANCEL) begin
      push.valid = 1'b1;
      push.x = now.j;
      push.y = previous;
      push.stage = now.stage;
      if (now.j == (now.stage == 3'd0 ? 3'd0 : previous)) begin
        push.kind = DELAY_BIAS;
      end else if (now.stage != 3'd0 && |(now.present & (8'd1 << now.j))) begin
        push.kind = DELAY_GRAM;
        ram_read = 1'b1;
        if (now.j < previous) begin
          ram_address = {gram_slot, 1'b0, row_base(now.j) + 6'(previous) - 6'(now.j)};
        end else begin
          ram_address = {gram_slot, 1'b0, row_base(previous) + 6'(now.j) - 6'(previous)};
        end
      end else begin
        push.kind = DELAY_ZERO;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
    end else begin
      delay1 <= push;
      delay2 <= delay1;
      delay3 <= delay2;
    end
  end

  // Hold a program op whose sources or destination have a write in flight, from registered fields only
  always_comb begin
    stall = 1'b0;
    if (normal.a_select == A_PORT && |(work_busy & normal.a_port)) begin
      stall = 1'b1;
    end
    if ((normal.b_select == B_PORT || normal.init_select == INIT_PORT) && |(work_busy & normal.b_port)) begin
      stall = 1'b1;
    end
    if (normal.b_select == B_COLUMN && column_busy[normal.b_index]) begin
      stall = 1'b1;
    end
    if (normal.init_select == INIT_COLUMN && column_busy[normal.init_index]) begin
      stall = 1'b1;
    end
    if (normal.b_select == B_E && pivot_busy[normal.b_index]) begin
      stall = 1'b1;
    end
    if (normal.init_select == INIT_E && pivot_busy[normal.init_index]) begin
      stall = 1'b1;
    end
    if (normal.first && normal.dest == DEST_F && |(work_busy & (36'd1 << normal.dest_entry))) begin
      stall = 1'b1;
    end
    if (normal.first && normal.dest == DEST_C && column_busy[normal.dest_row]) begin
      stall = 1'b1;
    end
    if (normal.first && normal.dest == DEST_E && pivot_busy[normal.dest_row]) begin
      stall = 1'b1;
    end
  end

  // Present the waiting op ahead of the program
  assign normal_ready = normal.valid && (!normal.wait_normalized || normalized) && (!normal.wait_operand || operand_ready);
  assign advance = normal_ready && !stall && !delay3.valid;
  assign issue = delay3.valid || advance;
  assign a_port = normal.a_port;
  assign b_port = normal.b_port;

  assign a_select = presented.a_select;
  assign a_conj = presented.a_conj;
  assign a_real = presented.a_real;
  assign a_shift = presented.a_shift;
  assign a_scalar = presented.a_scalar;
  assign b_select = presented.b_select;
  assign b_index = presented.b_index;
  assign b_scalar = presented.b_scalar;
  assign scalar_layer = presented.scalar_layer;
  assign init_select = presented.init_select;
  assign init_index = presented.init_index;
  assign negate = presented.negate;
  assign first = presented.first;
  assign last = presented.last;
  assign shift_select = presented.shift_select;
  assign limit = presented.limit;
  assign dest = presented.dest;
  assign dest_row = presented.dest_row;
  assign dest_entry = presented.dest_entry;
  assign track = presented.track;
  assign track_last = presented.track_last;
  assign divide_request = presented.divide_request;
  assign bias_insert = presented.bias_insert;
  assign max_read = presented.max_read;
  assign row_stage = presented.row_stage;

  // Work out the position that follows p, assuming its op is taken
  function automatic position_t step(input position_t p, input logic [2:0] last_index, input logic [2:0] k);
    position_t  result;
    logic [7:0] remaining;
    logic [3:0] found;
    logic [3:0] found_j;
    remaining = p.present & ~(8'd1 << k);
    found = 4'd0;
    found_j = 4'd0;
    result = p;
    case (p.state)
      IDLE: begin
        result.state = START;
      end

      START: begin
        result.state = LOAD;
        result.i = 3'd0;
        result.j = 3'd0;
        result.k = 3'd0;
        result.stage = 3'd0;
      end

      LOAD: begin
        result.present = 8'hFF >> (3'd7 - last_index);
        if (p.j != last_index) begin
          result.j = p.j + 3'd1;
        end else if (p.i != last_index) begin
          result.i = p.i + 3'd1;
          result.j = p.i + 3'd1;
        end else begin
          result.state = LDL_WAIT;
        end
      end

      LDL_WAIT: begin
        result.state = LDL_E;
      end

      LDL_E: begin
        if (p.k != last_index) begin
          result.state = LDL_SCALE;
          result.i = p.k + 3'd1;
        end else if (last_index != 3'd0) begin
          result.state = INVERT;
          result.i = 3'd1;
          result.j = 3'd0;
          result.term = 3'd0;
        end else begin
          result.state = SCALE_ENTRY;
          result.i = 3'd0;
          result.j = 3'd0;
        end
      end

      LDL_SCALE: begin
        if (p.i != last_index) begin
          result.i = p.i + 3'd1;
        end else begin
          result.state = LDL_UPDATE;
          result.i = p.k + 3'd1;
          result.j = p.k + 3'd1;
        end
      end

      LDL_UPDATE: begin
        if (p.i != last_index) begin
          result.i = p.i + 3'd1;
        end else if (p.j != last_index) begin
          result.i = p.j + 3'd1;
          result.j = p.j + 3'd1;
        end else begin
          result.state = LDL_COPY;
          result.i = p.k + 3'd1;
        end
      end

      LDL_COPY: begin
        if (p.i != last_index) begin
          result.i = p.i + 3'd1;
        end else begin
          result.state = LDL_WAIT;
          result.k = p.k + 3'd1;
        end
      end

      INVERT: begin
        if (p.term != p.i - 3'd1) begin
          result.term = p.term + 3'd1;
        end else if (p.j != p.i - 3'd1) begin
          result.j = p.j + 3'd1;
          result.term = p.j + 3'd1;
        end else if (p.i != last_index) begin
          result.i = p.i + 3'd1;
          result.j = 3'd0;
          result.term = 3'd0;
        end else begin
          result.state = SCALE_U;
          result.j = 3'd0;
          result.term = 3'd1;
        end
      end

      SCALE_U: begin
        if (p.term != last_index) begin
          result.term = p.term + 3'd1;
        end else begin
          result.state = SCALE_ENTRY;
          result.i = p.j;
          result.term = p.j + 3'd1;
        end
      end

      SCALE_ENTRY: begin
        if (p.i != last_index) begin
          if (p.term != last_index) begin
            result.term = p.term + 3'd1;
          end else begin
            result.i = p.i + 3'd1;
            result.term = p.i + 3'd2;
          end
        end else if (p.j == last_index) begin
          result.state = STAGE_PICK;
        end else if (p.j + 3'd1 == last_index) begin
          result.i = p.j + 3'd1;
          result.j = p.j + 3'd1;
        end else begin
          result.state = SCALE_U;
          result.j = p.j + 3'd1;
          result.term = p.j + 3'd2;
        end
      end

      STAGE_PICK: begin
        result.state = STAGE_TAKE;
      end

      STAGE_TAKE: begin
        result.state = STAGE_MAX;
        result.j = first_of(p.present);
      end

      STAGE_MAX: begin
        found = next_after(p.present, p.j);
        if (found[3]) begin
          result.j = found[2:0];
        end else begin
          result.state = STAGE_Y;
        end
      end

      STAGE_Y: begin
        result.state = STAGE_WAIT_Q;
      end

      STAGE_WAIT_Q: begin
        result.state = STAGE_SINR;
      end

      STAGE_SINR: begin
        if (p.stage == last_index) begin
          result.state = STAGE_FILTER;
          result.j = 3'd0;
        end else begin
          result.state = STAGE_V;
          result.i = first_of(remaining);
        end
      end

      STAGE_V: begin
        found = next_after(remaining, p.i);
        if (found[3]) begin
          result.i = found[2:0];
        end else begin
          result.state = STAGE_DIAG;
          result.j = first_of(remaining);
        end
      end

      STAGE_DIAG: begin
        found = next_after(remaining, p.j);
        if (found[3]) begin
          result.j = found[2:0];
        end else begin
          result.state = STAGE_FILTER;
          result.j = 3'd0;
        end
      end

      STAGE_FILTER: begin
        found = next_after(remaining, first_of(remaining));
        if (p.j != 3'd7) begin
          result.j = p.j + 3'd1;
        end else if (p.stage != last_index && found[3]) begin
          result.state = STAGE_OFF;
          result.j = first_of(remaining);
          result.i = found[2:0];
        end else begin
          result.state = STAGE_WAIT_B;
        end
      end

      STAGE_OFF: begin
        found = next_after(remaining, p.i);
        found_j = next_after(remaining, p.j);
        if (found[3]) begin
          result.i = found[2:0];
        end else if (found_j[2:0] != last_of(remaining)) begin
          found = next_after(remaining, found_j[2:0]);
          result.j = found_j[2:0];
          result.i = found[2:0];
        end else begin
          result.state = STAGE_WAIT_B;
        end
      end

      STAGE_WAIT_B: begin
        result.state = STAGE_BIAS;
      end

      STAGE_BIAS: begin
        result.state = STAGE_CANCEL;
        result.j = 3'd0;
      end

      STAGE_CANCEL: begin
        if (p.j != 3'd7) begin
          result.j = p.j + 3'd1;
        end else begin
          result.present = remaining;
          if (p.stage == last_index) begin
            result.state = DONE;
          end else begin
            result.state = STAGE_PICK;
            result.stage = p.stage + 3'd1;
          end
        end
      end

      DONE: begin
        result.state = FINISH;
      end

      default: begin
        result.state = IDLE;
      end
    endcase
    return result;
  endfunction

  // Decide whether the sequencer moves on this cycle
  always_comb begin
    case (now.state)
      IDLE: go = start;
      LDL_WAIT: go = reciprocal_ready;
      STAGE_PICK: go = leaving_ready;
      STAGE_WAIT_Q: go = reciprocal_ready;
      STAGE_WAIT_B: go = bias_ready;
      START, LOAD, STAGE_TAKE, STAGE_CANCEL, FINISH: go = 1'b1;
      DONE: go = pipeline_empty && !delay1.valid && !delay2.valid && !delay3.valid;
      default: go = advance;
    endcase
  end

  // Keep the following position one step ahead, so that the step and the decode run side by side
  nith_clock_gate step_gate (
    .clk         (clk),
    .enable      (go || rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  assign described = describe(ahead, last_layer, leaving);

  always_ff @(posedge step_clk) begin
    if (rst) begin
      now <= '0;
      ahead <= '0;
      ahead.state <= START;
      normal <= '0;
    end else begin
      now <= ahead;
      ahead <= step(ahead, last_layer, leaving);
      normal <= described;
    end
  end

  // Register the op presented next cycle, so that the operand selects come straight from flops
  nith_clock_gate present_gate (
    .clk         (clk),
    .enable      (go || delay2.valid || delay3.valid || rst),
    .test_enable (scan_en),
    .gclk        (present_clk)
  );

  always_ff @(posedge present_clk) begin
    if (delay2.valid) begin
      presented <= describe_delayed(delay2);
    end else if (go) begin
      presented <= described;
    end else begin
      presented <= normal;
    end
  end

  // Latch the leaving layer of the stage, which the step after the pick waits for
  nith_clock_gate leaving_gate (
    .clk         (clk),
    .enable      (leaving_taken || rst),
    .test_enable (scan_en),
    .gclk        (leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    if (rst) begin
      leaving <= 3'd0;
      previous <= 3'd0;
    end else begin
      leaving <= leaving_layer;
      previous <= leaving;
    end
  end

  assign reciprocal_taken = (now.state == LDL_WAIT || now.state == STAGE_WAIT_Q) && reciprocal_ready;
  assign bias_taken = now.state == STAGE_WAIT_B && bias_ready;
  assign leaving_taken = now.state == STAGE_PICK && leaving_ready;
  assign running = now.state != IDLE;
  assign finished = now.state == FINISH;

  // Record the leaving layer of each stage
  nith_clock_gate order_gate (
    .clk         (clk),
    .enable      (start || leaving_taken || rst),
    .test_enable (scan_en),
    .gclk        (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst || start) begin
      order <= 24'd0;
    end else begin
      // Write fixed fields, because a variable part-select that Yosys writes with a negative start is misread by Verilator
      for (int field = 0; field < 8; field++) begin
        if (now.stage == 3'(field)) begin
          order[3*field +: 3] <= leaving_layer;
        end
      end
    end
  end

endmodule
