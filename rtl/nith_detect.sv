// Detection and output

module nith_detect #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [1:0]   res_cslot,
  input  logic [2:0]   res_layers_m1,
  input  logic [15:0]  res_mod,
  input  logic [23:0]  res_order,
  input  logic [127:0] res_sinr,
  input  logic [15:0]  res_tag,
  input  logic [7:0]   res_exponent,
  input  logic         res_mod_error,

  output logic         filt_ren,
  output logic [6:0]   filt_raddr,
  input  logic [63:0]  filt_rdata,
  output logic         canc_ren,
  output logic [6:0]   canc_raddr,
  input  logic [63:0]  canc_rdata,

  input  logic         vec_valid,
  input  logic [255:0] vec_data,
  output logic         vec_ready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         prb_done,
  output logic         detect_busy
);

  logic [1:0]         set_valid;
  logic [1:0][1:0]    set_cslot;
  logic [1:0][2:0]    set_layers_m1;
  logic [1:0][15:0]   set_modulation;
  logic [1:0][23:0]   set_order;
  logic [1:0][127:0]  set_sinr;
  logic [1:0][15:0]   set_tag;
  logic [1:0][7:0]    set_exponent;
  logic [1:0]         set_mod_error;
  logic [1:0]         set_clk;
  logic               fill_pointer;
  logic               output_pointer;
  logic [1:0]         output_prb_count;
  logic               release_set;

  logic               writeback_soon;
  logic               writeback_busy;
  logic [3:0]         released_count;
  logic               load_write_early;
  logic               load_half;
  logic [5:0]         load_address;
  logic [255:0]       load_vector;
  logic [3:0]         loaded_count;
  logic [3:0][1:0]    buffer_prb;
  logic [1:0]         loader_prb_count;
  logic               prb_open;
  logic [3:0]         freed_count;

  logic               command_valid;
  logic [LANES-1:0]   command_active;
  logic               command_half;
  logic [2:0]         command_slot;
  logic [1:0]         command_buffer;
  logic               command_cancel;
  logic               command_writeback;
  logic [LANES-1:0][1:0] capture_early;
  logic               plan;
  logic [1:0]         plan_modulation;
  logic [2:0]         plan_layer;
  logic [2:0]         plan_group_slot;
  logic               plan_last;
  logic               plan_bias_part;
  logic               bias_capture_early;
  logic               round_start;

  logic [LANES-1:0]       partial_valid;
  logic [LANES-1:0]       partial_active;
  logic [LANES-1:0][2:0]  partial_slot;
  logic [LANES-1:0][47:0] partial;

  logic               symbol_valid;
  logic [2:0]         symbol_slot;
  logic [9:0]         symbol;
  logic               result_valid;
  logic [2:0]         result_slot;
  logic [31:0]        result_symbol;
  logic [2:0]         result_layer;
  logic [2:0]         result_group_slot;
  logic               result_last;

  // Keep two register sets, because the next PRB's result arrives while the last groups of this PRB are still in the lanes
  assign res_ready = !set_valid[fill_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= '0;
      fill_pointer <= 1'b0;
      output_pointer <= 1'b0;
      output_prb_count <= '0;
    end else begin
      if (res_valid) begin
        set_valid[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
      end
      if (release_set) begin
        set_valid[output_pointer] <= 1'b0;
        output_pointer <= !output_pointer;
        output_prb_count <= output_prb_count + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : sets
    nith_clock_gate set_gate (
      .clk         (clk),
      .enable      ((res_valid && fill_pointer == 1'(index)) || rst),
      .test_enable (scan_en),
      .gclk        (set_clk[index])
    );

    logic [1:0]   cslot;
    logic [2:0]   layers_m1;
    logic [15:0]  modulation;
    logic [23:0]  order;
    logic [127:0] sinr;
    logic [15:0]  tag;
    logic [7:0]   exponent;
    logic         mod_error;

    always_ff @(posedge set_clk[index]) begin
      cslot <= res_cslot;
      layers_m1 <= res_layers_m1;
      modulation <= res_mod;
      order <= res_order;
      sinr <= res_sinr;
      tag <= res_tag;
      exponent <= res_exponent;
      mod_error <= res_mod_error;
    end

    assign set_cslot[index] = cslot;
    assign set_layers_m1[index] = layers_m1;
    assign set_modulation[index] = modulation;
    assign set_order[index] = order;
    assign set_sinr[index] = sinr;
    assign set_tag[index] = tag;
    assign set_exponent[index] = exponent;
    assign set_mod_error[index] = mod_error;
  end

  // Check the set handshake outside scan shift
  always_ff @(posedge clk) begin
    if (!rst && !scan_en && res_valid) begin
      assert (!set_valid[fill_pointer]) else $error("detect: result delivered without a free register set");
    end
  end

  // Report work in flight
  assign detect_busy = (|set_valid) || prb_open || loader_prb_count != output_prb_count;

  // Load vectors into the banks
  nith_detect_loader loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_data         (vec_data),
    .vec_ready        (vec_ready),
    .writeback_soon   (writeback_soon),
    .writeback_busy   (writeback_busy),
    .released_count   (released_count),
    .load_write_early (load_write_early),
    .load_half        (load_half),
    .load_address     (load_address),
    .load_vector      (load_vector),
    .loaded_count     (loaded_count),
    .buffer_prb       (buffer_prb),
    .prb_count        (loader_prb_count),
    .prb_open         (prb_open)
  );

  // Schedule rounds and fetch coefficients
  nith_detect_scheduler #(
    .LANES (LANES)
  ) scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .loaded_count       (loaded_count),
    .buffer_prb         (buffer_prb),
    .released_count     (released_count),
    .writeback_soon     (writeback_soon),
    .writeback_busy     (writeback_busy),
    .set_valid          (set_valid),
    .set_cslot          (set_cslot),
    .set_layers_m1      (set_layers_m1),
    .set_order          (set_order),
    .set_modulation     (set_modulation),
    .freed_count        (freed_count),
    .filt_ren           (filt_ren),
    .filt_raddr         (filt_raddr),
    .canc_ren           (canc_ren),
    .canc_raddr         (canc_raddr),
    .command_valid      (command_valid),
    .command_active     (command_active),
    .command_half       (command_half),
    .command_slot       (command_slot),
    .command_buffer     (command_buffer),
    .command_cancel     (command_cancel),
    .command_writeback  (command_writeback),
    .capture_early      (capture_early),
    .plan               (plan),
    .plan_modulation    (plan_modulation),
    .plan_layer         (plan_layer),
    .plan_group_slot    (plan_group_slot),
    .plan_last          (plan_last),
    .plan_bias_part     (plan_bias_part),
    .bias_capture_early (bias_capture_early),
    .round_start        (round_start)
  );

  // Filter in the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    nith_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) lane_unit (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .command_valid     (command_valid),
      .command_active    (command_active[lane]),
      .command_half      (command_half),
      .command_slot      (command_slot),
      .command_buffer    (command_buffer),
      .command_cancel    (command_cancel),
      .command_writeback (command_writeback),
      .load_write_early  (load_write_early),
      .load_half         (load_half),
      .load_address      (load_address),
      .load_vector       (load_vector),
      .capture_early     (capture_early[lane]),
      .filter_word       (filt_rdata),
      .cancel_word       (canc_rdata),
      .symbol_valid      (symbol_valid),
      .symbol_slot       (symbol_slot),
      .symbol            (symbol),
      .partial_valid     (partial_valid[lane]),
      .partial_active    (partial_active[lane]),
      .partial_slot      (partial_slot[lane]),
      .partial           (partial[lane])
    );
  end

  // Decide symbols, timed by lane 0
  nith_decision #(
    .LANES (LANES)
  ) decision (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .partial_valid      (partial_valid[0]),
    .partial_slot       (partial_slot[0]),
    .partial_active     (partial_active),
    .partial            (partial),
    .plan               (plan),
    .plan_modulation    (plan_modulation),
    .plan_layer         (plan_layer),
    .plan_group_slot    (plan_group_slot),
    .plan_last          (plan_last),
    .plan_bias_part     (plan_bias_part),
    .bias_capture_early (bias_capture_early),
    .cancel_word        (canc_rdata),
    .round_start        (round_start),
    .symbol_valid       (symbol_valid),
    .symbol_slot        (symbol_slot),
    .symbol             (symbol),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_symbol      (result_symbol),
    .result_layer       (result_layer),
    .result_group_slot  (result_group_slot),
    .result_last        (result_last)
  );

  // Stream the results
  nith_output output_stage (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_symbol     (result_symbol),
    .result_layer      (result_layer),
    .result_group_slot (result_group_slot),
    .result_last       (result_last),
    .set_valid         (set_valid[output_pointer]),
    .set_layers_m1     (set_layers_m1[output_pointer]),
    .set_modulation    (set_modulation[output_pointer]),
    .set_sinr          (set_sinr[output_pointer]),
    .set_tag           (set_tag[output_pointer]),
    .set_exponent      (set_exponent[output_pointer]),
    .set_mod_error     (set_mod_error[output_pointer]),
    .release_set       (release_set),
    .prb_done          (prb_done),
    .freed_count       (freed_count),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
