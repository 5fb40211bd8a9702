// Output buffer wrapper

module nith_out_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         req_q;
  logic         we_q;
  logic         read_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic [255:0] macro_rdata;
  logic         addr_clk;
  logic         wdata_clk;
  logic         rdata_clk;

  // Register request flags
  always_ff @(posedge clk) begin
    req_q <= req;
    we_q <= we;
    read_q <= req_q && !we_q && !scan_en;
  end

  // Register address and write data
  nith_clock_gate addr_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gclk        (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= addr;
  end

  nith_clock_gate wdata_gate (
    .clk         (clk),
    .enable      (req && we),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // Keep the macro disabled during scan shift because the flag flops carry scan data then
  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (req_q && !scan_en),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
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
