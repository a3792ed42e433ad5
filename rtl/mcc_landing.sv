// Landing buffers of a slice.
// Beats from the top are registered and written into one of two single-port
// SRAMs at the next edge, at the address given by their beat index. When the
// fetch's last beat has been written, the buffer and its queue slot are queued
// for the rotator in landing order. The rotator reads only a buffer that has
// fully landed, and the top refills only a buffer that has been released.
module mcc_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_buffer,
  input  logic [4:0]   beat_slot,
  input  logic [5:0]   beat_index,
  input  logic         beat_last,

  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  output logic         landed_valid,
  output logic         landed_buffer,
  output logic [4:0]   landed_slot,
  input  logic         landed_pop,

  input  logic         release_valid,
  input  logic         release_buffer
);

  // Beat input register
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_buffer_q;
  logic [4:0]   beat_slot_q;
  logic [5:0]   beat_index_q;
  logic         beat_last_q;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  mcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
    beat_buffer_q <= beat_buffer;
    beat_slot_q <= beat_slot;
    beat_index_q <= beat_index;
    beat_last_q <= beat_last;
  end

  // SRAM access
  logic [1:0]   sram_write;
  logic [1:0]   sram_read;
  logic [1:0]   sram_enable;
  logic [5:0]   sram_address [2];
  logic [255:0] sram_read_data [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sram_write[i] = beat_valid_q && beat_buffer_q == 1'(i);
      sram_read[i] = read_enable && read_buffer == 1'(i);
      sram_enable[i] = sram_write[i] || sram_read[i];
      sram_address[i] = sram_write[i] ? beat_index_q : read_address;
    end
  end

  mcc_sram_64x256 u_buffer_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (beat_data_q),
    .read_data  (sram_read_data[0])
  );

  mcc_sram_64x256 u_buffer_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (beat_data_q),
    .read_data  (sram_read_data[1])
  );

  // Read data select
  logic read_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= 1'b0;
    end else if (read_enable) begin
      read_select_q <= read_buffer;
    end
  end

  assign read_data = read_select_q ? sram_read_data[1] : sram_read_data[0];

  // Landed buffers in landing order
  logic       entry_buffer_q [2];
  logic [4:0] entry_slot_q   [2];
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] entry_count_q;
  logic       landed_push;

  assign landed_push = beat_valid_q && beat_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_buffer_q[0] <= 1'b0;
      entry_buffer_q[1] <= 1'b0;
      entry_slot_q[0] <= '0;
      entry_slot_q[1] <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      entry_count_q <= '0;
    end else begin
      if (landed_push) begin
        entry_buffer_q[write_pointer_q] <= beat_buffer_q;
        entry_slot_q[write_pointer_q] <= beat_slot_q;
        write_pointer_q <= !write_pointer_q;
      end
      if (landed_pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      entry_count_q <= entry_count_q + 2'(landed_push) - 2'(landed_pop);
    end
  end

  assign landed_valid = entry_count_q != 2'd0;
  assign landed_buffer = entry_buffer_q[read_pointer_q];
  assign landed_slot = entry_slot_q[read_pointer_q];

  // Buffer ownership, kept for the checks only
  logic [1:0] filling_q;
  logic [1:0] full_q;
  logic [4:0] filling_slot_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling_q <= '0;
      full_q <= '0;
      filling_slot_q[0] <= '0;
      filling_slot_q[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (sram_write[i]) begin
          filling_q[i] <= !beat_last_q;
          filling_slot_q[i] <= beat_slot_q;
        end
        if (sram_write[i] && beat_last_q) begin
          full_q[i] <= 1'b1;
        end else if (release_valid && release_buffer == 1'(i)) begin
          full_q[i] <= 1'b0;
        end
      end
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int i = 0; i < 2; i++) begin
        assert (!(sram_write[i] && sram_read[i]))
          else $error("buffer %0d written and read in one cycle", i);
        if (sram_write[i]) begin
          assert (!full_q[i])
            else $error("beat for buffer %0d, which is not released", i);
        end
        if (sram_write[i] && filling_q[i]) begin
          assert (beat_slot_q == filling_slot_q[i])
            else $error("beat for buffer %0d carries slot %0d, the fetch has slot %0d", i, beat_slot_q, filling_slot_q[i]);
        end
        if (sram_read[i]) begin
          assert (full_q[i])
            else $error("buffer %0d read before its last beat landed", i);
        end
        if (release_valid && release_buffer == 1'(i)) begin
          assert (full_q[i])
            else $error("release of buffer %0d, which is not full", i);
        end
      end
      assert (!(landed_push && entry_count_q == 2'd2 && !landed_pop))
        else $error("more than two landed buffers");
      assert (!(landed_pop && entry_count_q == 2'd0))
        else $error("rotator took a buffer that has not landed");
    end
  end

  // A beat is written at the edge after it is taken in
  for (genvar i = 0; i < 2; i++) begin : g_latency
    assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
      (beat_valid && beat_buffer == 1'(i)) |=> (sram_write[i] && sram_address[i] == $past(beat_index)))
      else $error("beat for buffer %0d not written one cycle after it arrived", i);
  end

endmodule
