// Per-phase byte counters and completion.
// Each of the four phases counts the bytes of its enqueued copies up and the
// bytes of its fill writes down. A phase whose last copy has been enqueued
// completes when its count is zero, and a done pulse is sent for it. The phase
// stays blocked for new descriptors until that pulse has gone out.
module mcc_phase_count #(
  parameter int QUEUE_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        enqueue_valid,
  input  logic [1:0]  enqueue_phase,
  input  logic        enqueue_last,
  input  logic [10:0] enqueue_length,

  input  logic        written_valid,
  input  logic [1:0]  written_phase,
  input  logic [5:0]  written_bytes,

  output logic [3:0]  phase_blocked,

  output logic        core_done_valid,
  output logic [1:0]  core_done_phase
);

  // One copy beyond the queue may still be counted while the last writes of a
  // retired copy are on their way to the counter.
  localparam int COUNT_WIDTH = $clog2((QUEUE_DEPTH + 1) * 2048 + 1);

  logic [COUNT_WIDTH-1:0] byte_count_q [4];
  logic [3:0]             last_pending_q;
  logic [3:0]             last_seen_q;
  logic [3:0]             complete;
  logic [3:0]             done_select;

  // Completion, lowest phase first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      complete[p] = last_seen_q[p] && byte_count_q[p] == '0;
    end
  end

  assign done_select[0] = complete[0];
  assign done_select[1] = complete[1] && !complete[0];
  assign done_select[2] = complete[2] && complete[1:0] == 2'b00;
  assign done_select[3] = complete[3] && complete[2:0] == 3'b000;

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

  // Byte counters
  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic        enqueue_here;
    logic        written_here;
    logic [12:0] add_bytes;
    logic [12:0] sub_bytes;
    logic [12:0] delta_q;

    assign enqueue_here = enqueue_valid && enqueue_phase == 2'(p);
    assign written_here = written_valid && written_phase == 2'(p);
    assign add_bytes = enqueue_here ? 13'(enqueue_length) + 13'd1 : 13'd0;
    assign sub_bytes = written_here ? 13'(written_bytes) : 13'd0;

    // The change is registered before it reaches the counter, and the last
    // flag is delayed with it, so that the count and last_seen_q always agree.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delta_q <= '0;
        last_pending_q[p] <= 1'b0;
      end else begin
        delta_q <= add_bytes - sub_bytes;
        last_pending_q[p] <= enqueue_here && enqueue_last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        byte_count_q[p] <= '0;
      end else begin
        byte_count_q[p] <= byte_count_q[p] + COUNT_WIDTH'(signed'(delta_q));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_seen_q[p] <= 1'b0;
      end else if (last_pending_q[p]) begin
        last_seen_q[p] <= 1'b1;
      end else if (done_select[p]) begin
        last_seen_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (signed'({1'b0, byte_count_q[p]}) + (COUNT_WIDTH + 1)'(signed'(delta_q)) >= 0)
          else $error("phase %0d byte count underflow", p);
        if (enqueue_here) begin
          assert (!phase_blocked[p])
            else $error("phase %0d enqueued while blocked", p);
        end
      end
    end
  end

  assign phase_blocked = last_seen_q | last_pending_q;

  // Done pulse
  logic       done_valid_q;
  logic [1:0] done_phase_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      done_valid_q <= 1'b0;
      done_phase_q <= '0;
    end else begin
      done_valid_q <= complete != 4'b0000;
      done_phase_q <= {done_select[3] || done_select[2], done_select[3] || done_select[1]};
    end
  end

  assign core_done_valid = done_valid_q;
  assign core_done_phase = done_phase_q;

endmodule
