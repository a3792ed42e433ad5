// Descriptor queue of a slice.
// A descriptor from the core lands in a one-entry input register. From there it
// moves, in one cycle, into a free queue slot and into the lookup register that
// offers it to the top, unless its phase is still waiting for its done pulse. A
// slot keeps the fields that the rotator needs until the copy's last fill write.
module mcc_desc_queue #(
  parameter int QUEUE_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [75:0]  core_req_desc,

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [34:0]  lookup_tile,
  output logic [1:0]   lookup_phase,
  output logic [5:0]   lookup_beats,
  output logic [7:0]   lookup_partners,
  output logic [4:0]   lookup_slot,

  input  logic [3:0]   phase_blocked,
  output logic         enqueue_valid,
  output logic [1:0]   enqueue_phase,
  output logic         enqueue_last,
  output logic [10:0]  enqueue_length,

  input  logic [4:0]   read_slot,
  output logic [13:0]  read_row,
  output logic [4:0]   read_byte,
  output logic [10:0]  read_length,
  output logic [1:0]   read_phase,

  input  logic         retire_valid,
  input  logic [4:0]   retire_slot
);

  // Input register
  logic        input_valid_q;
  logic        ready_q;
  logic [75:0] input_desc_q;
  logic        accept;
  logic        enqueue;
  logic        input_valid_next;
  logic        input_clk;

  assign accept = core_req_valid && ready_q;
  assign input_valid_next = accept || (input_valid_q && !enqueue);

  mcc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc_q <= core_req_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= input_valid_next;
    end
  end

  // Ready leaves reset one edge before the rest of the slice, so that it is
  // low through the whole reset window and high in the first cycle after it.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !input_valid_next;
    end
  end

  assign core_req_ready = ready_q;

  // Descriptor fields
  logic [34:0] input_tile;
  logic [10:0] input_length;
  logic [13:0] input_row;
  logic [4:0]  input_byte;
  logic [1:0]  input_phase;
  logic        input_last;
  logic [7:0]  input_partners;

  assign input_tile = input_desc_q[34:0];
  assign input_length = input_desc_q[45:35];
  assign input_row = input_desc_q[59:46];
  assign input_byte = input_desc_q[64:60];
  assign input_phase = input_desc_q[66:65];
  assign input_last = input_desc_q[67];
  assign input_partners = input_desc_q[75:68];

  // Free slot search
  logic [QUEUE_DEPTH-1:0] slot_valid_q;
  logic [4:0]             free_slot_q;
  logic                   slot_free_q;
  logic [4:0]             free_slot;
  logic                   slot_free;

  always_comb begin
    free_slot = '0;
    slot_free = 1'b0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!slot_valid_q[i]) begin
        free_slot = 5'(i);
        slot_free = 1'b1;
      end
    end
  end

  // The search result is one cycle old. That is safe because two enqueues are
  // always at least two cycles apart, so the slot taken by the last one is
  // already marked in the state that the search saw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_q <= '0;
      slot_free_q <= 1'b0;
    end else begin
      free_slot_q <= free_slot;
      slot_free_q <= slot_free;
    end
  end

  // Enqueue decision
  logic lookup_valid_q;
  logic lookup_free;

  // The lookup register must be empty already. Letting a lookup taken in this
  // cycle make room would put lookup_ready, which arrives late over the spine,
  // in front of the whole enqueue and phase count update.
  assign lookup_free = !lookup_valid_q;
  assign enqueue = input_valid_q && slot_free_q && lookup_free && !phase_blocked[input_phase];

  assign enqueue_valid = enqueue;
  assign enqueue_phase = input_phase;
  assign enqueue_last = input_last;
  assign enqueue_length = input_length;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue && free_slot_q == 5'(i)) begin
          slot_valid_q[i] <= 1'b1;
        end else if (retire_valid && retire_slot == 5'(i)) begin
          slot_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Slot fields
  logic [13:0] slot_row    [QUEUE_DEPTH];
  logic [4:0]  slot_byte   [QUEUE_DEPTH];
  logic [10:0] slot_length [QUEUE_DEPTH];
  logic [1:0]  slot_phase  [QUEUE_DEPTH];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [13:0] row_q;
    logic [4:0]  byte_q;
    logic [10:0] length_q;
    logic [1:0]  phase_q;

    assign slot_write = enqueue && free_slot_q == 5'(slot);

    mcc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_q <= input_row;
      byte_q <= input_byte;
      length_q <= input_length;
      phase_q <= input_phase;
    end

    assign slot_row[slot] = row_q;
    assign slot_byte[slot] = byte_q;
    assign slot_length[slot] = length_q;
    assign slot_phase[slot] = phase_q;
  end

  // Slot read for the rotator
  always_comb begin
    read_row = '0;
    read_byte = '0;
    read_length = '0;
    read_phase = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_slot == 5'(i)) begin
        read_row = slot_row[i];
        read_byte = slot_byte[i];
        read_length = slot_length[i];
        read_phase = slot_phase[i];
      end
    end
  end

  // Lookup register
  logic [34:0] lookup_tile_q;
  logic [1:0]  lookup_phase_q;
  logic [5:0]  lookup_beats_q;
  logic [7:0]  lookup_partners_q;
  logic [4:0]  lookup_slot_q;
  logic        lookup_clk;

  mcc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (enqueue),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tile_q <= input_tile;
    lookup_phase_q <= input_phase;
    lookup_beats_q <= input_length[10:5];
    lookup_partners_q <= input_partners;
    lookup_slot_q <= free_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else if (enqueue) begin
      lookup_valid_q <= 1'b1;
    end else if (lookup_ready) begin
      lookup_valid_q <= 1'b0;
    end
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_tile = lookup_tile_q;
  assign lookup_phase = lookup_phase_q;
  assign lookup_beats = lookup_beats_q;
  assign lookup_partners = lookup_partners_q;
  assign lookup_slot = lookup_slot_q;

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
  logic [31:0] slot_valid_all;

  assign slot_valid_all = 32'(slot_valid_q);

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (enqueue) begin
        assert (!slot_valid_all[free_slot_q])
          else $error("enqueue into occupied slot %0d", free_slot_q);
      end
      if (retire_valid) begin
        assert (slot_valid_all[retire_slot])
          else $error("retire of empty slot %0d", retire_slot);
      end
    end
  end

endmodule
