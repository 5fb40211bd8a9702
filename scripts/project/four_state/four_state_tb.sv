// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int TIMEOUT_CYCLES = 12000;
  localparam int IDLE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [511:0] beam_in = '0;
  logic [511:0] beam_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  nith_sic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .beam_in       (beam_in),
    .beam_out      (beam_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.509 clk = !clk;
  initial begin
    #1.3;
    forever #5 pclk = !pclk;
  end

  // Check the control outputs in the middle of every cycle of both clocks once the resets have ended
  logic checking = 1'b0;
  int   clk_samples = 0;
  int   pclk_samples = 0;
  int   unknown_samples = 0;

  task automatic check_outputs(input string domain);
    logic [14:0] outputs;
    outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq, scan_out};
    if ($isunknown(outputs)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("four_state_tb: unknown at %0t ps on the %s edge: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b irq %b scan_out %b",
          $realtime, domain, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      check_outputs("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      check_outputs("pclk");
    end
  end

  // APB access with its one wait state
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 16);
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Beat b of an eight-layer QPSK PRB with a diagonal Gram and a small coupling
  function automatic logic [255:0] prb_beat(input int b);
    logic [255:0] beat;
    int           entry;
    int           row;
    int           first;
    beat = '0;
    if (b == 0) begin
      beat[15:0] = 16'h8000;
      beat[26:24] = 3'd7;
      beat[31:27] = 5'd4;
      beat[79:64] = 16'h0001;
    end else if (b <= 5) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry = 8 * (b - 1) + slot;
        if (entry < 36) begin
          beat[32 * slot +: 16] = 16'h0400;
          for (row = 0; row < 8; row++) begin
            first = 8 * row - row * (row - 1) / 2;
            if (entry == first) begin
              beat[32 * slot +: 16] = 16'h4000;
            end
          end
        end
      end
    end else begin
      for (int layer = 0; layer < 8; layer++) begin
        beat[32 * layer +: 16] = 16'((b * 97 + layer * 1021) % 8192 - 4096);
        beat[32 * layer + 16 +: 16] = 16'((b * 53 + layer * 733) % 8192 - 4096);
      end
    end
    return beat;
  endfunction

  // Count output beats from the start, because the output begins before the last input beat is taken
  int   output_beats = 0;
  logic output_done = 1'b0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      if (m_axis_tlast === 1'b1) begin
        output_done = 1'b1;
      end
    end
  end

  logic [31:0] read_data;
  int          beat;
  int          cycles;

  initial begin
    $display("four_state_tb: every register starts unknown, resets asserted");

    // Hold both resets well past four cycles of their own clocks, and release them apart
    #100.3;
    rst_n = 1'b1;
    #3.4;
    presetn = 1'b1;
    $display("four_state_tb: resets released at %0t ps", $realtime);
    checking = 1'b1;

    // Read the identifier and enable the block
    apb_access(1'b0, 12'h01C, 32'h0, read_data);
    $display("four_state_tb: ID reads %h", read_data);
    apb_access(1'b1, 12'h000, 32'h1, read_data);

    // Send one PRB
    beat = 0;
    cycles = 0;
    @(posedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= prb_beat(0);
    s_axis_tlast <= 1'b0;
    while (beat < 150 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        beat++;
        s_axis_tdata <= prb_beat(beat);
        s_axis_tlast <= beat == 149;
        s_axis_tvalid <= beat < 150;
      end
    end
    $display("four_state_tb: %0d input beats taken in %0d cycles", beat, cycles);

    // Wait for the last output beat
    cycles = 0;
    while (!output_done && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("four_state_tb: %0d output beats, the last %0d cycles after the last input beat", output_beats, cycles);

    // Let the root gate close and read the status
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h010, 32'h0, read_data);
    $display("four_state_tb: PRB_COUNT reads %h", read_data);

    // Report
    $display("four_state_tb: %0d clk and %0d pclk samples, %0d with an unknown control output", clk_samples, pclk_samples, unknown_samples);
    if (unknown_samples > 0) begin
      $display("four_state_tb: FAIL");
    end else if (output_beats != 145) begin
      $display("four_state_tb: FAIL, expected 145 output beats");
    end else begin
      $display("four_state_tb: PASS");
    end
    $finish;
  end

endmodule
