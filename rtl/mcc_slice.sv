// Slice of Monocacy-MCC, hardened once and placed for each core.
// Descriptors from the core are queued and offered to the top as lookups. The
// fetched tile lands in one of two SRAM buffers, is rotated onto the core's
// shared-memory rows and written out under the core's fill credits, and the
// per-phase byte counters raise done when a barrier phase has been written.
module mcc_slice #(
  parameter int QUEUE_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [75:0]  core_req_desc,

  output logic         core_fill_valid,
  output logic [255:0] core_fill_data,
  output logic [31:0]  core_fill_mask,
  output logic [13:0]  core_fill_row,
  input  logic         core_fill_credit,

  output logic         core_done_valid,
  output logic [1:0]   core_done_phase,

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [34:0]  lookup_tile,
  output logic [1:0]   lookup_phase,
  output logic [5:0]   lookup_beats,
  output logic [7:0]   lookup_partners,
  output logic [4:0]   lookup_slot,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_buffer,
  input  logic [4:0]   beat_slot,
  input  logic [5:0]   beat_index,
  input  logic         beat_last,

  output logic         release_valid,
  output logic         release_buffer
);

  // Reset stage 3
  logic reset_stage3_n;

  always_ff @(posedge clk) begin
    reset_stage3_n <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // Descriptor queue
  logic [3:0]  phase_blocked;
  logic        enqueue_valid;
  logic [1:0]  enqueue_phase;
  logic        enqueue_last;
  logic [10:0] enqueue_length;
  logic [13:0] slot_row;
  logic [4:0]  slot_byte;
  logic [10:0] slot_length;
  logic [1:0]  slot_phase;
  logic        retire_valid;
  logic [4:0]  retire_slot;
  logic        landed_valid;
  logic        landed_buffer;
  logic [4:0]  landed_slot;
  logic        landed_pop;

  mcc_desc_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_desc_queue (
    .clk             (clk),
    .rst_n           (reset_stage3_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_desc   (core_req_desc),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_tile     (lookup_tile),
    .lookup_phase    (lookup_phase),
    .lookup_beats    (lookup_beats),
    .lookup_partners (lookup_partners),
    .lookup_slot     (lookup_slot),
    .phase_blocked   (phase_blocked),
    .enqueue_valid   (enqueue_valid),
    .enqueue_phase   (enqueue_phase),
    .enqueue_last    (enqueue_last),
    .enqueue_length  (enqueue_length),
    .read_slot       (landed_slot),
    .read_row        (slot_row),
    .read_byte       (slot_byte),
    .read_length     (slot_length),
    .read_phase      (slot_phase),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot)
  );

  // Landing buffers
  logic         read_enable;
  logic         read_buffer;
  logic [5:0]   read_address;
  logic [255:0] read_data;

  mcc_landing u_landing (
    .clk            (clk),
    .rst_n          (reset_stage3_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_buffer    (beat_buffer),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data      (read_data),
    .landed_valid   (landed_valid),
    .landed_buffer  (landed_buffer),
    .landed_slot    (landed_slot),
    .landed_pop     (landed_pop),
    .release_valid  (release_valid),
    .release_buffer (release_buffer)
  );

  // Rotator
  logic         credit_available;
  logic         issue;
  logic         write_valid;
  logic [255:0] write_data;
  logic [31:0]  write_mask;
  logic [13:0]  write_row;
  logic [1:0]   write_phase;
  logic [5:0]   write_bytes;

  mcc_rotator u_rotator (
    .clk              (clk),
    .rst_n            (reset_stage3_n),
    .scan_en          (scan_en),
    .landed_valid     (landed_valid),
    .landed_buffer    (landed_buffer),
    .landed_slot      (landed_slot),
    .landed_pop       (landed_pop),
    .slot_row         (slot_row),
    .slot_byte        (slot_byte),
    .slot_length      (slot_length),
    .slot_phase       (slot_phase),
    .credit_available (credit_available),
    .issue            (issue),
    .read_enable      (read_enable),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .read_data        (read_data),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .write_row        (write_row),
    .write_phase      (write_phase),
    .write_bytes      (write_bytes),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot)
  );

  // Fill port
  logic       written_valid;
  logic [1:0] written_phase;
  logic [5:0] written_bytes;

  mcc_fill_port u_fill_port (
    .clk              (clk),
    .rst_n            (reset_stage3_n),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .core_fill_credit (core_fill_credit),
    .core_fill_valid  (core_fill_valid),
    .core_fill_data   (core_fill_data),
    .core_fill_mask   (core_fill_mask),
    .core_fill_row    (core_fill_row),
    .issue            (issue),
    .credit_available (credit_available),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .write_row        (write_row),
    .write_phase      (write_phase),
    .write_bytes      (write_bytes),
    .written_valid    (written_valid),
    .written_phase    (written_phase),
    .written_bytes    (written_bytes)
  );

  // Phase completion
  mcc_phase_count #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_phase_count (
    .clk             (clk),
    .rst_n           (reset_stage3_n),
    .port_rst_n      (rst_n),
    .enqueue_valid   (enqueue_valid),
    .enqueue_phase   (enqueue_phase),
    .enqueue_last    (enqueue_last),
    .enqueue_length  (enqueue_length),
    .written_valid   (written_valid),
    .written_phase   (written_phase),
    .written_bytes   (written_bytes),
    .phase_blocked   (phase_blocked),
    .core_done_valid (core_done_valid),
    .core_done_phase (core_done_phase)
  );

endmodule
