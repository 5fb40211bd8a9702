// Beamspace pass-through pipe

module nith_beam_pipe (
  input  logic         clk,
  input  logic [511:0] beam_in,
  output logic [511:0] beam_out
);

  logic [511:0] west_stage;
  logic [511:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= beam_in;
    east_stage <= west_stage;
  end

  assign beam_out = east_stage;

endmodule
