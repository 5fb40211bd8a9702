// Reset synchronizer

module nith_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_early,
  output logic rst
);

  logic [2:0] stage;

  // Shift the raw pin through three flops
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_async};
  end

  assign rst_early = !stage[1];
  assign rst = !stage[2];

endmodule
