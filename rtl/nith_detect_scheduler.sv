// Detection scheduler

module nith_detect_scheduler #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             loaded_count,
  input  logic [3:0][1:0]        buffer_prb,
  output logic [3:0]             released_count,
  output logic                   writeback_soon,
  output logic                   writeback_busy,

  input  logic [1:0]             set_valid,
  input  logic [1:0][1:0]        set_cslot,
  input  logic [1:0][2:0]        set_layers_m1,
  input  logic [1:0][23:0]       set_order,
  input  logic [1:0][15:0]       set_modulation,

  input  logic [3:0]             freed_count,

  output logic                   filt_ren,
  output logic [6:0]             filt_raddr,
  output logic                   canc_ren,
  output logic [6:0]             canc_raddr,

  output logic                   command_valid,
  output logic [LANES-1:0]       command_active,
  output logic                   command_half,
  output logic [2:0]             command_slot,
  output logic [1:0]             command_buffer,
  output logic                   command_cancel,
  output logic                   command_writeback,
  output logic [LANES-1:0][1:0]  capture_early,

  output logic                   plan,
  output logic [1:0]             plan_modulation,
  output logic [2:0]             plan_layer,
  output logic [2:0]             plan_group_slot,
  output logic                   plan_last,
  output logic                   plan_bias_part,
  output logic                   bias_capture_early,
  output logic                   round_start
);

  logic       issuing;
  logic [3:0] issue_phase;
  logic [3:0] round_group;
  logic [2:0] round_stage;
  logic [2:0] round_layers_m1;
  logic [7:0] round_mask;
  logic       round_set;
  logic       round_more;
  logic       round_clk;

  logic       next_valid;
  logic [2:0] fetch_count;
  logic [3:0] next_group;
  logic [2:0] next_stage;
  logic [2:0] next_layers_m1;
  logic [7:0] next_mask;
  logic       next_set;
  logic [1:0] next_cslot;
  logic [1:0] next_bias_word;
  logic       next_clk;
  logic       fetching;
  logic       next_ready;
  logic [2:0] fetch_valid;
  logic [1:0] fetch_word_1;
  logic [1:0] fetch_word_2;

  logic [3:0] plan_group;
  logic [4:0] writeback_pipe;

  logic [1:0] tag;
  logic [1:0] match;
  logic [3:0] slot_distance;
  logic       candidate_ready;
  logic [3:0] candidate_group;
  logic [2:0] candidate_stage;
  logic [2:0] candidate_layers_m1;
  logic [7:0] candidate_mask;
  logic       candidate_set;
  logic [2:0]  bias_position;
  logic [23:0] round_order;
  logic [2:0]  round_leaving;
  logic [23:0] candidate_order;
  logic [15:0] candidate_modulation;
  logic [2:0]  candidate_leaving;

  // Pick the next round
  always_comb begin
    round_order = round_set ? set_order[1] : set_order[0];
    round_leaving = round_order[3 * round_stage +: 3];
    tag = buffer_prb[plan_group[1:0]];
    match[0] = set_valid[0] && set_cslot[0] == tag;
    match[1] = set_valid[1] && set_cslot[1] == tag;
    slot_distance = plan_group - freed_count;
    if (round_more) begin
      candidate_ready = 1'b1;
      candidate_group = round_group;
      candidate_stage = round_stage + 3'd1;
      candidate_set = round_set;
      candidate_layers_m1 = round_layers_m1;
      candidate_mask = round_mask & ~(8'd1 << round_leaving);
      bias_position = round_leaving;
    end else begin
      candidate_ready = plan_group != loaded_count && (|match) && !slot_distance[3];
      candidate_group = plan_group;
      candidate_stage = 3'd0;
      candidate_set = !match[0];
      candidate_layers_m1 = candidate_set ? set_layers_m1[1] : set_layers_m1[0];
      candidate_mask = 8'((9'd2 << candidate_layers_m1) - 9'd1);
      bias_position = 3'd0;
    end
    candidate_order = candidate_set ? set_order[1] : set_order[0];
    candidate_modulation = candidate_set ? set_modulation[1] : set_modulation[0];
    candidate_leaving = candidate_order[3 * candidate_stage +: 3];
    plan = !rst && !next_valid && candidate_ready;
    plan_modulation = candidate_modulation[2 * candidate_leaving +: 2];
    plan_layer = candidate_leaving;
    plan_group_slot = candidate_group[2:0];
    plan_last = candidate_stage == candidate_layers_m1;
    plan_bias_part = bias_position[0];
  end

  // Register the plan
  nith_clock_gate next_gate (
    .clk         (clk),
    .enable      (plan || rst),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_group <= candidate_group;
    next_stage <= candidate_stage;
    next_layers_m1 <= candidate_layers_m1;
    next_mask <= candidate_mask;
    next_set <= candidate_set;
    next_cslot <= candidate_set ? set_cslot[1] : set_cslot[0];
    next_bias_word <= bias_position[2:1];
  end

  // Fetch the coefficient rows
  always_comb begin
    fetching = next_valid && !fetch_count[2];
    next_ready = next_valid && fetch_count[2] && fetch_valid == 3'd0;
    filt_ren = fetching;
    canc_ren = fetching;
    filt_raddr = {next_cslot, next_stage, fetch_count[1:0]};
    canc_raddr = {next_cslot, next_stage, fetch_count[1:0]};
    round_start = next_ready && (!issuing || issue_phase == 4'd15);
  end

  // Track the fetched words
  always_ff @(posedge clk) begin
    fetch_word_1 <= fetch_count[1:0];
    fetch_word_2 <= fetch_word_1;
  end

  // Enable captures a cycle early
  for (genvar lane = 0; lane < LANES; lane++) begin : captures
    for (genvar half = 0; half < 2; half++) begin : halves
      localparam int POSITION = lane + half * LANES;

      if (POSITION < 8) begin : present
        assign capture_early[lane][half] = fetch_valid[1] && fetch_word_2 == 2'(POSITION / 2) && next_mask[POSITION % 8];
      end else begin : absent
        assign capture_early[lane][half] = 1'b0;
      end
    end
  end

  assign bias_capture_early = fetch_valid[1] && fetch_word_2 == next_bias_word;

  // Start the next round
  nith_clock_gate round_gate (
    .clk         (clk),
    .enable      (round_start || rst),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (rst) begin
      round_more <= 1'b0;
    end else begin
      round_more <= next_stage != next_layers_m1;
    end
  end

  always_ff @(posedge round_clk) begin
    round_group <= next_group;
    round_stage <= next_stage;
    round_layers_m1 <= next_layers_m1;
    round_mask <= next_mask;
    round_set <= next_set;
  end

  // Advance plan, fetch and issue
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      fetch_count <= 3'd4;
      fetch_valid <= '0;
      plan_group <= '0;
      issuing <= 1'b0;
      issue_phase <= '0;
      released_count <= '0;
      writeback_pipe <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetching};
      if (fetching) begin
        fetch_count <= fetch_count + 3'd1;
      end
      if (plan) begin
        next_valid <= 1'b1;
        fetch_count <= '0;
      end
      if (plan && !round_more) begin
        plan_group <= plan_group + 4'd1;
      end
      if (round_start) begin
        next_valid <= 1'b0;
      end
      if (issuing) begin
        issue_phase <= issue_phase + 4'd1;
      end
      if (issuing && issue_phase == 4'd15) begin
        issuing <= round_start;
      end else if (round_start) begin
        issuing <= 1'b1;
        issue_phase <= '0;
      end
      if (issuing && issue_phase == 4'd15 && !round_more) begin
        released_count <= released_count + 4'd1;
      end
      writeback_pipe <= {writeback_pipe[3:0], issuing && command_writeback};
    end
  end

  // Issue read commands
  always_comb begin
    command_valid = issuing;
    command_half = issue_phase[0];
    command_slot = issue_phase[3:1];
    command_buffer = round_group[1:0];
    command_cancel = round_stage != 3'd0;
    command_writeback = round_stage != 3'd0 && round_more;
    writeback_soon = writeback_pipe[3];
    writeback_busy = writeback_pipe[4];
  end

  // Select the active layer of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : actives
    if (lane + LANES < 8) begin : paired
      assign command_active[lane] = command_half ? round_mask[lane + LANES] : round_mask[lane];
    end else begin : single
      assign command_active[lane] = !command_half && round_mask[lane];
    end
  end

  // Check that stages run back to back, outside scan shift
  always_ff @(posedge clk) begin
    if (!rst && !scan_en && round_start && next_stage != 3'd0) begin
      assert (issuing && issue_phase == 4'd15) else $error("scheduler: stage %0d of group %0d does not follow its previous stage", next_stage, next_group);
    end
  end

endmodule
