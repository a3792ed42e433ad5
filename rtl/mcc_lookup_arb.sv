// Lookup registers of the eight slices and their round-robin pick.
// Each slice owns one holding register beside the table, and its ready is the
// registered emptiness of that register. One held lookup a cycle is presented
// to the table, and one that the table cannot take stays presented until it can.
module mcc_lookup_arb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [7:0]         slice_valid,
  output logic [7:0]         slice_ready,
  input  logic [7:0][34:0]   slice_tile,
  input  logic [7:0][1:0]    slice_phase,
  input  logic [7:0][5:0]    slice_beats,
  input  logic [7:0][7:0]    slice_partners,
  input  logic [7:0][4:0]    slice_slot,

  output logic               lookup_valid,
  output logic [7:0]         lookup_core,
  output logic [34:0]        lookup_tile,
  output logic [1:0]         lookup_phase,
  output logic [5:0]         lookup_beats,
  output logic [7:0]         lookup_partners,
  output logic [4:0]         lookup_slot,
  input  logic               lookup_done
);

  localparam int SLICES = 8;

  function automatic logic [SLICES-1:0] lowest_one(input logic [SLICES-1:0] bits);
    logic [SLICES-1:0] below;
    below[0] = 1'b0;
    for (int c = 1; c < SLICES; c++) begin
      below[c] = below[c-1] | bits[c-1];
    end
    return bits & ~below;
  endfunction

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic [SLICES-1:0] hold_valid_q;
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] grant_q;
  logic [SLICES-1:1] after_last_q;

  logic [SLICES-1:0] load;
  logic [SLICES-1:0] taken;
  logic [SLICES-1:0] hold_valid_next;
  logic              waiting;

  assign slice_ready     = ready_q;
  assign load            = slice_valid & ready_q;
  assign taken           = lookup_done ? grant_q : '0;
  assign hold_valid_next = (hold_valid_q & ~taken) | load;
  assign waiting         = lookup_valid && !lookup_done;

  // Round robin, starting after the last grant
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] grant_next;
  logic [SLICES-1:1] after_next;

  for (genvar c = 1; c < SLICES; c++) begin : gen_after
    assign after_next[c] = (grant_next[c-1:0] != '0);
  end

  // The presented slice is left out, so the pick does not wait for the table.
  assign candidates = (hold_valid_q & ~grant_q) | load;
  assign upper      = candidates & {after_last_q, 1'b0};
  assign pick       = (upper != '0) ? lowest_one(upper) : lowest_one(candidates);
  assign grant_next = waiting ? grant_q : pick;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      hold_valid_q <= '0;
      ready_q      <= '0;
      grant_q      <= '0;
      lookup_valid <= 1'b0;
      after_last_q <= '0;
    end else begin
      hold_valid_q <= hold_valid_next;
      ready_q      <= ~hold_valid_next;
      grant_q      <= grant_next;
      lookup_valid <= (grant_next != '0);
      if (grant_next != '0) begin
        after_last_q <= after_next;
      end
    end
  end

  // Holding registers, clocked only when loaded
  logic [SLICES-1:0][34:0] hold_tile;
  logic [SLICES-1:0][1:0]  hold_phase;
  logic [SLICES-1:0][5:0]  hold_beats;
  logic [SLICES-1:0][7:0]  hold_partners;
  logic [SLICES-1:0][4:0]  hold_slot;

  for (genvar c = 0; c < SLICES; c++) begin : gen_hold
    logic        hold_clk;
    logic [34:0] tile_q;
    logic [1:0]  phase_q;
    logic [5:0]  beats_q;
    logic [7:0]  partners_q;
    logic [4:0]  slot_q;

    mcc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load[c]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      tile_q     <= slice_tile[c];
      phase_q    <= slice_phase[c];
      beats_q    <= slice_beats[c];
      partners_q <= slice_partners[c];
      slot_q     <= slice_slot[c];
    end

    assign hold_tile[c]     = tile_q;
    assign hold_phase[c]    = phase_q;
    assign hold_beats[c]    = beats_q;
    assign hold_partners[c] = partners_q;
    assign hold_slot[c]     = slot_q;
  end

  // Presented lookup
  always_comb begin
    lookup_tile     = '0;
    lookup_phase    = '0;
    lookup_beats    = '0;
    lookup_partners = '0;
    lookup_slot     = '0;
    for (int c = 0; c < SLICES; c++) begin
      if (grant_q[c]) begin
        lookup_tile     = lookup_tile | hold_tile[c];
        lookup_phase    = lookup_phase | hold_phase[c];
        lookup_beats    = lookup_beats | hold_beats[c];
        lookup_partners = lookup_partners | hold_partners[c];
        lookup_slot     = lookup_slot | hold_slot[c];
      end
    end
  end

  assign lookup_core = grant_q;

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
  property grant_held;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (grant_q & ~hold_valid_q) == '0;
  endproperty

  property grant_one;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      $onehot0(grant_q) && (lookup_valid == (grant_q != '0));
  endproperty

  assert property (grant_held);
  assert property (grant_one);

endmodule
