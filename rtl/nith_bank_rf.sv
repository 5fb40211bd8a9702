// Working bank wrapper

module nith_bank_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        ren_q;
  logic        wen_q;
  logic        read_q;
  logic [5:0]  raddr_q;
  logic [5:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;
  logic        read_clk;
  logic        write_clk;
  logic        rdata_clk;

  // Register enables
  always_ff @(posedge clk) begin
    ren_q <= ren;
    wen_q <= wen;
    read_q <= ren_q && !scan_en;
  end

  // Register read address
  nith_clock_gate read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    raddr_q <= raddr;
  end

  // Register write address and data
  nith_clock_gate write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // Keep the macro disabled during scan shift because the enable flops carry scan data then
  fakeregfile_64x64 macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen_q && !scan_en),
    .ren_in    (ren_q && !scan_en),
    .waddr_in  (waddr_q),
    .raddr_in  (raddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // Register read data
  nith_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
