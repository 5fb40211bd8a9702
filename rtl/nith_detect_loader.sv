// Vector loader

module nith_detect_loader (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           vec_valid,
  input  logic [255:0]   vec_data,
  output logic           vec_ready,

  input  logic           writeback_soon,
  input  logic           writeback_busy,
  input  logic [3:0]     released_count,

  output logic           load_write_early,
  output logic           load_half,
  output logic [5:0]     load_address,
  output logic [255:0]   load_vector,

  output logic [3:0]     loaded_count,
  output logic [3:0][1:0] buffer_prb,
  output logic [1:0]     prb_count,
  output logic           prb_open
);

  logic [2:0]  accept_slot;
  logic [4:0]  accept_group_index;
  logic [3:0]  accept_group;
  logic [3:0]  buffer_distance;
  logic        accept;

  logic [1:0]  hold_count;
  logic [2:0]  hold_slot;
  logic [1:0]  hold_buffer;
  logic        hold_last;
  logic        hold_clk;

  logic        schedule;
  logic        schedule_half;
  logic [2:0]  schedule_slot;
  logic [1:0]  schedule_buffer;
  logic        schedule_end;
  logic        address_clk;
  logic [3:0]  tag_clk;

  // Accept a beat into a free buffer, never while a write-back holds the bank port
  always_comb begin
    buffer_distance = accept_group - released_count;
    vec_ready = !rst && hold_count == 2'd0 && buffer_distance[3:2] == 2'd0 && !writeback_busy;
    accept = vec_valid && vec_ready;
    prb_open = accept_slot != 3'd0 || accept_group_index != 5'd0 || hold_count != 2'd0;
  end

  // Schedule writes around write-backs
  always_comb begin
    schedule = 1'b0;
    schedule_half = 1'b0;
    schedule_slot = accept_slot;
    schedule_buffer = accept_group[1:0];
    schedule_end = 1'b0;
    if (hold_count != 2'd0) begin
      schedule = !writeback_soon;
      schedule_half = hold_count == 2'd1;
      schedule_slot = hold_slot;
      schedule_buffer = hold_buffer;
      schedule_end = hold_last && hold_count == 2'd1;
    end else if (accept) begin
      schedule = !writeback_soon;
    end
    load_write_early = schedule;
  end

  // Count REs, groups and PRBs
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      accept_slot <= '0;
      accept_group_index <= '0;
      accept_group <= '0;
      prb_count <= '0;
      loaded_count <= '0;
    end else begin
      if (accept) begin
        hold_count <= schedule ? 2'd1 : 2'd2;
        accept_slot <= accept_slot + 3'd1;
      end else if (schedule) begin
        hold_count <= hold_count - 2'd1;
      end
      if (accept && accept_slot == 3'd7) begin
        accept_group <= accept_group + 4'd1;
        accept_group_index <= accept_group_index + 5'd1;
        if (accept_group_index == 5'd17) begin
          accept_group_index <= '0;
          prb_count <= prb_count + 2'd1;
        end
      end
      if (schedule && schedule_end) begin
        loaded_count <= loaded_count + 4'd1;
      end
    end
  end

  // Hold the beat for both halves
  nith_clock_gate hold_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    load_vector <= vec_data;
    hold_slot <= accept_slot;
    hold_buffer <= accept_group[1:0];
    hold_last <= accept_slot == 3'd7;
  end

  // Register the write address
  nith_clock_gate address_gate (
    .clk         (clk),
    .enable      (schedule || rst),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    load_half <= schedule_half;
    load_address <= {schedule_buffer, schedule_slot, schedule_half};
  end

  // Tag buffers with their PRB
  for (genvar buffer = 0; buffer < 4; buffer++) begin : tags
    nith_clock_gate tag_gate (
      .clk         (clk),
      .enable      ((accept && accept_slot == 3'd0 && accept_group[1:0] == 2'(buffer)) || rst),
      .test_enable (scan_en),
      .gclk        (tag_clk[buffer])
    );

    logic [1:0] prb;

    always_ff @(posedge tag_clk[buffer]) begin
      prb <= prb_count;
    end

    assign buffer_prb[buffer] = prb;
  end

endmodule
