// Nith-SIC combiner top

module nith_sic #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic [511:0] beam_in,
  output logic [511:0] beam_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_early;
  logic         rst;
  logic         prst_early;
  logic         prst;
  logic         clk_core;
  logic         enable;
  logic         sleep;
  logic         busy;

  logic         factor_idle;
  logic         gram_we;
  logic [7:0]   gram_waddr;
  logic [31:0]  gram_wdata;
  logic         job_valid;
  logic         job_ready;
  logic         job_gslot;
  logic [1:0]   job_cslot;
  logic [2:0]   job_layers_m1;
  logic [15:0]  job_noise_var;
  logic [4:0]   job_noise_exp;
  logic [15:0]  job_mod;
  logic [15:0]  job_tag;
  logic [7:0]   job_exponent;
  logic         job_mod_error;

  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_cslot;
  logic [2:0]   res_layers_m1;
  logic [15:0]  res_mod;
  logic [23:0]  res_order;
  logic [127:0] res_sinr;
  logic [15:0]  res_tag;
  logic [7:0]   res_exponent;
  logic         res_mod_error;

  logic         filt_wen;
  logic [6:0]   filt_waddr;
  logic [63:0]  filt_wdata;
  logic         filt_ren;
  logic [6:0]   filt_raddr;
  logic [63:0]  filt_rdata;
  logic         canc_wen;
  logic [6:0]   canc_waddr;
  logic [63:0]  canc_wdata;
  logic         canc_ren;
  logic [6:0]   canc_raddr;
  logic [63:0]  canc_rdata;

  logic         vec_valid;
  logic [255:0] vec_data;
  logic         vec_ready;

  logic         input_busy;
  logic         detect_busy;
  logic         frame_err;
  logic         mod_err;
  logic         prb_done;

  logic [31:0]  prb_copy;
  logic [31:0]  frame_copy;
  logic [31:0]  mod_copy;
  logic         frame_changed;
  logic         mod_changed;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  nith_reset_sync core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_early   (rst_early),
    .rst         (rst)
  );

  nith_reset_sync apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_early   (prst_early),
    .rst         (prst)
  );

  // Root clock gate
  nith_root_gate root (
    .clk           (clk),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (enable),
    .s_axis_tvalid (s_axis_tvalid),
    .input_busy    (input_busy),
    .factor_idle   (factor_idle),
    .detect_busy   (detect_busy),
    .sleep         (sleep),
    .busy          (busy),
    .clk_core      (clk_core)
  );

  // Input stage
  nith_input input_stage (
    .clk           (clk_core),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (enable),
    .sleep         (sleep),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .factor_idle   (factor_idle),
    .gram_we       (gram_we),
    .gram_waddr    (gram_waddr),
    .gram_wdata    (gram_wdata),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_gslot     (job_gslot),
    .job_cslot     (job_cslot),
    .job_layers_m1 (job_layers_m1),
    .job_noise_var (job_noise_var),
    .job_noise_exp (job_noise_exp),
    .job_mod       (job_mod),
    .job_tag       (job_tag),
    .job_exponent  (job_exponent),
    .job_mod_error (job_mod_error),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_ready     (vec_ready),
    .frame_err     (frame_err),
    .mod_err       (mod_err),
    .input_busy    (input_busy)
  );

  // Factor engine
  nith_factor factor (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .gram_we       (gram_we),
    .gram_waddr    (gram_waddr),
    .gram_wdata    (gram_wdata),
    .factor_idle   (factor_idle),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_gslot     (job_gslot),
    .job_cslot     (job_cslot),
    .job_layers_m1 (job_layers_m1),
    .job_noise_var (job_noise_var),
    .job_noise_exp (job_noise_exp),
    .job_mod       (job_mod),
    .job_tag       (job_tag),
    .job_exponent  (job_exponent),
    .job_mod_error (job_mod_error),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_cslot     (res_cslot),
    .res_layers_m1 (res_layers_m1),
    .res_mod       (res_mod),
    .res_order     (res_order),
    .res_sinr      (res_sinr),
    .res_tag       (res_tag),
    .res_exponent  (res_exponent),
    .res_mod_error (res_mod_error),
    .filt_wen      (filt_wen),
    .filt_waddr    (filt_waddr),
    .filt_wdata    (filt_wdata),
    .canc_wen      (canc_wen),
    .canc_waddr    (canc_waddr),
    .canc_wdata    (canc_wdata)
  );

  // Coefficient RAMs
  nith_coef_rf filter_ram (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (filt_ren),
    .raddr   (filt_raddr),
    .rdata   (filt_rdata),
    .wen     (filt_wen),
    .waddr   (filt_waddr),
    .wdata   (filt_wdata)
  );

  nith_coef_rf cancel_ram (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (canc_ren),
    .raddr   (canc_raddr),
    .rdata   (canc_rdata),
    .wen     (canc_wen),
    .waddr   (canc_waddr),
    .wdata   (canc_wdata)
  );

  // Detection and output stage
  nith_detect #(
    .LANES (LANES)
  ) detect (
    .clk           (clk_core),
    .rst_early     (rst_early),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_cslot     (res_cslot),
    .res_layers_m1 (res_layers_m1),
    .res_mod       (res_mod),
    .res_order     (res_order),
    .res_sinr      (res_sinr),
    .res_tag       (res_tag),
    .res_exponent  (res_exponent),
    .res_mod_error (res_mod_error),
    .filt_ren      (filt_ren),
    .filt_raddr    (filt_raddr),
    .filt_rdata    (filt_rdata),
    .canc_ren      (canc_ren),
    .canc_raddr    (canc_raddr),
    .canc_rdata    (canc_rdata),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_ready     (vec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .prb_done      (prb_done),
    .detect_busy   (detect_busy)
  );

  // Counters and their APB copies
  nith_counter_cdc counters (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .prb_done      (prb_done),
    .frame_err     (frame_err),
    .mod_err       (mod_err),
    .pclk          (pclk),
    .prst          (prst),
    .prb_copy      (prb_copy),
    .frame_copy    (frame_copy),
    .mod_copy      (mod_copy),
    .frame_changed (frame_changed),
    .mod_changed   (mod_changed)
  );

  // APB registers
  nith_apb registers (
    .pclk          (pclk),
    .prst_early    (prst_early),
    .prst          (prst),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .clk           (clk),
    .enable        (enable),
    .busy          (busy),
    .prb_copy      (prb_copy),
    .frame_copy    (frame_copy),
    .mod_copy      (mod_copy),
    .frame_changed (frame_changed),
    .mod_changed   (mod_changed)
  );

  // Beamspace pass-through
  nith_beam_pipe beam (
    .clk      (clk),
    .beam_in  (beam_in),
    .beam_out (beam_out)
  );

endmodule
