// APB register file

module nith_apb (
  input  logic        pclk,
  input  logic        prst_early,
  input  logic        prst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  output logic        enable,
  input  logic        busy,

  input  logic [31:0] prb_copy,
  input  logic [31:0] frame_copy,
  input  logic [31:0] mod_copy,
  input  logic        frame_changed,
  input  logic        mod_changed
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_STATUS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE = 10'h003;
  localparam logic [9:0] PRB_COUNT = 10'h004;
  localparam logic [9:0] FRAME_ERR_COUNT = 10'h005;
  localparam logic [9:0] MOD_ERR_COUNT = 10'h006;
  localparam logic [9:0] ID = 10'h007;
  localparam logic [31:0] ID_VALUE = 32'h4E53_4943;

  logic [9:0]  offset;
  logic        access;
  logic        write;
  logic        read;
  logic        mapped;
  logic        config_write;
  logic        config_clk;
  logic        status_clk;
  logic        rdata_clk;
  logic        ctrl_enable;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;
  logic        status_busy;
  logic [31:0] read_value;

  // Decode the access in its first access cycle
  assign offset = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready;
  assign write = access && apb_pwrite;
  assign read = access && !apb_pwrite;
  assign mapped = offset <= ID;

  // Complete every access after one wait state, and never while the domain is in reset
  always_ff @(posedge pclk) begin
    if (prst_early || prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && !mapped;
    end
  end

  // Write the configuration registers
  assign config_write = write && (offset == CTRL || offset == IRQ_ENABLE);

  nith_clock_gate config_gate (
    .clk         (pclk),
    .enable      (config_write || prst),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (prst) begin
      ctrl_enable <= 1'b1;
      irq_enable <= 2'b00;
    end else if (offset == CTRL) begin
      ctrl_enable <= apb_pwdata[0];
    end else begin
      irq_enable <= apb_pwdata[1:0];
    end
  end

  // Set interrupt status ahead of a clear in the same cycle
  assign irq_set = {mod_changed, frame_changed};
  assign irq_clear = (write && offset == IRQ_STATUS) ? apb_pwdata[1:0] : 2'b00;

  nith_clock_gate status_gate (
    .clk         (pclk),
    .enable      ((|irq_set) || (|irq_clear) || prst),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (prst) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Cross the enable and the busy flag
  nith_sync enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  nith_sync busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (status_busy)
  );

  // Select the read value
  always_comb begin
    case (offset)
      CTRL:            read_value = {31'd0, ctrl_enable};
      STATUS:          read_value = {31'd0, status_busy};
      IRQ_STATUS:      read_value = {30'd0, irq_status};
      IRQ_ENABLE:      read_value = {30'd0, irq_enable};
      PRB_COUNT:       read_value = prb_copy;
      FRAME_ERR_COUNT: read_value = frame_copy;
      MOD_ERR_COUNT:   read_value = mod_copy;
      ID:              read_value = ID_VALUE;
      default:         read_value = 32'd0;
    endcase
  end

  nith_clock_gate rdata_gate (
    .clk         (pclk),
    .enable      (read || prst),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (prst) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_value;
    end
  end

endmodule
