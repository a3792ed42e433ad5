// Configuration registers written by configuration packets on either channel
module mcc_cfg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      write_valid,
  input  logic [1:0][15:0] write_data,
  output logic [7:0]      timeout,
  output logic [7:0]      merge_enable
);

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic [7:0] timeout_q;
  logic [7:0] merge_enable_q;

  // Channel 1 wins a same-edge write
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      timeout_q      <= 8'd32;
      merge_enable_q <= 8'hff;
    end else if (write_valid[1]) begin
      timeout_q      <= write_data[1][7:0];
      merge_enable_q <= write_data[1][15:8];
    end else if (write_valid[0]) begin
      timeout_q      <= write_data[0][7:0];
      merge_enable_q <= write_data[0][15:8];
    end
  end

  // Relay toward the table, which registers the values once more. A packet in
  // the port register at edge e is then in force from the cycle after edge e+3.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      timeout      <= 8'd32;
      merge_enable <= 8'hff;
    end else begin
      timeout      <= timeout_q;
      merge_enable <= merge_enable_q;
    end
  end

endmodule
