// Byte rotator from landing buffer beats to shared-memory rows.
// A copy that starts at byte b of its first row needs every beat shifted up by
// b bytes, with the bytes pushed past the row end carried into the next row. We
// read the copy's own beats from its buffer one a cycle, rotate them by b in two
// steps (whole words as the read data is registered, then bytes), and merge the
// low b bytes of the previous rotated beat back in.
// A copy whose last byte spills over needs one more write with no read behind it.
module mcc_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         landed_valid,
  input  logic         landed_buffer,
  input  logic [4:0]   landed_slot,
  output logic         landed_pop,

  input  logic [13:0]  slot_row,
  input  logic [4:0]   slot_byte,
  input  logic [10:0]  slot_length,
  input  logic [1:0]   slot_phase,

  input  logic         credit_available,
  output logic         issue,

  output logic         read_enable,
  output logic         read_buffer,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,

  output logic         release_valid,
  output logic         release_buffer,

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic [31:0]  write_mask,
  output logic [13:0]  write_row,
  output logic [1:0]   write_phase,
  output logic [5:0]   write_bytes,
  output logic         retire_valid,
  output logic [4:0]   retire_slot
);

  // Copy in progress
  logic        active_q;
  logic        copy_buffer_q;
  logic [4:0]  copy_slot_q;
  logic [4:0]  copy_byte_q;
  logic [4:0]  copy_end_byte_q;
  logic [5:0]  copy_last_read_q;
  logic [6:0]  copy_last_write_q;
  logic [13:0] copy_row_q;
  logic [1:0]  copy_phase_q;
  logic [6:0]  write_index_q;
  logic        reads_done_q;

  logic        copy_first;
  logic        copy_last;
  logic        last_read;
  logic        start;
  logic [11:0] end_offset;

  assign issue = active_q && credit_available;
  assign copy_first = write_index_q == 7'd0;
  assign copy_last = write_index_q == copy_last_write_q;
  assign last_read = write_index_q[5:0] == copy_last_read_q;
  assign start = landed_valid && (!active_q || (issue && copy_last));
  assign landed_pop = start;
  assign end_offset = 12'(slot_byte) + 12'(slot_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (issue && copy_last) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_buffer_q <= 1'b0;
      copy_slot_q <= '0;
      copy_byte_q <= '0;
      copy_end_byte_q <= '0;
      copy_last_read_q <= '0;
      copy_last_write_q <= '0;
      copy_row_q <= '0;
      copy_phase_q <= '0;
      write_index_q <= '0;
      reads_done_q <= 1'b0;
    end else if (start) begin
      copy_buffer_q <= landed_buffer;
      copy_slot_q <= landed_slot;
      copy_byte_q <= slot_byte;
      copy_end_byte_q <= end_offset[4:0];
      copy_last_read_q <= slot_length[10:5];
      copy_last_write_q <= end_offset[11:5];
      copy_row_q <= slot_row;
      copy_phase_q <= slot_phase;
      write_index_q <= '0;
      reads_done_q <= 1'b0;
    end else if (issue) begin
      copy_row_q <= copy_row_q + 14'd1;
      write_index_q <= write_index_q + 7'd1;
      if (last_read) begin
        reads_done_q <= 1'b1;
      end
    end
  end

  // Buffer reads
  assign read_enable = issue && !reads_done_q;
  assign read_buffer = copy_buffer_q;
  assign read_address = write_index_q[5:0];

  logic release_valid_q;
  logic release_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      release_buffer_q <= 1'b0;
    end else begin
      release_valid_q <= read_enable && last_read;
      release_buffer_q <= copy_buffer_q;
    end
  end

  assign release_valid = release_valid_q;
  assign release_buffer = release_buffer_q;

  // Write control through the pipeline
  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  start_byte;
    logic [4:0]  end_byte;
    logic [13:0] row;
    logic [1:0]  phase;
    logic [4:0]  slot;
  } write_control_t;

  write_control_t issue_control;
  write_control_t read_control_q;
  write_control_t rotate_control_q;
  write_control_t merge_control_q;
  logic           read_valid_q;
  logic           read_beat_q;
  logic           rotate_valid_q;
  logic           merge_valid_q;

  assign issue_control.first = copy_first;
  assign issue_control.last = copy_last;
  assign issue_control.start_byte = copy_byte_q;
  assign issue_control.end_byte = copy_end_byte_q;
  assign issue_control.row = copy_row_q;
  assign issue_control.phase = copy_phase_q;
  assign issue_control.slot = copy_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_beat_q <= 1'b0;
      rotate_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
      read_control_q <= '0;
      rotate_control_q <= '0;
      merge_control_q <= '0;
    end else begin
      read_valid_q <= issue;
      read_beat_q <= read_enable;
      rotate_valid_q <= read_valid_q;
      merge_valid_q <= rotate_valid_q;
      read_control_q <= issue_control;
      rotate_control_q <= read_control_q;
      merge_control_q <= rotate_control_q;
    end
  end

  // Read data register, rotated by whole words of eight bytes
  logic [255:0] word_level [3];
  logic [1:0]   word_shift;
  logic [255:0] beat_q;
  logic         beat_clk;

  assign word_shift = read_control_q.start_byte[4:3];
  assign word_level[0] = read_data;

  for (genvar level = 0; level < 2; level++) begin : g_word_shift
    localparam int BITS = 64 << level;

    assign word_level[level + 1] = word_shift[level]
      ? {word_level[level][255-BITS:0], word_level[level][255:256-BITS]}
      : word_level[level];
  end

  mcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_beat_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= word_level[2];
  end

  // Rotate by the remaining bytes
  logic [255:0] byte_level [4];
  logic [2:0]   byte_shift;

  assign byte_shift = rotate_control_q.start_byte[2:0];
  assign byte_level[0] = beat_q;

  for (genvar level = 0; level < 3; level++) begin : g_byte_shift
    localparam int BITS = 8 << level;

    assign byte_level[level + 1] = byte_shift[level]
      ? {byte_level[level][255-BITS:0], byte_level[level][255:256-BITS]}
      : byte_level[level];
  end

  logic [255:0] rotated_q;
  logic         rotated_clk;

  mcc_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (rotate_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_q <= byte_level[3];
  end

  // Residue of the previous beat
  logic [255:0] residue_q;
  logic         residue_clk;

  mcc_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (merge_valid_q),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_q <= rotated_q;
  end

  // Merge and byte mask
  logic [31:0] from_current;
  logic [31:0] to_end;
  logic [5:0]  first_bytes;
  logic [5:0]  last_bytes;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      from_current[j] = 5'(j) >= merge_control_q.start_byte;
      to_end[j] = 5'(j) <= merge_control_q.end_byte;
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_merge
    assign write_data[8*j+7:8*j] = from_current[j] ? rotated_q[8*j+7:8*j] : residue_q[8*j+7:8*j];
  end

  assign write_mask = (merge_control_q.first ? from_current : '1) & (merge_control_q.last ? to_end : '1);

  // Bytes under the mask
  assign first_bytes = merge_control_q.first ? 6'(merge_control_q.start_byte) : 6'd0;
  assign last_bytes = merge_control_q.last ? 6'd31 - 6'(merge_control_q.end_byte) : 6'd0;
  assign write_bytes = 6'd32 - first_bytes - last_bytes;

  assign write_valid = merge_valid_q;
  assign write_row = merge_control_q.row;
  assign write_phase = merge_control_q.phase;
  assign retire_valid = merge_valid_q && merge_control_q.last;
  assign retire_slot = merge_control_q.slot;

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
        assert ($countones(write_mask) == 32'(write_bytes))
          else $error("write byte count %0d does not match its mask", write_bytes);
      end
    end
  end

endmodule
