// Pending table of 16 entries in flops, each free, gathering or issued.
// Each cycle one lookup is compared on (tile, phase) with the gathering entries
// and merges into the lowest-index hit, or else takes the lowest free entry.
// In parallel the oldest ready entry whose slices are open is chosen from
// registered state to issue, and no lookup merges into it in that cycle. An
// entry that accepts merges is not ready in the cycle after a lookup allocated
// or merged into it, so a partner arriving in that cycle still merges.
module mcc_pending (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_core,
  input  logic [34:0]  lookup_tile,
  input  logic [1:0]   lookup_phase,
  input  logic [5:0]   lookup_beats,
  input  logic [7:0]   lookup_partners,
  input  logic [4:0]   lookup_slot,
  output logic         lookup_done,

  input  logic [7:0]   timeout,
  input  logic [7:0]   merge_enable,
  input  logic         tick,
  input  logic         absent,

  input  logic [7:0]   release_valid,
  input  logic [7:0]   release_buffer,

  input  logic [1:0]   done_valid,
  input  logic [1:0][3:0] done_tag,

  output logic         issue_valid,
  output logic [3:0]   issue_tag,
  output logic [34:0]  issue_tile,
  output logic [5:0]   issue_beats,
  output logic [7:0]   issue_mask,
  output logic [7:0]   issue_buffer,
  output logic [7:0][4:0] issue_slot
);

  localparam int ENTRIES = 16;
  localparam int SLICES  = 8;

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Input registers
  logic [7:0]        merge_enable_q;
  logic              tick_q;
  logic              absent_q;
  logic [SLICES-1:0] release_valid_q;
  logic [SLICES-1:0] release_buffer_q;
  logic [1:0]        done_relay_valid_q;
  logic [1:0][3:0]   done_relay_tag_q;
  logic [1:0]        done_valid_q;
  logic [1:0][3:0]   done_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      merge_enable_q     <= 8'hff;
      tick_q             <= 1'b0;
      absent_q           <= 1'b1;
      release_valid_q    <= '0;
      done_relay_valid_q <= '0;
      done_valid_q       <= '0;
    end else begin
      merge_enable_q     <= merge_enable;
      tick_q             <= tick;
      absent_q           <= absent;
      release_valid_q    <= release_valid;
      done_relay_valid_q <= done_valid;
      done_valid_q       <= done_relay_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer_q <= release_buffer;
    done_relay_tag_q <= done_tag;
    done_tag_q       <= done_relay_tag_q;
  end

  // Entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] issued_q;
  logic [ENTRIES-1:0] forced_q;
  logic [ENTRIES-1:0] expired_q;
  logic [ENTRIES-1:0] ready_q;
  logic [7:0]         timer_q [ENTRIES];
  logic [ENTRIES-1:0] older_q [ENTRIES];

  // Entry payload, read from the gated registers of each entry
  logic [ENTRIES-1:0] entry_nomerge;
  logic [SLICES-1:0]  entry_mask     [ENTRIES];
  logic [SLICES-1:0]  entry_expected [ENTRIES];
  logic [34:0]        entry_tile     [ENTRIES];
  logic [1:0]         entry_phase    [ENTRIES];
  logic [5:0]         entry_beats    [ENTRIES];
  logic [4:0]         entry_slot     [ENTRIES][SLICES];

  // Slice state
  logic [SLICES-1:0]  busy_q;
  logic [SLICES-1:0]  slice_open_q;
  logic [1:0]         buffer_free_q [SLICES];

  logic [ENTRIES-1:0] gathering;

  assign gathering = valid_q & ~issued_q;

  // Issue selection, from registered readiness and slice state
  logic [ENTRIES-1:0] fits;
  logic [ENTRIES-1:0] oldest_ready;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] overlap [ENTRIES];
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] issue_now;
  logic               issue_any;
  logic [SLICES-1:0]  issue_mask_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fits[i]         = ((entry_mask[i] & ~slice_open_q) == '0);
      oldest_ready[i] = ready_q[i] && ((ready_q & older_q[i]) == '0);
      blocked[i]      = oldest_ready[i] && !fits[i];
      for (int j = 0; j < ENTRIES; j++) begin
        overlap[i][j] = ((entry_mask[i] & entry_mask[j]) != '0);
      end
    end

    // A blocked oldest ready entry reserves its slices against younger ones.
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = ready_q[i] && fits[i] && ((overlap[i] & blocked) == '0);
    end

    for (int i = 0; i < ENTRIES; i++) begin
      issue_now[i] = candidate[i] && ((candidate & older_q[i]) == '0);
    end

    issue_any = (candidate != '0);

    issue_mask_now = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_now[i]) begin
        issue_mask_now = issue_mask_now | entry_mask[i];
      end
    end
  end

  // Merge compare
  logic               lookup_merge;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] first_hit;
  logic [ENTRIES-1:0] second_hit;
  logic               first_issuing;
  logic [ENTRIES-1:0] merge_sel;
  logic               hit_any;

  assign lookup_merge = ((lookup_core & merge_enable_q) != '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = lookup_valid && lookup_merge && gathering[i] && !entry_nomerge[i]
               && ((entry_mask[i] & lookup_core) == '0)
               && (entry_tile[i] == lookup_tile) && (entry_phase[i] == lookup_phase);
    end
  end

  // Both lowest hits are found before the issue choice settles, which then only
  // picks between them. This keeps the issue logic off the priority chain.
  assign first_hit     = lowest_one(hit);
  assign second_hit    = lowest_one(hit & ~first_hit);
  assign first_issuing = ((first_hit & issue_now) != '0);
  assign merge_sel     = first_issuing ? second_hit : first_hit;
  assign hit_any       = first_issuing ? (second_hit != '0) : (first_hit != '0);

  // Allocation
  logic [ENTRIES-1:0] free_pick;
  logic               free_any;
  logic               alloc;
  logic               full;
  logic [ENTRIES-1:0] alloc_sel;
  logic [ENTRIES-1:0] oldest_gathering;

  assign free_pick   = lowest_one(~valid_q);
  assign free_any    = (valid_q != '1);
  assign alloc       = lookup_valid && !hit_any && free_any;
  assign full        = lookup_valid && !hit_any && !free_any;
  assign alloc_sel   = alloc ? free_pick : '0;
  assign lookup_done = lookup_valid && (hit_any || free_any);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_gathering[i] = gathering[i] && ((gathering & older_q[i]) == '0);
    end
  end

  // Fetch completion
  logic [ENTRIES-1:0] done_entry;
  logic [SLICES-1:0]  done_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      done_entry[i] = (done_valid_q[0] && (done_tag_q[0] == 4'(i)))
                   || (done_valid_q[1] && (done_tag_q[1] == 4'(i)));
    end

    done_clear = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (done_entry[i]) begin
        done_clear = done_clear | entry_mask[i];
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic [7:0] timer_next;
    logic       expired_next;
    logic       forced_next;
    logic       complete_hold;
    logic       ready_next;

    always_comb begin
      if (alloc_sel[i]) begin
        timer_next = '0;
      end else if (tick_q && gathering[i] && (timer_q[i] != 8'hff)) begin
        timer_next = timer_q[i] + 8'd1;
      end else begin
        timer_next = timer_q[i];
      end
    end

    // Only the compare is registered here, not the timeout itself, so a new
    // timeout takes effect in the same cycle as a new merge_enable.
    assign expired_next = (timer_next >= timeout);

    assign forced_next = forced_q[i] || (full && oldest_gathering[i]);

    // Readiness is registered from the next state, so issue selection starts
    // from flops. A lookup that allocates or merges holds the entry back for a
    // cycle, and the cycle after re-forms its readiness from the stored state.
    assign complete_hold = ((entry_expected[i] & merge_enable & ~entry_mask[i]) == '0);

    always_comb begin
      if (alloc_sel[i]) begin
        ready_next = !lookup_merge;
      end else if (gathering[i] && !issue_now[i] && !merge_sel[i]) begin
        ready_next = entry_nomerge[i] || forced_next || expired_next || absent || complete_hold;
      end else begin
        ready_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        valid_q[i]  <= 1'b0;
        issued_q[i] <= 1'b0;
        ready_q[i]  <= 1'b0;
      end else begin
        ready_q[i] <= ready_next;
        if (alloc_sel[i]) begin
          valid_q[i]  <= 1'b1;
          issued_q[i] <= 1'b0;
        end else if (done_entry[i]) begin
          valid_q[i]  <= 1'b0;
          issued_q[i] <= 1'b0;
        end else if (issue_now[i]) begin
          issued_q[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      timer_q[i]   <= timer_next;
      expired_q[i] <= expired_next;
      if (alloc_sel[i] || issue_now[i]) begin
        forced_q[i] <= 1'b0;
      end else begin
        forced_q[i] <= forced_next;
      end
    end

    // Age matrix row: every other entry is older than a new allocation.
    for (genvar j = 0; j < ENTRIES; j++) begin : gen_age
      always_ff @(posedge clk) begin
        if (alloc_sel[i]) begin
          older_q[i][j] <= (i != j);
        end else if (alloc_sel[j]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end

    // Payload, clocked only on allocation or merge. A free entry can only be
    // allocated and a valid one only merged into, so valid_q tells the two
    // apart and the late selects stay out of the data inputs.
    logic                   payload_write;
    logic                   payload_clk;
    logic                   nomerge_q;
    logic [SLICES-1:0]      mask_q;
    logic [SLICES-1:0]      expected_q;
    logic [34:0]            tile_q;
    logic [1:0]             phase_q;
    logic [5:0]             beats_q;
    logic [SLICES-1:0][4:0] slot_q;

    assign payload_write = alloc_sel[i] || merge_sel[i];

    mcc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (payload_write),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (!valid_q[i]) begin
        nomerge_q  <= !lookup_merge;
        mask_q     <= lookup_core;
        expected_q <= lookup_partners;
        tile_q     <= lookup_tile;
        phase_q    <= lookup_phase;
      end else begin
        mask_q     <= mask_q | lookup_core;
        expected_q <= expected_q | lookup_partners;
      end
      if (!valid_q[i] || (lookup_beats > beats_q)) begin
        beats_q <= lookup_beats;
      end
      for (int c = 0; c < SLICES; c++) begin
        if (lookup_core[c]) begin
          slot_q[c] <= lookup_slot;
        end
      end
    end

    assign entry_nomerge[i]  = nomerge_q;
    assign entry_mask[i]     = mask_q;
    assign entry_expected[i] = expected_q;
    assign entry_tile[i]     = tile_q;
    assign entry_phase[i]    = phase_q;
    assign entry_beats[i]    = beats_q;

    for (genvar c = 0; c < SLICES; c++) begin : gen_slot
      assign entry_slot[i][c] = slot_q[c];
    end
  end

  // Slice busy and landing buffer state
  logic [SLICES-1:0] buffer_choice;

  for (genvar c = 0; c < SLICES; c++) begin : gen_slice
    logic       busy_next;
    logic [1:0] buffer_free_next;

    assign buffer_choice[c] = !buffer_free_q[c][0];

    always_comb begin
      busy_next = issue_mask_now[c] || (busy_q[c] && !done_clear[c]);
      for (int b = 0; b < 2; b++) begin
        if (issue_mask_now[c] && (buffer_choice[c] == 1'(b))) begin
          buffer_free_next[b] = 1'b0;
        end else if (release_valid_q[c] && (release_buffer_q[c] == 1'(b))) begin
          buffer_free_next[b] = 1'b1;
        end else begin
          buffer_free_next[b] = buffer_free_q[c][b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        busy_q[c]        <= 1'b0;
        buffer_free_q[c] <= 2'b11;
        slice_open_q[c]  <= 1'b1;
      end else begin
        busy_q[c]        <= busy_next;
        buffer_free_q[c] <= buffer_free_next;
        slice_open_q[c]  <= !busy_next && (buffer_free_next != 2'b00);
      end
    end
  end

  // Issue register
  logic [3:0]             issue_tag_now;
  logic [34:0]            issue_tile_now;
  logic [5:0]             issue_beats_now;
  logic [SLICES-1:0][4:0] issue_slot_now;
  logic                   issue_clk;

  always_comb begin
    issue_tag_now   = '0;
    issue_tile_now  = '0;
    issue_beats_now = '0;
    issue_slot_now  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_now[i]) begin
        issue_tag_now   = issue_tag_now | 4'(i);
        issue_tile_now  = issue_tile_now | entry_tile[i];
        issue_beats_now = issue_beats_now | entry_beats[i];
        for (int c = 0; c < SLICES; c++) begin
          issue_slot_now[c] = issue_slot_now[c] | entry_slot[i][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_any;
    end
  end

  mcc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_tag    <= issue_tag_now;
    issue_tile   <= issue_tile_now;
    issue_beats  <= issue_beats_now;
    issue_mask   <= issue_mask_now;
    issue_buffer <= buffer_choice;
    issue_slot   <= issue_slot_now;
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
  logic [ENTRIES-1:0] complete_now;
  bit   [ENTRIES-1:0] written_q;

  always_ff @(posedge clk) begin
    written_q <= merge_sel | (lookup_merge ? alloc_sel : '0);
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      complete_now[i] = ((entry_expected[i] & merge_enable_q & ~entry_mask[i]) == '0);
    end
  end

  property no_merge_into_issue;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (merge_sel & issue_now) == '0;
  endproperty

  property one_issue;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      $onehot0(issue_now);
  endproperty

  property issue_to_idle_slices;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (issue_mask_now & busy_q) == '0;
  endproperty

  property ready_matches_state;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      ready_q == (gathering & ~written_q
                  & (entry_nomerge | forced_q | expired_q | {ENTRIES{absent_q}} | complete_now));
  endproperty

  property no_issue_after_write;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (issue_now & written_q) == '0;
  endproperty

  property done_of_issued;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      (done_entry & ~issued_q) == '0;
  endproperty

  assert property (no_merge_into_issue);
  assert property (one_issue);
  assert property (issue_to_idle_slices);
  assert property (ready_matches_state);
  assert property (no_issue_after_write);
  assert property (done_of_issued);

endmodule
