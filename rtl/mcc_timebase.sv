// Timeout time base: one tick per ref_clk period, and the absent flag
module mcc_timebase (
  input  logic clk,
  input  logic rst_n,
  input  logic ref_clk,
  input  logic ref_rst_n,
  output logic tick,
  output logic absent
);

  // ref_clk side
  logic ref_toggle_q;
  logic ref_running_q;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      ref_toggle_q  <= 1'b0;
      ref_running_q <= 1'b0;
    end else begin
      ref_toggle_q  <= !ref_toggle_q;
      ref_running_q <= 1'b1;
    end
  end

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Crossing into clk
  logic toggle_sync;
  logic running_sync;

  // The toggle's synchronizer and its edge detector keep tracking through
  // rst_n. Clearing them would turn a toggle that is high at reset into a
  // false tick as soon as reset ends.
  mcc_sync u_sync_toggle (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ref_toggle_q),
    .q     (toggle_sync)
  );

  mcc_sync u_sync_running (
    .clk   (clk),
    .rst_n (reset_n_q),
    .d     (ref_running_q),
    .q     (running_sync)
  );

  // Tick and idle count
  logic       toggle_seen_q;
  logic [6:0] idle_count_q;
  logic       tick_now;
  logic [6:0] idle_count_next;

  assign tick_now = toggle_sync ^ toggle_seen_q;

  always_comb begin
    if (tick_now) begin
      idle_count_next = '0;
    end else if (idle_count_q != 7'd64) begin
      idle_count_next = idle_count_q + 7'd1;
    end else begin
      idle_count_next = idle_count_q;
    end
  end

  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      idle_count_q  <= '0;
      tick          <= 1'b0;
      absent        <= 1'b1;
    end else begin
      idle_count_q  <= idle_count_next;
      tick          <= tick_now;
      absent        <= !running_sync || (idle_count_next == 7'd64);
    end
  end

endmodule
