// Pass-through bus of the neighbouring clusters, two flop stages and no reset
module mcc_passthru (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic [287:0] east_stage_q;
  logic [287:0] west_stage_q;

  always_ff @(posedge clk) begin
    east_stage_q <= pt_in;
    west_stage_q <= east_stage_q;
  end

  assign pt_out = west_stage_q;

endmodule
