// Input stream framing

module nith_input (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         sleep,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         factor_idle,
  output logic         gram_we,
  output logic [7:0]   gram_waddr,
  output logic [31:0]  gram_wdata,

  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_gslot,
  output logic [1:0]   job_cslot,
  output logic [2:0]   job_layers_m1,
  output logic [15:0]  job_noise_var,
  output logic [4:0]   job_noise_exp,
  output logic [15:0]  job_mod,
  output logic [15:0]  job_tag,
  output logic [7:0]   job_exponent,
  output logic         job_mod_error,

  output logic         vec_valid,
  output logic [255:0] vec_data,
  input  logic         vec_ready,

  output logic         frame_err,
  output logic         mod_err,
  output logic         input_busy
);

  localparam logic [7:0] LAST_BEAT = 8'd149;

  logic         accept;
  logic         pop;
  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  logic [7:0]   port_beat;
  logic         port_at_header_next;

  logic [7:0]   beat;
  logic [2:0]   word;
  logic         zero_fill;
  logic         at_header;
  logic         in_gram;
  logic         in_vector;
  logic         have_beat;
  logic         header_take;
  logic         gram_step;
  logic         gram_last_word;
  logic         vec_take;
  logic         unit_done;
  logic         gram_done;
  logic         gslot;
  logic [1:0]   cslot;
  logic [7:0]   vec_mask;
  logic [2:0]   gram_row;
  logic         job_clk;
  logic         gram_clk;

  logic [2:0]   header_layers_m1;
  logic [7:0]   header_present;
  logic [15:0]  header_mod;
  logic [7:0]   header_unknown;

  // Beat handshakes
  assign accept = s_axis_tvalid && s_axis_tready;
  assign pop = unit_done && !zero_fill;

  // Load the head from the skid first so that beats keep their order
  assign head_load = skid_valid ? pop : (accept && (!head_valid || pop));
  assign skid_load = accept && head_valid && !pop;
  assign head_valid_next = skid_valid || accept || (head_valid && !pop);
  assign skid_valid_next = skid_valid ? !pop : skid_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  nith_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : s_axis_tdata;
    head_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  nith_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load || rst),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
  end

  // Track PRB boundaries at the port for the enable check
  always_ff @(posedge clk) begin
    if (rst) begin
      port_beat <= 8'd0;
    end else if (accept) begin
      port_beat <= (s_axis_tlast || port_beat == LAST_BEAT) ? 8'd0 : port_beat + 8'd1;
    end
  end

  assign port_at_header_next = accept ? (s_axis_tlast || port_beat == LAST_BEAT) : (port_beat == 8'd0);

  // Clear ready one cycle ahead of reset so that no beat is taken while the stage is in reset
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !(head_valid_next && skid_valid_next) && !sleep && (enable || !port_at_header_next);
    end
  end

  // Decode the beat position
  assign at_header = beat == 8'd0;
  assign in_gram = beat >= 8'd1 && beat <= 8'd5;
  assign in_vector = beat >= 8'd6;
  assign have_beat = head_valid || zero_fill;

  assign header_take = at_header && head_valid && !job_valid;
  assign gram_step = in_gram && have_beat && factor_idle;
  assign gram_last_word = word == 3'd7 || (beat == 8'd5 && word == 3'd3);
  assign vec_take = vec_valid && vec_ready;
  assign unit_done = header_take || (gram_step && gram_last_word) || vec_take;

  // Step through the PRB by beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 8'd0;
      word <= 3'd0;
      zero_fill <= 1'b0;
    end else begin
      if (unit_done) begin
        beat <= beat == LAST_BEAT ? 8'd0 : beat + 8'd1;
      end
      if (gram_step) begin
        word <= gram_last_word ? 3'd0 : word + 3'd1;
      end
      if (unit_done && beat == LAST_BEAT) begin
        zero_fill <= 1'b0;
      end else if (pop && head_last) begin
        zero_fill <= 1'b1;
      end
    end
  end

  // Flag early and missing tlast
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err <= 1'b0;
    end else begin
      frame_err <= pop && (head_last != (beat == LAST_BEAT));
    end
  end

  // Decode the header
  assign header_layers_m1 = head_data[26:24];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      header_present[j] = 3'(j) <= header_layers_m1;
      header_unknown[j] = header_present[j] && head_data[34 + 3 * j];
      header_mod[2 * j +: 2] = (header_present[j] && !head_data[34 + 3 * j]) ? head_data[32 + 3 * j +: 2] : 2'd0;
    end
  end

  // Count PRBs for the Gram and coefficient slots
  always_ff @(posedge clk) begin
    if (rst) begin
      gslot <= 1'b0;
      cslot <= 2'd0;
      mod_err <= 1'b0;
    end else begin
      if (header_take) begin
        gslot <= !gslot;
        cslot <= cslot + 2'd1;
      end
      mod_err <= header_take && (|header_unknown);
    end
  end

  // Hold the job fields until the next header
  nith_clock_gate job_gate (
    .clk         (clk),
    .enable      (header_take || rst),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_gslot <= gslot;
    job_cslot <= cslot;
    job_layers_m1 <= header_layers_m1;
    job_noise_var <= head_data[15:0];
    job_noise_exp <= head_data[31:27];
    job_exponent <= head_data[23:16];
    job_tag <= head_data[79:64];
    job_mod <= header_mod;
    job_mod_error <= |header_unknown;
    vec_mask <= header_present;
  end

  // Write Gram words one per cycle
  assign gram_row = beat[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_we <= 1'b0;
      gram_done <= 1'b0;
    end else begin
      gram_we <= gram_step;
      gram_done <= gram_step && gram_last_word && beat == 8'd5;
    end
  end

  nith_clock_gate gram_gate (
    .clk         (clk),
    .enable      (gram_step || rst),
    .test_enable (scan_en),
    .gclk        (gram_clk)
  );

  always_ff @(posedge gram_clk) begin
    gram_waddr <= {job_gslot, 1'b0, gram_row, word};
    gram_wdata <= zero_fill ? 32'd0 : head_data[32 * word +: 32];
  end

  // Offer the job one cycle after the last Gram write
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (gram_done) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // Pass vectors with absent layers and filled beats zeroed
  assign vec_valid = in_vector && have_beat;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      vec_data[32 * j +: 32] = head_data[32 * j +: 32] & {32{vec_mask[j] && !zero_fill}};
    end
  end

  assign input_busy = head_valid || !at_header || job_valid;

endmodule
