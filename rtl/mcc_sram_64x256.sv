// 64 x 256 single-port landing memory
module mcc_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro draws its clock pin's energy at every edge, read or write or
  // neither, so its clock runs only in the cycles that access it.
  logic gated_clk;

  mcc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_ram (
    .clk    (gated_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
