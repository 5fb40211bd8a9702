// Nith-SIC top-level testbench

`timescale 1ns / 1ps

module nith_sic_tb;

  // Sizes and limits
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PRBS = 64;
  localparam int PRB_BEATS = 150;
  localparam int GROUPS = 18;
  localparam int SLOT_CYCLES = 3600;
  localparam int SLOTS = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int MISMATCH_LIMIT = 4;
  localparam int HISTORY = 1024;

  // Sleep entry and wake-up. Give tready the same 4 cycles to fall after the 16 quiet ones as it has to rise on a wake.
  localparam int SLEEP_QUIET = 16;
  localparam int SLEEP_LATENCY = 4;
  localparam int WAKE_CYCLES = 4;

  // Counter copies are at most 12 pclk periods old
  localparam int COPY_AGE_PCLK = 12;

  // APB clock, with a phase that never lines up with clk for long
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.271;
  localparam real PCLK_DRIVE = 2.0;

  // Scan shift runs both clocks at 100 MHz
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 1000;
  localparam int SHIFT_ROUNDS = 3;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_PRB_COUNT = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERR_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MOD_ERR_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ID = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4E53_4943;

  // Counters kept by the bench
  localparam int COUNT_PRB = 0;
  localparam int COUNT_FRAME = 1;
  localparam int COUNT_MOD = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [511:0] beam_in = '0;
  logic [511:0] beam_out;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Run settings
  string test_name = "";
  string case_name = "";
  real clk_period = 1.01725;
  real clk_run_period = 1.01725;
  bit clocks_stopped = 1'b0;
  bit shifting = 1'b0;
  real clk_main = 0.1;
  real clk_drive = 0.2;
  int unsigned seed = 1;
  int unsigned test_random = 1;
  int unsigned beam_random = 32'h2545_F491;
  real watchdog_us = 200.0;

  // Vectors
  logic [259:0] input_memory [MAX_BEATS];
  logic [259:0] expected_memory [MAX_BEATS];
  logic [31:0] meta_memory [MAX_PRBS + 5];
  int input_lines = 0;
  int expected_lines = 0;
  int case_prbs = 0;
  int case_frame_errors = 0;
  int case_mod_errors = 0;
  int prb_input_start [MAX_PRBS];
  int prb_input_length [MAX_PRBS];
  int prb_output_start [MAX_PRBS];
  int prb_output_length [MAX_PRBS];
  int prb_layers [MAX_PRBS];
  bit prb_frame_error [MAX_PRBS];
  bit prb_mod_error [MAX_PRBS];

  // Domain state
  int cycle = 0;
  int pclk_cycle = 0;
  realtime pclk_edge_time = 0.0;
  logic [2:0] core_sync = '0;
  logic [2:0] core_sync_before = '0;
  logic [2:0] apb_sync = '0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit enable_expected = 1'b1;
  int core_reset_end_cycle = -10;
  int core_resets = 0;
  realtime core_reset_start_time = -1.0e9;
  realtime core_reset_end_time = -1.0e9;
  realtime apb_reset_end_time = -1.0e9;

  // Input stream
  int send_queue [$];
  int current_prb = -1;
  int input_beat = 0;
  bit ready_seen = 1'b0;
  int input_gap_percent = 0;
  int headers_taken = 0;
  int input_beats_taken = 0;

  // Output stream
  int output_queue [$];
  int output_beat = 0;
  bit valid_seen = 1'b0;
  bit last_seen = 1'b0;
  logic [255:0] data_seen = '0;
  int output_ready_percent = 100;
  bit output_hold = 1'b0;
  bit output_hold_last = 1'b0;
  bit output_alternate = 1'b0;
  bit stall_patterns = 1'b0;
  int prbs_done = 0;
  int done_cycle [$];
  int last_progress = 0;

  // Sleep monitor
  int quiet_cycles = 0;
  int wake_cycles = -1;
  int sleep_periods = 0;
  int sleep_low_cycles = 0;
  int wakes = 0;
  int slowest_wake = 0;
  int longest_awake = 0;
  int disabled_headers = 0;

  // Beam pipe
  logic [511:0] beam_history [2];
  int beam_cycles = 0;

  // Counter history
  int count [3];
  realtime history_time [3][HISTORY];
  int history_value [3][HISTORY];
  int history_size [3] = '{0, 0, 0};
  string counter_name [3] = '{"PRB_COUNT", "FRAME_ERR_COUNT", "MOD_ERR_COUNT"};
  logic [11:0] counter_address [3] = '{ADDR_PRB_COUNT, ADDR_FRAME_ERR_COUNT, ADDR_MOD_ERR_COUNT};

  // APB master
  bit apb_busy = 1'b0;
  bit poll_enable = 1'b0;
  int poll_gap = 20;
  bit irq_seen = 1'b0;
  bit irq_watch = 1'b0;
  int irq_rises = 0;
  int irq_rise_pclk [$];
  bit clear_writes = 1'b0;
  int clear_write_pclk [$];
  logic [1:0] irq_enable_model = '0;
  bit irq_at_access = 1'b0;
  bit irq_after_access = 1'b0;
  int irq_status_reads = 0;
  int irq_edges = 0;
  bit whole_case = 1'b0;

  // Check tallies
  int beats_compared = 0;
  int mismatches = 0;
  int waiting_cycles = 0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int release_checks = 0;
  int core_value_checks = 0;
  int apb_value_checks = 0;
  int beam_checks = 0;
  int counter_reads = 0;
  int apb_transfers = 0;

  // Stop with a reason
  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $finish;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random(test_random) % 100) < percent;
  endfunction

  // Main thread steps, ahead of the cycle process
  task automatic clk_step();
    @(posedge clk);
    #(clk_main);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_step();
  endtask

  task automatic clk_wait_until(input int target);
    while (cycle < target) clk_step();
  endtask

  task automatic apb_step();
    @(posedge pclk);
    #(PCLK_DRIVE);
  endtask

  // Vector loading
  task automatic load_case(input string name);
    string folder;
    int position;
    int output_total;
    logic [255:0] header;
    folder = {"tests/cases/", name};

    // Mark every line empty, then read
    for (int i = 0; i < MAX_BEATS; i++) begin
      input_memory[i] = '1;
      expected_memory[i] = '1;
    end
    for (int i = 0; i < MAX_PRBS + 5; i++) begin
      meta_memory[i] = '1;
    end
    $readmemh({folder, "/input.hex"}, input_memory);
    $readmemh({folder, "/expected.hex"}, expected_memory);
    $readmemh({folder, "/meta.hex"}, meta_memory);
    while (input_lines < MAX_BEATS && input_memory[input_lines][259:257] == 3'b000) begin
      input_lines++;
    end
    while (expected_lines < MAX_BEATS && expected_memory[expected_lines][259:257] == 3'b000) begin
      expected_lines++;
    end
    if (input_lines == 0 || expected_lines == 0) begin
      fail($sformatf("no beats read from %s", folder));
      return;
    end

    // Split the input into PRBs
    position = 0;
    for (int line = 0; line < input_lines; line++) begin
      if (position == 0) begin
        if (case_prbs == MAX_PRBS) begin
          fail($sformatf("%s holds more than %0d PRBs", folder, MAX_PRBS));
          return;
        end
        header = input_memory[line][255:0];
        prb_input_start[case_prbs] = line;
        prb_layers[case_prbs] = int'(header[26:24]) + 1;
        prb_frame_error[case_prbs] = 1'b0;
        prb_mod_error[case_prbs] = 1'b0;
        for (int j = 0; j < prb_layers[case_prbs]; j++) begin
          if (header[34 + 3 * j]) begin
            prb_mod_error[case_prbs] = 1'b1;
          end
        end
      end
      if (input_memory[line][256] && position < PRB_BEATS - 1) begin
        prb_frame_error[case_prbs] = 1'b1;
        position = PRB_BEATS - 1;
      end
      if (position == PRB_BEATS - 1) begin
        if (!input_memory[line][256]) begin
          prb_frame_error[case_prbs] = 1'b1;
        end
        prb_input_length[case_prbs] = line - prb_input_start[case_prbs] + 1;
        case_frame_errors += int'(prb_frame_error[case_prbs]);
        case_mod_errors += int'(prb_mod_error[case_prbs]);
        case_prbs++;
        position = 0;
      end else begin
        position++;
      end
    end
    if (position != 0) begin
      fail($sformatf("%s/input.hex ends inside a PRB", folder));
      return;
    end

    // Place each PRB's output beats
    output_total = 0;
    for (int p = 0; p < case_prbs; p++) begin
      prb_output_start[p] = output_total;
      prb_output_length[p] = 1 + GROUPS * prb_layers[p];
      output_total += prb_output_length[p];
    end
    if (output_total != expected_lines) begin
      fail($sformatf("%s/expected.hex has %0d beats, the input headers call for %0d", folder, expected_lines, output_total));
      return;
    end
    for (int p = 0; p < case_prbs; p++) begin
      if (int'(expected_memory[prb_output_start[p]][154:152]) != prb_layers[p] - 1) begin
        fail($sformatf("%s: the expected header of PRB %0d disagrees with its layer count", folder, p));
        return;
      end
      for (int k = 0; k < prb_output_length[p]; k++) begin
        if (expected_memory[prb_output_start[p] + k][256] != (k == prb_output_length[p] - 1)) begin
          fail($sformatf("%s: expected tlast misplaced in PRB %0d", folder, p));
          return;
        end
      end
    end

    // Compare with the count file
    if (meta_memory[0] != case_prbs || meta_memory[1] != input_lines || meta_memory[2] != expected_lines
        || meta_memory[3] != case_frame_errors || meta_memory[4] != case_mod_errors) begin
      fail($sformatf("%s/meta.hex gives %0d PRBs, %0d in, %0d out, %0d framing and %0d modulation errors, the files give %0d, %0d, %0d, %0d and %0d",
                     folder, meta_memory[0], meta_memory[1], meta_memory[2], meta_memory[3], meta_memory[4],
                     case_prbs, input_lines, expected_lines, case_frame_errors, case_mod_errors));
      return;
    end
    for (int p = 0; p < case_prbs; p++) begin
      if (meta_memory[5 + p] != prb_layers[p]) begin
        fail($sformatf("%s/meta.hex gives %0d layers for PRB %0d, its header %0d", folder, meta_memory[5 + p], p, prb_layers[p]));
        return;
      end
    end
    $display("case %s: %0d PRBs, %0d input and %0d output beats, %0d framing and %0d modulation errors",
             name, case_prbs, input_lines, expected_lines, case_frame_errors, case_mod_errors);
  endtask

  // Check the layer count
  function automatic void require_layers(input int layers);
    for (int p = 0; p < case_prbs; p++) begin
      if (prb_layers[p] != layers) begin
        fail($sformatf("case %s PRB %0d has %0d layers, this run needs %0d", case_name, p, prb_layers[p], layers));
        return;
      end
    end
  endfunction

  // Counter history
  function automatic void note_count(input int id);
    if (history_size[id] == HISTORY) begin
      fail($sformatf("more than %0d changes of %s", HISTORY, counter_name[id]));
      return;
    end
    history_time[id][history_size[id]] = $realtime;
    history_value[id][history_size[id]] = count[id];
    history_size[id]++;
  endfunction

  function automatic void clear_counts();
    for (int id = 0; id < 3; id++) begin
      count[id] = 0;
      note_count(id);
    end
  endfunction

  // A copy may show any value that the counter held within the copy age before the read sampled it. A core reset
  // holds the sender back, so reads near one may also show the count from before it.
  function automatic bit copy_plausible(input int id, input int value, input realtime sampled);
    realtime window_start;
    window_start = sampled - COPY_AGE_PCLK * PCLK_PERIOD;
    if (sampled >= core_reset_start_time && sampled <= core_reset_end_time + (COPY_AGE_PCLK + 4) * PCLK_PERIOD) begin
      window_start = core_reset_start_time - COPY_AGE_PCLK * PCLK_PERIOD;
    end
    if (value == 0 && sampled <= apb_reset_end_time + COPY_AGE_PCLK * PCLK_PERIOD) begin
      return 1'b1;
    end
    for (int i = history_size[id] - 1; i >= 0; i--) begin
      if (history_time[id][i] <= sampled && value == history_value[id][i]) begin
        return 1'b1;
      end
      if (history_time[id][i] <= window_start) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // After an APB reset alone a copy may show only a value that the counter held once the reset had ended
  function automatic bit copy_since(input int id, input int value, input realtime since, input realtime sampled);
    for (int i = history_size[id] - 1; i >= 0; i--) begin
      if (history_time[id][i] <= sampled && value == history_value[id][i]) begin
        return 1'b1;
      end
      if (history_time[id][i] <= since) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // Input handshakes
  function automatic void take_input_beat();
    last_progress = cycle;
    input_beats_taken++;
    if (current_prb < 0) begin
      fail("s_axis beat taken while the bench offered none");
      return;
    end
    if (input_beat == 0) begin
      headers_taken++;
      if (prb_mod_error[current_prb]) begin
        count[COUNT_MOD]++;
        note_count(COUNT_MOD);
      end
    end
    input_beat++;
    if (input_beat == prb_input_length[current_prb]) begin
      if (prb_frame_error[current_prb]) begin
        count[COUNT_FRAME]++;
        note_count(COUNT_FRAME);
      end
      current_prb = -1;
      input_beat = 0;
    end
  endfunction

  // Report a differing beat
  function automatic void report_mismatch(input int prb, input int beat, input logic [255:0] data, input bit last);
    logic [259:0] expected;
    int layers;
    int group;
    int layer;
    expected = expected_memory[prb_output_start[prb] + beat];
    layers = prb_layers[prb];
    $display("%0.3f ns  MISMATCH m_axis beat %0d of output PRB %0d (case PRB %0d, %0d layers)",
             $realtime, beat, prbs_done + 1, prb, layers);
    if (last != expected[256]) begin
      $display("    tlast expected %0d got %0d", expected[256], last);
    end
    if (beat == 0) begin
      for (int j = 0; j < 8; j++) begin
        if (data[16 * j +: 16] != expected[16 * j +: 16]) begin
          $display("    SINR layer %0d expected %04h got %04h", j, expected[16 * j +: 16], data[16 * j +: 16]);
        end
      end
      if (data[255:128] != expected[255:128]) begin
        $display("    header bits 255:128 expected %032h got %032h", expected[255:128], data[255:128]);
      end
    end else begin
      group = (beat - 1) / layers;
      layer = (beat - 1) % layers;
      for (int r = 0; r < 8; r++) begin
        if (data[32 * r +: 32] != expected[32 * r +: 32]) begin
          $display("    group %0d layer %0d RE %0d expected re %6d im %6d got re %6d im %6d", group, layer, 8 * group + r,
                   $signed(expected[32 * r +: 16]), $signed(expected[32 * r + 16 +: 16]),
                   $signed(data[32 * r +: 16]), $signed(data[32 * r + 16 +: 16]));
        end
      end
    end
  endfunction

  // Output handshakes
  function automatic void take_output_beat(input logic [255:0] data, input bit last);
    int prb;
    logic [259:0] expected;
    last_progress = cycle;
    if (output_queue.size() == 0) begin
      fail($sformatf("m_axis beat %064h taken with no PRB outstanding", data));
      return;
    end
    prb = output_queue[0];
    expected = expected_memory[prb_output_start[prb] + output_beat];
    beats_compared++;
    if (data != expected[255:0] || last != expected[256]) begin
      report_mismatch(prb, output_beat, data, last);
      mismatches++;
      if (mismatches == MISMATCH_LIMIT) begin
        fail($sformatf("%0d m_axis beats differ from the model", mismatches));
        return;
      end
    end
    output_beat++;
    if (output_beat == prb_output_length[prb]) begin
      void'(output_queue.pop_front());
      output_beat = 0;
      prbs_done++;
      done_cycle.push_back(cycle);
      count[COUNT_PRB]++;
      note_count(COUNT_PRB);
      $display("%0.1f ns  cycle %0d  PRB %0d sent (case PRB %0d, %0d layers, %0d beats)",
               $realtime, cycle, prbs_done, prb, prb_layers[prb], prb_output_length[prb]);
    end
  endfunction

  // Port checks after each edge
  function automatic void check_core_ports(input bit output_taken);
    core_value_checks++;
    if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
      fail("s_axis_tready or m_axis_tvalid unknown after reset");
      return;
    end
    if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast})) begin
      fail("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
      return;
    end

    // Check the ports in reset
    if (core_sync[2]) begin
      core_reset_edges++;
      if (s_axis_tready) begin
        fail("s_axis_tready high while the core domain is in reset");
        return;
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high while the core domain is in reset");
        return;
      end
    end

    // Check the tready release
    if (cycle == core_reset_end_cycle && s_axis_tready) begin
      fail("s_axis_tready high in the first cycle after the core reset ends");
      return;
    end
    if (cycle == core_reset_end_cycle + 1 && enable_expected) begin
      release_checks++;
      if (!s_axis_tready) begin
        fail("s_axis_tready still low in the second cycle after the core reset ends");
        return;
      end
    end

    // Check a waiting output beat
    if (valid_seen && !output_taken && !core_sync_before[1] && !core_sync_before[2]) begin
      waiting_cycles++;
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell without a handshake");
        return;
      end
      if (m_axis_tdata != data_seen || m_axis_tlast != last_seen) begin
        fail("m_axis_tdata or m_axis_tlast changed while waiting for m_axis_tready");
        return;
      end
    end
    if (m_axis_tvalid && output_queue.size() == 0) begin
      fail("m_axis_tvalid high with no PRB outstanding");
      return;
    end
  endfunction

  function automatic void check_beam();
    if (beam_cycles >= 2) begin
      beam_checks++;
      if ($isunknown(beam_out) || beam_out != beam_history[1]) begin
        fail("beam_out is not beam_in of two cycles before");
        return;
      end
    end
  endfunction

  // Count quiet cycles and judge s_axis_tready while the block sleeps and wakes
  function automatic void check_sleep(input bit valid_at_edge);
    bit in_flight;
    int quiet_before;
    if (core_sync != 3'b000 || !core_checks) begin
      quiet_cycles = 0;
      wake_cycles = -1;
      return;
    end

    // A PRB is in flight from its header handshake to its last output beat. The output queue also holds a PRB whose
    // header is still on offer, which does not count.
    in_flight = output_queue.size() > ((current_prb >= 0 && input_beat == 0) ? 1 : 0);
    quiet_before = quiet_cycles;
    quiet_cycles = (in_flight || valid_at_edge) ? 0 : quiet_cycles + 1;

    // Sleep after the quiet cycles
    if (s_axis_tready && quiet_cycles > longest_awake) begin
      longest_awake = quiet_cycles;
    end
    if (quiet_cycles == SLEEP_QUIET + SLEEP_LATENCY) begin
      sleep_periods++;
      $display("%0.1f ns  cycle %0d  block asleep, s_axis_tready low after %0d quiet cycles", $realtime, cycle, quiet_cycles);
    end
    if (quiet_cycles >= SLEEP_QUIET + SLEEP_LATENCY) begin
      sleep_low_cycles++;
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high after %0d cycles with no PRB in flight and s_axis_tvalid low, the block should sleep",
                       quiet_cycles));
        return;
      end
    end

    // Wake on an offered beat
    if (valid_at_edge && quiet_before >= SLEEP_QUIET && enable_expected && wake_cycles < 0) begin
      wakes++;
      wake_cycles = ready_seen ? -1 : 1;
    end else if (wake_cycles > 0) begin
      wake_cycles++;
    end
    if (wake_cycles > 0 && s_axis_tready) begin
      $display("%0.1f ns  cycle %0d  block awake, s_axis_tready high %0d cycles after s_axis_tvalid", $realtime, cycle, wake_cycles);
      slowest_wake = (wake_cycles > slowest_wake) ? wake_cycles : slowest_wake;
      wake_cycles = -1;
    end
    if (wake_cycles >= WAKE_CYCLES) begin
      fail($sformatf("s_axis_tready still low %0d cycles after s_axis_tvalid offered a beat to the sleeping block", wake_cycles));
      return;
    end

    // Keep an offered header waiting while CTRL.ENABLE is 0
    if (!enable_expected && s_axis_tvalid && current_prb >= 0 && input_beat == 0) begin
      disabled_headers++;
      if (s_axis_tready) begin
        fail("s_axis_tready high for an offered header while CTRL.ENABLE is 0");
        return;
      end
    end
  endfunction

  // Domain entry and exit
  function automatic void enter_core_reset();
    core_reset_start_time = $realtime;
    if (output_queue.size() > 0) begin
      $display("%0.1f ns  core reset drops %0d PRBs, output PRB at beat %0d", $realtime, output_queue.size(), output_beat);
    end
    output_queue.delete();
    output_beat = 0;
    clear_counts();
  endfunction

  function automatic void leave_core_reset();
    core_reset_end_cycle = cycle;
    core_reset_end_time = $realtime;
    core_resets++;
    if (current_prb >= 0) begin
      $display("%0.1f ns  input PRB (case PRB %0d) abandoned at beat %0d", $realtime, current_prb, input_beat);
      current_prb = -1;
      input_beat = 0;
    end
    s_axis_tvalid = 1'b0;
  endfunction

  // Drivers for the next edge
  function automatic void drive_input(input bit input_taken);
    int line;
    if (s_axis_tvalid && !input_taken) begin
      return;
    end
    if (current_prb < 0 && send_queue.size() > 0 && rst_n && core_sync == 3'b000) begin
      current_prb = send_queue.pop_front();
      input_beat = 0;
      output_queue.push_back(current_prb);
    end
    if (current_prb >= 0 && !(input_gap_percent > 0 && chance(input_gap_percent))) begin
      line = prb_input_start[current_prb] + input_beat;
      s_axis_tdata = input_memory[line][255:0];
      s_axis_tlast = input_memory[line][256];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  endfunction

  function automatic void drive_output_ready();
    if (output_hold) begin
      m_axis_tready = 1'b0;
    end else if (output_hold_last && output_queue.size() > 0 && output_beat == prb_output_length[output_queue[0]] - 1) begin
      m_axis_tready = 1'b0;
    end else if (output_alternate) begin
      m_axis_tready = !m_axis_tready;
    end else if (output_ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else begin
      m_axis_tready = chance(output_ready_percent);
    end
  endfunction

  function automatic void drive_beam();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32 * w +: 32] = next_random(beam_random);
    end
    beam_history[1] = beam_history[0];
    beam_history[0] = value;
    beam_in = value;
    beam_cycles++;
  endfunction

  // Pick new stall rates
  function automatic void pick_stall_pattern();
    int gaps [7] = '{0, 20, 50, 0, 70, 10, 90};
    int readies [7] = '{100, 80, 50, 10, 100, 95, 30};
    int choice;
    choice = next_random(test_random) % 7;
    input_gap_percent = gaps[choice];
    output_ready_percent = readies[choice];
  endfunction

  function automatic void watch_progress();
    if (send_queue.size() == 0 && current_prb < 0 && output_queue.size() == 0) begin
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no stream progress for %0d cycles: %0d PRBs queued, input PRB %0d at beat %0d, %0d PRBs awaited at output beat %0d",
                     STALL_LIMIT, send_queue.size(), current_prb, input_beat, output_queue.size(), output_beat));
    end
  endfunction

  // Core clock cycle
  initial begin : core_cycle
    bit input_taken;
    bit output_taken;
    bit valid_at_edge;
    forever begin
      @(posedge clk);
      cycle++;
      core_sync_before = core_sync;
      core_sync = {core_sync[1:0], !rst_n};
      valid_at_edge = s_axis_tvalid;
      input_taken = s_axis_tvalid && ready_seen && core_checks;
      output_taken = valid_seen && m_axis_tready && core_checks;
      #(clk_drive);

      // Count this edge's handshakes
      if (input_taken) begin
        take_input_beat();
      end
      if (output_taken) begin
        take_output_beat(data_seen, last_seen);
      end

      // Check once reset has acted
      if (!core_checks && core_sync[2]) begin
        core_checks = 1'b1;
      end
      if (core_checks) begin
        check_core_ports(output_taken);
      end
      check_sleep(valid_at_edge);
      if (!shifting) begin
        check_beam();
      end
      if (!core_sync_before[2] && core_sync[2]) begin
        enter_core_reset();
      end
      if (core_sync_before[2] && !core_sync[2]) begin
        leave_core_reset();
      end

      // Drive the next cycle
      ready_seen = s_axis_tready;
      valid_seen = m_axis_tvalid;
      data_seen = m_axis_tdata;
      last_seen = m_axis_tlast;
      if (stall_patterns && cycle % 512 == 0) begin
        pick_stall_pattern();
      end
      drive_input(input_taken);
      drive_output_ready();
      drive_beam();
      watch_progress();
    end
  end

  // APB clock cycle
  initial begin : apb_cycle
    forever begin
      @(posedge pclk);
      pclk_cycle++;
      pclk_edge_time = $realtime;
      apb_sync = {apb_sync[1:0], !presetn};
      #(PCLK_DRIVE);
      if (!apb_checks && apb_sync[2]) begin
        apb_checks = 1'b1;
      end
      if (apb_checks) begin
        apb_value_checks++;
        if ($isunknown({apb_pready, irq})) begin
          fail("apb_pready or irq unknown after reset");
        end
        if (apb_pready && $isunknown({apb_prdata, apb_pslverr})) begin
          fail("apb_prdata or apb_pslverr unknown while apb_pready is high");
        end
        if (apb_sync[2]) begin
          apb_reset_edges++;
          irq_enable_model = '0;
          if (apb_pready) begin
            fail("apb_pready high while the APB domain is in reset");
          end
        end
        if (irq_watch && irq && !irq_seen) begin
          irq_rises++;
          irq_rise_pclk.push_back(pclk_cycle);
        end
        irq_seen = irq;
      end
    end
  end

  // APB transfers
  task automatic apb_acquire();
    while (apb_busy || $realtime < pclk_edge_time + PCLK_DRIVE - 0.001 || $realtime > pclk_edge_time + PCLK_DRIVE + 0.001) begin
      apb_step();
    end
    apb_busy = 1'b1;
  endtask

  // One transfer, started at a pclk drive point. The read data is sampled in the second access cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output realtime sampled);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_step();
    apb_penable = 1'b1;
    if (apb_pready) begin
      fail($sformatf("apb_pready high in the first access cycle at 0x%03h, one wait state expected", address));
    end
    apb_step();
    if (!apb_pready) begin
      fail($sformatf("apb_pready low in the second access cycle at 0x%03h, one wait state expected", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    sampled = pclk_edge_time;
    irq_at_access = irq;
    if (write && clear_writes) begin
      clear_write_pclk.push_back(pclk_cycle);
    end

    // Hold irq to the status read at the same edge
    if (!write && address[11:2] == ADDR_IRQ_STATUS[11:2]) begin
      irq_status_reads++;
      if (irq != |(apb_prdata[1:0] & irq_enable_model)) begin
        fail($sformatf("irq is %0d in the cycle in which IRQ_STATUS reads 0x%08h with IRQ_ENABLE %0d", irq, apb_prdata,
                       irq_enable_model));
      end
    end
    if (write && address[11:2] == ADDR_IRQ_ENABLE[11:2]) begin
      irq_enable_model = write_data[1:0];
    end

    apb_step();
    irq_after_access = irq;
    if (write && clear_writes) begin
      clear_write_pclk.push_back(pclk_cycle);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    realtime sampled;
    apb_acquire();
    apb_transfer(1'b0, address, '0, data, error, sampled);
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    realtime sampled;
    apb_acquire();
    apb_transfer(1'b1, address, data, unused, error, sampled);
    apb_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("apb_pslverr on a write of 0x%08h to 0x%03h", data, address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string label);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s: apb_pslverr on a read of 0x%03h", label, address));
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data, expected, mask));
    end
    $display("%0.1f ns  check %s: 0x%03h reads 0x%08h", $realtime, label, address, data);
  endtask

  task automatic expect_unmapped(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    if (write) begin
      apb_write(address, data, error);
    end else begin
      apb_read(address, read_data, error);
    end
    if (!error) begin
      fail($sformatf("no apb_pslverr on a %s of unmapped 0x%03h", write ? "write" : "read", address));
    end
    if (!write && read_data != 0) begin
      fail($sformatf("unmapped 0x%03h reads 0x%08h, expected 0", address, read_data));
    end
  endtask

  // Write an interrupt register and check that irq follows one pclk cycle later
  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, input bit old_level, input bit new_level,
                           input string label);
    write_register(address, data);
    irq_edges++;
    if (irq_at_access != old_level || irq_after_access != new_level) begin
      fail($sformatf("%s: irq is %0d in the access cycle and %0d in the next, expected %0d and %0d", label, irq_at_access,
                     irq_after_access, old_level, new_level));
    end
    $display("%0.1f ns  check %s: irq %0d, then %0d one pclk cycle after the write", $realtime, label, old_level, new_level);
  endtask

  task automatic expect_irq(input bit expected, input string label);
    apb_step();
    apb_step();
    if (irq != expected) begin
      fail($sformatf("%s: irq is %0d, expected %0d", label, irq, expected));
    end
    $display("%0.1f ns  check %s: irq %0d", $realtime, label, irq);
  endtask

  // Read and judge one copy
  task automatic read_counter(input int id);
    logic [31:0] data;
    bit error;
    realtime sampled;
    apb_acquire();
    apb_transfer(1'b0, counter_address[id], '0, data, error, sampled);
    apb_busy = 1'b0;
    counter_reads++;
    if (error) begin
      fail($sformatf("apb_pslverr on a read of %s", counter_name[id]));
    end
    if (!copy_plausible(id, int'(data), sampled)) begin
      fail($sformatf("%s reads %0d, the counter is %0d and held no such value within %0d pclk periods before the read",
                     counter_name[id], data, count[id], COPY_AGE_PCLK));
    end
  endtask

  // Poll the copies and the interrupt status
  initial begin : counter_poller
    int id;
    logic [31:0] data;
    bit error;
    id = 0;
    forever begin
      apb_step();
      if (poll_enable && !apb_busy && apb_sync == 3'b000 && presetn) begin
        if (id < 3) begin
          read_counter(id);
        end else begin
          apb_read(ADDR_IRQ_STATUS, data, error);
        end
        id = (id + 1) % 4;
        repeat (poll_gap) apb_step();
      end
    end
  end

  // Clear IRQ_STATUS back to back
  initial begin : irq_clearer
    bit error;
    forever begin
      if (clear_writes) begin
        apb_write(ADDR_IRQ_STATUS, 32'h1, error);
        if (chance(30)) begin
          apb_step();
        end
      end else begin
        apb_step();
      end
    end
  end

  // Wait for quiet streams
  task automatic wait_drained();
    while (send_queue.size() > 0 || current_prb >= 0 || output_queue.size() > 0) begin
      clk_step();
    end
  endtask

  // Check the copies exactly
  task automatic expect_counters(input string label);
    logic [31:0] data;
    bit error;
    repeat (COPY_AGE_PCLK + 2) apb_step();
    for (int id = 0; id < 3; id++) begin
      apb_read(counter_address[id], data, error);
      counter_reads++;
      if (error || int'(data) != count[id]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", label, counter_name[id], data, count[id]));
      end
    end
    $display("%0.1f ns  check counters %s: PRB_COUNT %0d, FRAME_ERR_COUNT %0d, MOD_ERR_COUNT %0d",
             $realtime, label, count[COUNT_PRB], count[COUNT_FRAME], count[COUNT_MOD]);
  endtask

  // Compare the counts with the case totals
  function automatic void check_case_totals();
    if (count[COUNT_PRB] != meta_memory[0] || count[COUNT_FRAME] != meta_memory[3]
        || count[COUNT_MOD] != meta_memory[4]) begin
      fail($sformatf("case %s counts %0d PRBs, %0d framing and %0d modulation errors, expected %0d, %0d and %0d", case_name,
                     count[COUNT_PRB], count[COUNT_FRAME], count[COUNT_MOD], meta_memory[0], meta_memory[3],
                     meta_memory[4]));
    end
  endfunction

  // Send every PRB of the case once
  task automatic send_all();
    whole_case = 1'b1;
    for (int p = 0; p < case_prbs; p++) begin
      send_queue.push_back(p);
    end
  endtask

  // Find a PRB by its errors
  function automatic int find_prb(input bit frame_error, input bit mod_error);
    for (int p = 0; p < case_prbs; p++) begin
      if (prb_frame_error[p] == frame_error && prb_mod_error[p] == mod_error) begin
        return p;
      end
    end
    fail($sformatf("case %s has no PRB with framing error %0d and modulation error %0d", case_name, frame_error, mod_error));
    return 0;
  endfunction

  // Power-up reset of both domains
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) apb_step();
    presetn = 1'b1;
    repeat (6) apb_step();
    clk_step();
    rst_n = 1'b1;
    while (core_sync != 3'b000) begin
      clk_step();
    end
    clk_wait(4);
    $display("%0.1f ns  reset released in both domains", $realtime);
  endtask

  // Tests
  task automatic test_workload();
    int span;
    int intervals;
    int shortest;
    int longest;
    require_layers(8);
    send_all();
    wait_drained();

    // Measure from the first PRB's last output beat to the last PRB's, so the pipeline fill before the first
    // completion is left out. Each interval between two completions is one PRB at the sustained rate.
    intervals = done_cycle.size() - 1;
    if (intervals < 1) begin
      fail("too few PRBs to measure the sustained rate");
    end
    span = done_cycle[done_cycle.size() - 1] - done_cycle[0];
    shortest = span;
    longest = 0;
    for (int i = 1; i < done_cycle.size(); i++) begin
      shortest = (done_cycle[i] - done_cycle[i - 1] < shortest) ? done_cycle[i] - done_cycle[i - 1] : shortest;
      longest = (done_cycle[i] - done_cycle[i - 1] > longest) ? done_cycle[i] - done_cycle[i - 1] : longest;
    end
    $display("throughput: %0d PRB intervals of %0d to %0d cycles, %0d cycles in all", intervals, shortest, longest, span);
    $display("FIGURE prb_cycles %0d", (span + intervals / 2) / intervals);
  endtask

  // Real-time slots, a PRB every 'every' slots
  task automatic test_slots(input int every);
    int start;
    int next;
    start = cycle;
    next = 0;
    $display("FIGURE power_start_ns %0d", int'($realtime));
    for (int slot = 0; slot < SLOTS; slot++) begin
      clk_wait_until(start + slot * SLOT_CYCLES);
      if (every > 0 && slot % every == 0) begin
        send_queue.push_back(next);
        $display("%0.1f ns  slot %0d: case PRB %0d offered", $realtime, slot, next);
        next = (next + 1) % case_prbs;
      end else begin
        $display("%0.1f ns  slot %0d: no PRB", $realtime, slot);
      end
      clk_wait_until(start + slot * SLOT_CYCLES + SLOT_CYCLES - 400);
      read_counter(COUNT_PRB);
    end
    clk_wait_until(start + SLOTS * SLOT_CYCLES);
    $display("FIGURE power_end_ns %0d", int'($realtime));
  endtask

  task automatic test_framing();
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    expect_irq(1'b0, "irq low with no error");
    poll_gap = 0;
    poll_enable = 1'b1;
    send_all();
    wait_drained();
    poll_enable = 1'b0;
    expect_counters("after the framing case");
    if (count[COUNT_FRAME] != case_frame_errors || count[COUNT_MOD] != case_mod_errors) begin
      fail("the framing case did not count its errors");
    end

    // Clear the interrupt bits
    expect_register(ADDR_IRQ_STATUS, {30'b0, case_mod_errors > 0, case_frame_errors > 0}, 32'h3, "IRQ_STATUS after errors");
    expect_irq(1'b1, "irq with both sources enabled");
    write_irq(ADDR_IRQ_STATUS, 32'h1, 1'b1, case_mod_errors > 0, "irq with MOD_ERR left");
    expect_register(ADDR_IRQ_STATUS, {30'b0, case_mod_errors > 0, 1'b0}, 32'h3, "IRQ_STATUS after clearing FRAME_ERR");
    write_irq(ADDR_IRQ_STATUS, 32'h2, case_mod_errors > 0, 1'b0, "irq after clearing both");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing MOD_ERR");

    // Reset the core alone, which clears the counters and moves both copies to 0
    check_case_totals();
    whole_case = 1'b0;
    $display("%0.1f ns  rst_n low for 4 cycles in idle, with both error counts nonzero", $realtime);
    rst_n = 1'b0;
    clk_wait(4);
    rst_n = 1'b1;
    while (core_sync != 3'b000) begin
      clk_step();
    end
    expect_counters("after the core reset");
    expect_register(ADDR_IRQ_STATUS, {30'b0, case_mod_errors > 0, case_frame_errors > 0}, 32'h3,
                    "IRQ_STATUS set by the copies clearing in the core reset");
    write_irq(ADDR_IRQ_STATUS, 32'h3, 1'b1, 1'b0, "irq after clearing the bits set by the core reset");
  endtask

  task automatic test_core_reset();
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    poll_gap = 0;
    poll_enable = 1'b1;
    for (int p = 0; p < 6; p++) begin
      send_queue.push_back(p);
    end

    // Reset in the middle of an input PRB, with an output PRB half sent if the two overlap
    while (!(current_prb >= 0 && input_beat > 6 && s_axis_tvalid && (prbs_done >= 2 || (prbs_done >= 1 && output_beat >= 40)))) begin
      clk_step();
    end
    $display("%0.1f ns  rst_n low for 6 cycles, output at beat %0d, input case PRB %0d at beat %0d",
             $realtime, output_beat, current_prb, input_beat);
    rst_n = 1'b0;
    clk_wait(6);
    rst_n = 1'b1;
    wait_drained();
    expect_counters("after the core reset in traffic");
    expect_register(ADDR_IRQ_ENABLE, 32'h2, 32'h3, "IRQ_ENABLE kept through the core reset");

    // Reset the idle block for the minimum width
    clk_wait(2000);
    $display("%0.1f ns  rst_n low for 4 cycles in idle", $realtime);
    rst_n = 1'b0;
    send_queue.push_back(0);
    clk_wait(4);
    rst_n = 1'b1;
    wait_drained();
    expect_counters("after the core reset in idle");
    poll_enable = 1'b0;
  endtask

  // Reset the APB domain alone, then access in the first cycle after the reset ends
  task automatic pulse_apb_reset(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    bit error;
    realtime sampled;
    poll_enable = 1'b0;
    apb_acquire();
    $display("%0.1f ns  presetn low for 5 pclk cycles %s", $realtime, label);
    presetn = 1'b0;
    repeat (5) apb_step();
    presetn = 1'b1;
    do begin
      apb_step();
    end while (apb_sync[2]);
    apb_reset_end_time = pclk_edge_time;
    apb_transfer(1'b0, address, '0, data, error, sampled);
    apb_busy = 1'b0;
    if (error || data != expected) begin
      fail($sformatf("first access after the APB reset %s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, expected));
    end
    $display("%0.1f ns  check first access after the APB reset %s: 0x%03h reads 0x%08h", $realtime, label, address, data);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int waited;
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    poll_gap = 0;
    poll_enable = 1'b1;
    send_all();

    // Reset in traffic
    while (!(prbs_done >= 2 && output_beat >= 10 && current_prb >= 0)) begin
      clk_step();
    end
    pulse_apb_reset(ADDR_CTRL, 32'h1, "in traffic");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the APB reset");
    poll_enable = 1'b1;
    wait_drained();
    expect_counters("after the APB reset in traffic");

    // Reset in idle and wait for the copies
    poll_enable = 1'b0;
    clk_wait(3000);
    pulse_apb_reset(ADDR_ID, ID_VALUE, "in idle");
    waited = 0;
    do begin
      apb_read(ADDR_PRB_COUNT, data, error);
      waited = int'(($realtime - apb_reset_end_time) / PCLK_PERIOD);
    end while (int'(data) != count[COUNT_PRB] && waited < COPY_AGE_PCLK + 3);
    if (int'(data) != count[COUNT_PRB]) begin
      fail($sformatf("PRB_COUNT still reads %0d %0d pclk periods after the APB reset, expected %0d", data, waited, count[COUNT_PRB]));
    end
    $display("%0.1f ns  check copies after the APB reset in idle: PRB_COUNT %0d read within %0d pclk periods",
             $realtime, data, waited);
    expect_counters("after the APB reset in idle");

    // Expect the returning copies to set the status bits, with irq held off by the reset enables
    expect_register(ADDR_IRQ_STATUS, {30'b0, count[COUNT_MOD] > 0, count[COUNT_FRAME] > 0}, 32'h3,
                    "IRQ_STATUS set by the copies returning after the APB reset");
    write_irq(ADDR_IRQ_ENABLE, 32'h3, 1'b0, 1'b1, "irq once IRQ_ENABLE is written after the APB reset");
    write_irq(ADDR_IRQ_STATUS, 32'h3, 1'b1, 1'b0, "irq after clearing the bits set by the APB reset");
  endtask

  // Reset the APB domain alone while the held output beat is taken, then read one copy back to back
  task automatic reset_apb_counting(input int low_periods, input int beat_period, input int id, input int next_prb);
    logic [31:0] data;
    bit error;
    realtime sampled;
    int prb_before;
    int headers;
    int reads;
    int waited;
    bit restored;
    string values;
    prb_before = count[COUNT_PRB];
    headers = headers_taken;
    poll_enable = 1'b0;
    apb_acquire();
    $display("%0.1f ns  presetn low for %0d pclk cycles, the held beat released after %0d, PRB_COUNT %0d",
             $realtime, low_periods, beat_period, prb_before);

    // Release the beat and offer the next header inside the reset
    presetn = 1'b0;
    for (int period = 0; period < low_periods; period++) begin
      if (period == beat_period) begin
        output_hold_last = 1'b0;
        if (next_prb >= 0) begin
          send_queue.push_back(next_prb);
        end
      end
      apb_step();
      if (period == beat_period) begin
        output_hold_last = 1'b1;
        if (!apb_sync[2] || count[COUNT_PRB] != prb_before + 1) begin
          fail("the held beat was not taken while the APB domain was in reset, the test point was missed");
        end
      end
    end
    if (next_prb >= 0 && headers_taken != headers + 1) begin
      fail("the next header was not taken while the APB domain was in reset, the test point was missed");
    end
    presetn = 1'b1;
    do begin
      apb_step();
    end while (apb_sync[2]);
    apb_reset_end_time = pclk_edge_time;

    // Read from the first cycle after the reset
    restored = 1'b0;
    values = "";
    reads = 0;
    do begin
      apb_transfer(1'b0, counter_address[id], '0, data, error, sampled);
      reads++;
      counter_reads++;
      values = {values, $sformatf(" %0d", data)};
      if (error) begin
        fail($sformatf("apb_pslverr on a read of %s after the APB reset", counter_name[id]));
      end
      if (copy_since(id, int'(data), apb_reset_end_time, sampled)) begin
        restored = 1'b1;
      end else if (data != 0 || restored) begin
        fail($sformatf("%s reads %0d in read %0d after the APB reset, expected 0 before the next transfer and %0d after it (reads%s)",
                       counter_name[id], data, reads, count[id], values));
      end
      waited = int'(($realtime - apb_reset_end_time) / PCLK_PERIOD);
    end while (waited < COPY_AGE_PCLK + 3);
    apb_busy = 1'b0;
    if (!restored) begin
      fail($sformatf("%s still reads 0 %0d pclk periods after the APB reset, expected %0d", counter_name[id], waited, count[id]));
    end
    $display("%0.1f ns  check %s after the APB reset: reads%s, true count %0d", $realtime, counter_name[id], values, count[id]);
  endtask

  task automatic test_apb_reset_count();
    int low_periods [10] = '{8, 10, 12, 14, 16, 18, 20, 11, 13, 9};
    int beat_periods [10] = '{5, 3, 9, 12, 6, 15, 19, 7, 4, 8};
    int read_ids [10] = '{COUNT_PRB, COUNT_MOD, COUNT_PRB, COUNT_FRAME, COUNT_PRB, COUNT_MOD, COUNT_PRB, COUNT_FRAME, COUNT_PRB,
                          COUNT_PRB};
    int next_prbs [10];
    int clean;
    int coded;
    int framed;
    int done;
    clean = find_prb(1'b0, 1'b0);
    coded = find_prb(1'b0, 1'b1);
    framed = find_prb(1'b1, 1'b0);
    if (prb_input_length[framed] != 1) begin
      fail($sformatf("case %s PRB %0d is not a one-beat PRB with tlast on its header", case_name, framed));
    end

    // Send the PRB whose header inside each reset moves MOD_ERR_COUNT or, with its one beat, FRAME_ERR_COUNT
    next_prbs = '{coded, coded, framed, framed, coded, coded, framed, framed, coded, -1};

    // Check the whole case, since the rounds below send some of its PRBs again
    wait_drained();
    check_case_totals();
    whole_case = 1'b0;

    // Count one more PRB first, so that a stale copy differs from the 0 of the reset
    done = prbs_done;
    send_queue.push_back(clean);
    send_queue.push_back(coded);
    while (prbs_done < done + 1) begin
      clk_step();
    end
    output_hold_last = 1'b1;

    for (int i = 0; i < $size(low_periods); i++) begin
      while (!(valid_seen && current_prb < 0 && output_queue.size() == 1
               && output_beat == prb_output_length[output_queue[0]] - 1)) begin
        clk_step();
      end
      reset_apb_counting(low_periods[i], beat_periods[i], read_ids[i], next_prbs[i]);
      expect_counters($sformatf("after APB reset %0d", i + 1));
    end
    output_hold_last = 1'b0;
    wait_drained();

    // Clear the status bits set by the returning copies
    write_register(ADDR_IRQ_STATUS, 32'h3);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS cleared after the APB resets");
  endtask

  task automatic test_apb();
    int clean;
    int framed;
    int coded;
    int headers;
    int done;
    int coincidences;
    clean = find_prb(1'b0, 1'b0);
    framed = find_prb(1'b1, 1'b0);
    coded = find_prb(1'b0, 1'b1);

    // Reset values
    expect_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_register(ADDR_PRB_COUNT, 32'h0, 32'hFFFF_FFFF, "PRB_COUNT reset value");
    expect_register(ADDR_FRAME_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_ERR_COUNT reset value");
    expect_register(ADDR_MOD_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "MOD_ERR_COUNT reset value");
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Ignore address bits 1:0
    expect_register(12'h01F, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x01F");
    expect_register(12'h002, 32'h1, 32'hFFFF_FFFF, "CTRL at 0x002");

    // Unmapped addresses, some of them aliases of mapped ones if a decoder drops high bits
    expect_unmapped(1'b0, 12'h020, '0);
    expect_unmapped(1'b0, 12'h03C, '0);
    expect_unmapped(1'b0, 12'h100, '0);
    expect_unmapped(1'b0, 12'h41C, '0);
    expect_unmapped(1'b0, 12'h800, '0);
    expect_unmapped(1'b0, 12'hFFC, '0);
    expect_unmapped(1'b1, 12'h020, 32'h0);
    expect_unmapped(1'b1, 12'h80C, 32'h3);
    expect_unmapped(1'b1, 12'h200, 32'h0);
    $display("%0.1f ns  check unmapped addresses: reads return 0 and every access has apb_pslverr", $realtime);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after unmapped writes");

    // Write the read-only registers
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PRB_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_FRAME_ERR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_MOD_ERR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_register(ADDR_PRB_COUNT, 32'h0, 32'hFFFF_FFFF, "PRB_COUNT after a write");
    expect_register(ADDR_FRAME_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_ERR_COUNT after a write");
    expect_register(ADDR_MOD_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "MOD_ERR_COUNT after a write");
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // Read-write registers
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    expect_register(ADDR_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE written 3");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_register(ADDR_IRQ_ENABLE, 32'h1, 32'h3, "IRQ_ENABLE written 1");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_register(ADDR_IRQ_ENABLE, 32'h2, 32'h3, "IRQ_ENABLE written 2");
    write_irq(ADDR_IRQ_STATUS, 32'h3, 1'b0, 1'b0, "irq with enables and no status");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS cleared with nothing set");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE written 0");
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL written 0");
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL written 1");

    // BUSY follows one PRB
    send_queue.push_back(clean);
    while (input_beat < 20) begin
      clk_step();
    end
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.BUSY during a PRB");
    wait_drained();
    repeat (6) apb_step();
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS.BUSY after the PRB");

    // Clear ENABLE in mid-PRB
    headers = headers_taken;
    done = prbs_done;
    send_queue.push_back(clean);
    send_queue.push_back(clean);
    while (!(headers_taken == headers + 1 && input_beat >= 20)) begin
      clk_step();
    end
    write_register(ADDR_CTRL, 32'h0);
    enable_expected = 1'b0;
    if (headers_taken != headers + 1 || current_prb < 0) begin
      fail("the first PRB's input ended before CTRL.ENABLE was cleared, the test point was missed");
    end
    while (prbs_done < done + 1) begin
      clk_step();
    end
    clk_wait(2000);
    if (headers_taken != headers + 1) begin
      fail("a header was taken while CTRL.ENABLE was 0");
    end
    $display("%0.1f ns  check CTRL.ENABLE 0: the PRB in progress completed and the next header waited 2000 cycles", $realtime);
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS.BUSY with ENABLE 0");
    enable_expected = 1'b1;
    write_register(ADDR_CTRL, 32'h1);
    wait_drained();
    $display("%0.1f ns  check CTRL.ENABLE 1: the waiting PRB was taken and completed", $realtime);

    // Raise FRAME_ERR and walk the enables
    send_queue.push_back(framed);
    wait_drained();
    expect_counters("after a framing error");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after a framing error");
    expect_irq(1'b0, "irq with no enable");
    write_irq(ADDR_IRQ_ENABLE, 32'h2, 1'b0, 1'b0, "irq with only MOD_ERR enabled");
    write_irq(ADDR_IRQ_ENABLE, 32'h1, 1'b0, 1'b1, "irq with FRAME_ERR enabled");
    write_irq(ADDR_IRQ_STATUS, 32'h2, 1'b1, 1'b1, "irq after clearing the other bit");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after clearing the other bit");
    write_irq(ADDR_IRQ_STATUS, 32'h1, 1'b1, 1'b0, "irq after clearing FRAME_ERR");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing FRAME_ERR");

    // Raise MOD_ERR
    send_queue.push_back(coded);
    wait_drained();
    expect_counters("after a modulation error");
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after a modulation error");
    expect_irq(1'b0, "irq with MOD_ERR not enabled");
    write_irq(ADDR_IRQ_ENABLE, 32'h3, 1'b0, 1'b1, "irq with both enabled");
    write_irq(ADDR_IRQ_STATUS, 32'h2, 1'b1, 1'b0, "irq after clearing MOD_ERR");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing MOD_ERR");

    // Clear FRAME_ERR without pause while framing errors arrive. Each set must show on irq, even one that
    // meets a clearing write in the same cycle.
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    irq_rises = 0;
    irq_watch = 1'b1;
    clear_write_pclk.delete();
    clear_writes = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send_queue.push_back(framed);
      wait_drained();
      repeat (COPY_AGE_PCLK + 4) apb_step();
    end
    clear_writes = 1'b0;
    repeat (4) apb_step();
    irq_watch = 1'b0;
    if (irq_rises != 5) begin
      fail($sformatf("irq rose %0d times for 5 framing errors under constant clearing, a set was lost", irq_rises));
    end
    coincidences = 0;
    foreach (irq_rise_pclk[i]) begin
      foreach (clear_write_pclk[k]) begin
        if (clear_write_pclk[k] == irq_rise_pclk[i] - 1) begin
          coincidences++;
        end
      end
    end
    $display("%0.1f ns  check IRQ_STATUS set against clearing writes: 5 sets seen on irq, %0d met a write in its access phase",
             $realtime, coincidences);
    write_register(ADDR_IRQ_STATUS, 32'h3);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS at the end");
    expect_irq(1'b0, "irq at the end");
  endtask

  task automatic test_backpressure();
    int taken;
    output_hold = 1'b1;
    poll_enable = 1'b1;
    send_all();

    // Hold the first output header
    while (!valid_seen) begin
      clk_step();
    end
    taken = input_beats_taken;
    clk_wait(8000);
    $display("%0.1f ns  output held 8000 cycles at the first header, input took %0d beats meanwhile",
             $realtime, input_beats_taken - taken);
    output_hold = 1'b0;

    // Hold again in mid-PRB
    while (!(prbs_done >= 3 && output_beat >= 20)) begin
      clk_step();
    end
    output_hold = 1'b1;
    taken = input_beats_taken;
    clk_wait(8000);
    $display("%0.1f ns  output held 8000 cycles in PRB %0d, input took %0d beats meanwhile",
             $realtime, prbs_done, input_beats_taken - taken);
    output_hold = 1'b0;

    // Toggle m_axis_tready every cycle
    output_alternate = 1'b1;
    wait_drained();
    output_alternate = 1'b0;
  endtask

  // Park both clocks low
  task automatic stop_clocks();
    clocks_stopped = 1'b1;
    #(2.0 * PCLK_PERIOD);
  endtask

  // Shift with both clocks at 100 MHz. The port checks stop, since the outputs carry chain data in a netlist.
  task automatic shift_chains(input int cycles);
    stop_clocks();
    core_checks = 1'b0;
    apb_checks = 1'b0;
    shifting = 1'b1;
    scan_en = 1'b1;
    clk_run_period = SHIFT_PERIOD;
    clocks_stopped = 1'b0;

    // Change scan_in a quarter period after each clk edge, away from the pclk edges
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      scan_in = 8'(next_random(test_random));
    end

    stop_clocks();
    scan_en = 1'b0;
    scan_in = '0;
    shifting = 1'b0;
    beam_cycles = 0;
    clk_run_period = clk_period;
    clocks_stopped = 1'b0;
  endtask

  // Pulse rst_n while the APB domain is still in reset. CTRL.ENABLE is then 1 when the core leaves its reset, and the
  // first transfer after the APB reset carries the cleared counts, so no IRQ_STATUS bit is set.
  task automatic reset_after_shift();
    apb_step();
    presetn = 1'b0;
    repeat (4) apb_step();
    presetn = 1'b1;
    clk_step();
    rst_n = 1'b0;
    clk_wait(4);
    rst_n = 1'b1;
    while (core_sync != 3'b000 || apb_sync != 3'b000) begin
      clk_step();
    end
    clk_wait(4);
    $display("%0.1f ns  presetn low for 4 pclk cycles, rst_n low for 4 clk cycles inside the APB reset", $realtime);
  endtask

  task automatic test_scan_shift();
    int shift_prbs [SHIFT_ROUNDS] = '{1, 4, 5};

    // Send the one-layer PRB before the first shift
    send_queue.push_back(2);
    wait_drained();
    expect_counters("before scan shift");

    // Shift, reset both domains and send one PRB of 4, 2 and 3 layers
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      $display("%0.1f ns  scan shift %0d: scan_en 1, both clocks at 100 MHz for %0d cycles", $realtime, round + 1, SHIFT_CYCLES);
      shift_chains(SHIFT_CYCLES);
      $display("%0.1f ns  scan shift %0d done: scan_en 0, clk period %0.5f ns", $realtime, round + 1, clk_period);
      reset_after_shift();
      send_queue.push_back(shift_prbs[round]);
      wait_drained();
      expect_counters($sformatf("after scan shift %0d", round + 1));
    end
  endtask

  // Final checks and summary
  task automatic finish_run();
    wait_drained();
    output_ready_percent = 100;
    input_gap_percent = 0;
    stall_patterns = 1'b0;
    clk_wait(300);
    if (mismatches > 0) begin
      fail($sformatf("%0d m_axis beats differ from the model", mismatches));
    end
    expect_counters("at the end");
    if (whole_case) begin
      check_case_totals();
    end
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS.BUSY at the end");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS at the end");
    $display("check m_axis data: %0d beats of %0d PRBs equal to the model, in order, tlast included", beats_compared, prbs_done);
    $display("check m_axis handshake: tvalid held, tdata and tlast stable through %0d waiting cycles", waiting_cycles);
    $display("check reset ports: s_axis_tready and m_axis_tvalid low at %0d clk edges in reset, apb_pready low at %0d pclk edges in reset",
             core_reset_edges, apb_reset_edges);
    $display("check reset release: s_axis_tready low in the first cycle and high in the second after %0d of %0d core resets",
             release_checks, core_resets);
    $display("check unknown values: outputs known at %0d clk and %0d pclk edges after reset", core_value_checks, apb_value_checks);
    $display("check sleep: s_axis_tready low in %0d cycles of %0d sleep periods, at most %0d quiet cycles with it high; %0d wakes, slowest %0d cycles; %0d cycles of a header held off by CTRL.ENABLE 0",
             sleep_low_cycles, sleep_periods, longest_awake, wakes, slowest_wake, disabled_headers);
    $display("check beam pipe: beam_out equal to beam_in of two cycles before at %0d edges", beam_checks);
    $display("check counter copies: %0d reads within %0d pclk periods of the true count", counter_reads, COPY_AGE_PCLK);
    $display("check APB: %0d transfers, each with exactly one wait state", apb_transfers);
    $display("check irq: equal to IRQ_STATUS and IRQ_ENABLE at %0d status reads, one pclk cycle after %0d writes",
             irq_status_reads, irq_edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
  end

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      clk_main = 0.1 * clk_period;
      clk_drive = 0.2 * clk_period;
    end
    void'($value$plusargs("seed=%d", seed));
    test_random = (seed == 0) ? 1 : seed;
    $display("run %s, clk period %0.5f ns, pclk period %0.1f ns, seed %0d", test_name, clk_period, PCLK_PERIOD, seed);

    // Start the clocks, each of which parks low while clocks_stopped is set
    clk_run_period = clk_period;
    fork
      forever begin
        #(clk_run_period / 2.0);
        clk = 1'b1;
        #(clk_run_period / 2.0);
        clk = 1'b0;
        wait (!clocks_stopped);
      end
      begin
        #(PCLK_PHASE);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
          wait (!clocks_stopped);
        end
      end
    join_none

    // Pick the case and time limit
    case (test_name)
      "workload": begin case_name = "workload"; watchdog_us = 150.0; end
      "full": begin case_name = "full"; watchdog_us = 60.0; end
      "partial": begin case_name = "partial"; watchdog_us = 60.0; end
      "idle": begin case_name = ""; watchdog_us = 60.0; end
      "mixed": begin case_name = "mixed"; watchdog_us = 150.0; end
      "stalls": begin case_name = "mixed"; watchdog_us = 300.0; end
      "framing": begin case_name = "framing"; watchdog_us = 150.0; end
      "core_reset": begin case_name = "full"; watchdog_us = 100.0; end
      "apb_reset": begin case_name = "framing"; watchdog_us = 150.0; end
      "apb": begin case_name = "framing"; watchdog_us = 200.0; end
      "backpressure": begin case_name = "mixed"; watchdog_us = 200.0; end
      "scan_shift": begin case_name = "mixed"; watchdog_us = 100.0; end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (case_name != "") begin
      load_case(case_name);
    end
    clear_counts();
    power_up();

    case (test_name)
      "workload": test_workload();
      "full": begin
        require_layers(8);
        test_slots(1);
      end
      "partial": begin
        require_layers(4);
        test_slots(2);
      end
      "idle": test_slots(0);
      "mixed": begin
        poll_enable = 1'b1;
        send_all();
      end
      "stalls": begin
        stall_patterns = 1'b1;
        poll_gap = 5;
        poll_enable = 1'b1;
        send_all();
      end
      "framing": test_framing();
      "core_reset": test_core_reset();
      "apb_reset": begin
        test_apb_reset();
        test_apb_reset_count();
      end
      "apb": test_apb();
      "backpressure": test_backpressure();
      "scan_shift": test_scan_shift();
      default: ;
    endcase
    finish_run();
  end

endmodule
