// Stages 1 and 2 of the reset pipeline, one stage-2 register per destination
module mcc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] slice_rst_n,
  output logic       west_rst_n,
  output logic       crossbar_rst_n,
  output logic       table_rst_n
);

  logic       stage1_q;
  logic [7:0] slice_stage2_q;
  logic       west_stage2_q;
  logic       crossbar_stage2_q;
  logic       table_stage2_q;

  always_ff @(posedge clk) begin
    stage1_q          <= rst_n;
    slice_stage2_q    <= {8{stage1_q}};
    west_stage2_q     <= stage1_q;
    crossbar_stage2_q <= stage1_q;
    table_stage2_q    <= stage1_q;
  end

  assign slice_rst_n    = slice_stage2_q;
  assign west_rst_n     = west_stage2_q;
  assign crossbar_rst_n = crossbar_stage2_q;
  assign table_rst_n    = table_stage2_q;

endmodule
