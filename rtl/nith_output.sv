// Output stage

module nith_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [2:0]   result_slot,
  input  logic [31:0]  result_symbol,
  input  logic [2:0]   result_layer,
  input  logic [2:0]   result_group_slot,
  input  logic         result_last,

  input  logic         set_valid,
  input  logic [2:0]   set_layers_m1,
  input  logic [15:0]  set_modulation,
  input  logic [127:0] set_sinr,
  input  logic [15:0]  set_tag,
  input  logic [7:0]   set_exponent,
  input  logic         set_mod_error,

  output logic         release_set,
  output logic         prb_done,
  output logic [3:0]   freed_count,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    TAIL
  } state_t;

  logic [7:0][31:0] collected;
  logic [7:0]       collected_clk;
  logic [2:0]       write_layer;
  logic [2:0]       write_group_slot;
  logic             write_last;
  logic             write_address_clk;
  logic             write_pending;
  logic [3:0]       done_count;

  state_t           state;
  logic [4:0]       stream_group_index;
  logic [2:0]       stream_layer;
  logic [2:0]       read_flight;
  logic [2:0]       read_last_flight;
  logic             data_held;
  logic             held_last;
  logic             read_issue;
  logic             read_last;
  logic             data_arrives;
  logic             data_ready;
  logic             data_last;
  logic             header_select;
  logic             header_load;
  logic             data_load;
  logic             output_free;
  logic [255:0]     header;
  logic             output_clk;

  logic             ram_req;
  logic             ram_we;
  logic [5:0]       ram_addr;
  logic [255:0]     ram_rdata;

  // Collect the eight symbols of a stage
  for (genvar slot = 0; slot < 8; slot++) begin : collect_slots
    nith_clock_gate collect_gate (
      .clk         (clk),
      .enable      ((result_valid && result_slot == 3'(slot)) || rst),
      .test_enable (scan_en),
      .gclk        (collected_clk[slot])
    );

    logic [31:0] symbol;

    always_ff @(posedge collected_clk[slot]) begin
      symbol <= result_symbol;
    end

    assign collected[slot] = symbol;
  end

  // Latch the write address
  nith_clock_gate write_address_gate (
    .clk         (clk),
    .enable      ((result_valid && result_slot == 3'd0) || rst),
    .test_enable (scan_en),
    .gclk        (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_layer <= result_layer;
    write_group_slot <= result_group_slot;
    write_last <= result_last;
  end

  // Count groups whose last stage is in the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      done_count <= '0;
    end else begin
      write_pending <= result_valid && result_slot == 3'd7;
      if (write_pending && write_last) begin
        done_count <= done_count + 4'd1;
      end
    end
  end

  // Arbitrate the buffer, write first
  always_comb begin
    output_free = !m_axis_tvalid || m_axis_tready;
    data_arrives = read_flight[2];
    data_ready = data_arrives || data_held;
    data_last = data_held ? held_last : read_last_flight[2];
    data_load = output_free && data_ready;
    header_select = state == HEADER;
    header_load = output_free && header_select && set_valid && !data_ready;
    read_issue = state == DATA && freed_count != done_count && read_flight == 3'd0 && (!data_held || data_load) && !write_pending;
    read_last = stream_group_index == 5'd17 && stream_layer == set_layers_m1;
    ram_req = write_pending || read_issue;
    ram_we = write_pending;
    ram_addr = write_pending ? {write_group_slot, write_layer} : {freed_count[2:0], stream_layer};
    release_set = m_axis_tvalid && m_axis_tready && m_axis_tlast;
  end

  nith_out_ram buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (ram_req),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (collected),
    .rdata   (ram_rdata)
  );

  // Walk the beats of a PRB
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      stream_group_index <= '0;
      stream_layer <= '0;
      freed_count <= '0;
      read_flight <= '0;
      data_held <= 1'b0;
      prb_done <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], read_issue};
      data_held <= data_ready && !data_load;
      prb_done <= release_set;
      if (header_load) begin
        state <= DATA;
        stream_group_index <= '0;
        stream_layer <= '0;
      end
      if (read_issue) begin
        stream_layer <= stream_layer + 3'd1;
        if (stream_layer == set_layers_m1) begin
          stream_layer <= '0;
          stream_group_index <= stream_group_index + 5'd1;
          freed_count <= freed_count + 4'd1;
        end
        if (read_last) begin
          state <= TAIL;
        end
      end
      if (release_set) begin
        state <= HEADER;
      end
    end
  end

  // Track the last beat
  always_ff @(posedge clk) begin
    read_last_flight <= {read_last_flight[1:0], read_last};
    if (data_arrives) begin
      held_last <= read_last_flight[2];
    end
  end

  // Build the header beat
  always_comb begin
    header = '0;
    header[127:0] = set_sinr;
    header[143:128] = set_tag;
    header[151:144] = set_exponent;
    header[154:152] = set_layers_m1;
    for (int layer = 0; layer < 8; layer++) begin
      header[160 + 3 * layer +: 3] = {1'b0, set_modulation[2 * layer +: 2]};
    end
    header[184] = set_mod_error;
  end

  // Select the beat from the state alone, because m_axis_tready arrives late in the cycle
  nith_clock_gate output_gate (
    .clk         (clk),
    .enable      (header_load || data_load || rst),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= header_select ? header : ram_rdata;
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= !header_select && data_last;
    end
  end

  // Clear tvalid from both reset stages
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      m_axis_tvalid <= 1'b0;
    end else if (header_load || data_load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
