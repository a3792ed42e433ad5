// Request side of one L2 port.
// A fetch goes to the port with fewer beats outstanding, port 0 on a tie, and
// waits in a queue behind the request register until the port takes it. The
// queue holds eight, the most fetches that can be issued at once, so the table
// never has to wait for it.
module mcc_l2_req #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [34:0] issue_tile,
  input  logic [5:0]  issue_beats,
  input  logic [3:0]  issue_tag,
  input  logic [9:0]  other_outstanding,
  output logic        take,
  output logic [9:0]  outstanding,

  input  logic        beat_returned,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data
);

  localparam int DEPTH = 8;

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Port choice
  logic [9:0] outstanding_q;

  if (PORT == 0) begin : gen_tie_wins
    assign take = issue_valid && (outstanding_q <= other_outstanding);
  end else begin : gen_tie_loses
    assign take = issue_valid && (outstanding_q < other_outstanding);
  end

  assign outstanding = outstanding_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + (take ? 10'(issue_beats) + 10'd1 : 10'd0) - (beat_returned ? 10'd1 : 10'd0);
    end
  end

  // Request register and queue
  logic [44:0]            request;
  logic                   out_valid_q;
  logic [44:0]            out_data_q;
  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [3:0]             count_q;
  logic [DEPTH-1:0][44:0] queue;

  logic pop;
  logic out_free;
  logic from_queue;
  logic bypass;
  logic push;

  assign request    = {issue_tag, issue_beats, issue_tile};
  assign pop        = out_valid_q && req_ready;
  assign out_free   = !out_valid_q || pop;
  assign from_queue = out_free && (count_q != '0);
  assign bypass     = out_free && (count_q == '0) && take;
  assign push       = take && !bypass;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= from_queue || bypass;
      end
      if (from_queue) begin
        out_data_q <= queue[head_q];
      end else if (bypass) begin
        out_data_q <= request;
      end
      if (from_queue) begin
        head_q <= head_q + 3'd1;
      end
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      count_q <= count_q + (push ? 4'd1 : 4'd0) - (from_queue ? 4'd1 : 4'd0);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : gen_queue
    logic        entry_clk;
    logic [44:0] entry_q;

    mcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (tail_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= request;
    end

    assign queue[k] = entry_q;
  end

  assign req_valid = out_valid_q;
  assign req_data  = {19'd0, out_data_q};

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
  property queue_bounded;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      !(push && (count_q == 4'(DEPTH)));
  endproperty

  property request_held;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (out_valid_q && !req_ready) |=> (out_valid_q && $stable(out_data_q));
  endproperty

  assert property (queue_bounded);
  assert property (request_held);

endmodule
