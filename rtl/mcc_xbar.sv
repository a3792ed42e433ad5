// Return crossbar: two channels east along the spine to the eight slice taps.
// Each tap holds the record of the one fetch in flight to its slice and passes
// the beat whose channel and tag match it. Column 0 (slices 0 and 4) taps the
// channels ahead of the spine register, columns 1 to 3 after it.
module mcc_xbar (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             channel_valid,
  input  logic [1:0][3:0]        channel_tag,
  input  logic [1:0][5:0]        channel_index,
  input  logic [1:0]             channel_last,
  input  logic [1:0][255:0]      channel_data,

  input  logic                   issue_valid,
  input  logic                   issue_channel,
  input  logic [3:0]             issue_tag,
  input  logic [7:0]             issue_mask,
  input  logic [7:0]             issue_buffer,
  input  logic [7:0][4:0]        issue_slot,

  output logic [7:0]             beat_valid,
  output logic [7:0][255:0]      beat_data,
  output logic [7:0]             beat_buffer,
  output logic [7:0][4:0]        beat_slot,
  output logic [7:0][5:0]        beat_index,
  output logic [7:0]             beat_last
);

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Record writes, one cycle after the port choice
  logic [7:0]      record_write_q;
  logic            record_channel_q;
  logic [3:0]      record_tag_q;
  logic [7:0]      record_buffer_q;
  logic [7:0][4:0] record_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      record_write_q <= '0;
    end else begin
      record_write_q <= issue_valid ? issue_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      record_channel_q <= issue_channel;
      record_tag_q     <= issue_tag;
      record_buffer_q  <= issue_buffer;
      record_slot_q    <= issue_slot;
    end
  end

  // Spine register (edge 3), west of column 1
  logic [1:0]        spine_valid_q;
  logic [1:0][3:0]   spine_tag;
  logic [1:0][5:0]   spine_index;
  logic [1:0]        spine_last;
  logic [1:0][255:0] spine_data;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      spine_valid_q <= '0;
    end else begin
      spine_valid_q <= channel_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_spine
    logic         spine_clk;
    logic [3:0]   tag_q;
    logic [5:0]   index_q;
    logic         last_q;
    logic [255:0] data_q;

    mcc_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (channel_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      tag_q   <= channel_tag[k];
      index_q <= channel_index[k];
      last_q  <= channel_last[k];
      data_q  <= channel_data[k];
    end

    assign spine_tag[k]   = tag_q;
    assign spine_index[k] = index_q;
    assign spine_last[k]  = last_q;
    assign spine_data[k]  = data_q;
  end

  // Slice taps
  for (genvar s = 0; s < 8; s++) begin : gen_tap
    localparam bit COLUMN_0 = (s % 4) == 0;

    logic [1:0]        tap_valid;
    logic [1:0][3:0]   tap_tag;
    logic [1:0][5:0]   tap_index;
    logic [1:0]        tap_last;
    logic [1:0][255:0] tap_data;

    if (COLUMN_0) begin : gen_ahead
      assign tap_valid = channel_valid;
      assign tap_tag   = channel_tag;
      assign tap_index = channel_index;
      assign tap_last  = channel_last;
      assign tap_data  = channel_data;
    end else begin : gen_behind
      assign tap_valid = spine_valid_q;
      assign tap_tag   = spine_tag;
      assign tap_index = spine_index;
      assign tap_last  = spine_last;
      assign tap_data  = spine_data;
    end

    mcc_xbar_tap u_tap (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .record_write   (record_write_q[s]),
      .record_channel (record_channel_q),
      .record_tag     (record_tag_q),
      .record_buffer  (record_buffer_q[s]),
      .record_slot    (record_slot_q[s]),
      .channel_valid  (tap_valid),
      .channel_tag    (tap_tag),
      .channel_index  (tap_index),
      .channel_last   (tap_last),
      .channel_data   (tap_data),
      .beat_valid     (beat_valid[s]),
      .beat_data      (beat_data[s]),
      .beat_buffer    (beat_buffer[s]),
      .beat_slot      (beat_slot[s]),
      .beat_index     (beat_index[s]),
      .beat_last      (beat_last[s])
    );
  end

endmodule
