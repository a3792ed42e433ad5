// Fill port registers and fill credits.
// The core's credits are counted here, and a write is let into the rotator
// pipeline only while the credits held exceed the writes already in it. A write
// that enters the pipeline can therefore never stall, and each fill write uses
// one credit when it leaves the output register.
module mcc_fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         core_fill_credit,
  output logic         core_fill_valid,
  output logic [255:0] core_fill_data,
  output logic [31:0]  core_fill_mask,
  output logic [13:0]  core_fill_row,

  input  logic         issue,
  output logic         credit_available,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_mask,
  input  logic [13:0]  write_row,
  input  logic [1:0]   write_phase,
  input  logic [5:0]   write_bytes,

  output logic         written_valid,
  output logic [1:0]   written_phase,
  output logic [5:0]   written_bytes
);

  // Credit counting
  logic       credit_in_q;
  logic [3:0] credit_count_q;
  logic [1:0] in_flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_count_q <= '0;
      in_flight_q <= '0;
    end else begin
      credit_in_q <= core_fill_credit;
      credit_count_q <= credit_count_q + 4'(credit_in_q) - 4'(write_valid);
      in_flight_q <= in_flight_q + 2'(issue) - 2'(write_valid);
    end
  end

  assign credit_available = credit_count_q > 4'(in_flight_q);

  // Output registers
  logic         fill_valid_q;
  logic [255:0] fill_data_q;
  logic [31:0]  fill_mask_q;
  logic [13:0]  fill_row_q;
  logic [1:0]   fill_phase_q;
  logic [5:0]   fill_bytes_q;
  logic         fill_clk;
  logic         fill_load;

  assign fill_load = write_valid || !rst_n;

  mcc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= write_data;
    fill_phase_q <= write_phase;
    fill_bytes_q <= write_bytes;
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_mask_q <= '0;
      fill_row_q <= '0;
    end else begin
      fill_mask_q <= write_mask;
      fill_row_q <= write_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= write_valid;
    end
  end

  assign core_fill_valid = fill_valid_q;
  assign core_fill_data = fill_data_q;
  assign core_fill_mask = fill_mask_q;
  assign core_fill_row = fill_row_q;

  assign written_valid = fill_valid_q;
  assign written_phase = fill_phase_q;
  assign written_bytes = fill_bytes_q;

  // Check arming
  // Registers start random in gate-level runs, and the reset pipeline can then
  // give a false reset of up to three edges. The checks are armed after four
  // reset edges in a row, the minimum reset, and the count is kept in bits
  // because a bit starts at 0 even from a random start.
  bit [1:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges == 2'd3) begin
        checks_armed <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 2'd1;
      end
    end else begin
      reset_edges <= '0;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (write_valid) begin
        assert (credit_count_q != 4'd0)
          else $error("fill write without a credit");
      end
      assert (!(credit_in_q && !write_valid && credit_count_q == 4'd15))
        else $error("core returned more than 15 fill credits");
      assert (!(issue && !write_valid && in_flight_q == 2'd3))
        else $error("more than three writes in the rotator pipeline");
    end
  end

endmodule
