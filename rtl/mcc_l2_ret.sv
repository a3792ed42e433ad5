// Return side of one L2 port.
// A beat is held in the port register, decoded against the beat-count table and
// passed to the return register, which it leaves in the next cycle because
// nothing downstream stalls. Each beat that leaves returns its credit.
module mcc_l2_ret (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [10:0]  ret_hdr,
  input  logic [255:0] ret_data,
  output logic         ret_credit,

  input  logic         fetch_write,
  input  logic [3:0]   fetch_tag,
  input  logic [5:0]   fetch_beats,

  output logic         beat_returned,
  output logic         config_valid,
  output logic [15:0]  config_data,
  output logic         done_valid,
  output logic [3:0]   done_tag,

  output logic         out_valid,
  output logic [3:0]   out_tag,
  output logic [5:0]   out_index,
  output logic         out_last,
  output logic [255:0] out_data
);

  localparam int CREDITS = 6;

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Port register (edge 1)
  logic         port_valid_q;
  logic [10:0]  port_hdr_q;
  logic [255:0] port_data_q;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= ret_valid;
    end
  end

  mcc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_hdr_q  <= ret_hdr;
    port_data_q <= ret_data;
  end

  // Header decode
  logic [3:0] port_tag;
  logic [5:0] port_index;
  logic       port_config;
  logic       forward;
  logic       last;

  logic [15:0]     fetch_open_q;
  logic [15:0][5:0] fetch_left_q;

  assign port_tag    = port_hdr_q[3:0];
  assign port_index  = port_hdr_q[9:4];
  assign port_config = port_hdr_q[10];

  // A data beat whose tag has no open fetch on this channel is dropped here.
  assign forward = port_valid_q && !port_config && fetch_open_q[port_tag];
  assign last    = forward && (fetch_left_q[port_tag] == '0);

  assign beat_returned = forward;
  assign config_valid  = port_valid_q && port_config;
  assign config_data   = port_data_q[15:0];

  // Beat-count table, written at issue
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      fetch_open_q <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (fetch_write && (fetch_tag == 4'(t))) begin
          fetch_open_q[t] <= 1'b1;
        end else if (last && (port_tag == 4'(t))) begin
          fetch_open_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (fetch_write && (fetch_tag == 4'(t))) begin
        fetch_left_q[t] <= fetch_beats;
      end else if (forward && (port_tag == 4'(t))) begin
        fetch_left_q[t] <= fetch_left_q[t] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= last;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= port_tag;
  end

  // Return register (edge 2)
  // Nothing behind this stage ever stalls, so every beat leaves it one cycle
  // after it entered. The six credits bound what the L2 agent may send ahead of
  // our credit returns; no beat ever waits for storage here.
  logic         stage_valid_q;
  logic         stage_forward_q;
  logic [3:0]   stage_tag_q;
  logic [5:0]   stage_index_q;
  logic         stage_last_q;
  logic [255:0] stage_data_q;
  logic         stage_clk;
  logic         pop;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= port_valid_q;
    end
  end

  mcc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_forward_q <= forward;
    stage_tag_q     <= port_tag;
    stage_index_q   <= port_index;
    stage_last_q    <= last;
    stage_data_q    <= port_data_q;
  end

  assign pop       = stage_valid_q;
  assign out_valid = stage_valid_q & stage_forward_q;
  assign out_tag   = stage_tag_q;
  assign out_index = stage_index_q;
  assign out_last  = stage_last_q;
  assign out_data  = stage_data_q;

  // Return credits: the initial six after reset, then one per beat leaving the stage
  logic [2:0] credits_owed_q;
  logic [2:0] credits_due;
  logic       credit_now;

  assign credits_due = credits_owed_q + (pop ? 3'd1 : 3'd0);
  assign credit_now  = (credits_due != '0);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      credits_owed_q <= 3'(CREDITS);
      ret_credit     <= 1'b0;
    end else begin
      credits_owed_q <= credits_due - (credit_now ? 3'd1 : 3'd0);
      ret_credit     <= credit_now;
    end
  end

  // Check arming
  // Registers start random in gate-level runs, and the reset pipeline can then
  // give a false reset of up to three edges. The checks are armed after four
  // reset edges in a row, the minimum reset, and the count is kept in bits
  // because a bit starts at 0 even from a random start.
  bit [1:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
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
  property credits_bounded;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      credits_due <= 3'(CREDITS);
  endproperty

  assert property (credits_bounded);

endmodule
