// Monocacy-MCC: merges the cores' tile-copy requests into L2 fetches and fans the beats out to the slices
module mcc_top (
  input  logic         clk,
  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         ref_rst_n,

  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [95:0]  core0_req_desc,
  output logic         core0_fill_valid,
  output logic [255:0] core0_fill_data,
  output logic [31:0]  core0_fill_mask,
  output logic [13:0]  core0_fill_row,
  input  logic         core0_fill_credit,
  output logic         core0_done_valid,
  output logic [1:0]   core0_done_phase,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [95:0]  core1_req_desc,
  output logic         core1_fill_valid,
  output logic [255:0] core1_fill_data,
  output logic [31:0]  core1_fill_mask,
  output logic [13:0]  core1_fill_row,
  input  logic         core1_fill_credit,
  output logic         core1_done_valid,
  output logic [1:0]   core1_done_phase,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [95:0]  core2_req_desc,
  output logic         core2_fill_valid,
  output logic [255:0] core2_fill_data,
  output logic [31:0]  core2_fill_mask,
  output logic [13:0]  core2_fill_row,
  input  logic         core2_fill_credit,
  output logic         core2_done_valid,
  output logic [1:0]   core2_done_phase,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [95:0]  core3_req_desc,
  output logic         core3_fill_valid,
  output logic [255:0] core3_fill_data,
  output logic [31:0]  core3_fill_mask,
  output logic [13:0]  core3_fill_row,
  input  logic         core3_fill_credit,
  output logic         core3_done_valid,
  output logic [1:0]   core3_done_phase,

  input  logic         core4_req_valid,
  output logic         core4_req_ready,
  input  logic [95:0]  core4_req_desc,
  output logic         core4_fill_valid,
  output logic [255:0] core4_fill_data,
  output logic [31:0]  core4_fill_mask,
  output logic [13:0]  core4_fill_row,
  input  logic         core4_fill_credit,
  output logic         core4_done_valid,
  output logic [1:0]   core4_done_phase,

  input  logic         core5_req_valid,
  output logic         core5_req_ready,
  input  logic [95:0]  core5_req_desc,
  output logic         core5_fill_valid,
  output logic [255:0] core5_fill_data,
  output logic [31:0]  core5_fill_mask,
  output logic [13:0]  core5_fill_row,
  input  logic         core5_fill_credit,
  output logic         core5_done_valid,
  output logic [1:0]   core5_done_phase,

  input  logic         core6_req_valid,
  output logic         core6_req_ready,
  input  logic [95:0]  core6_req_desc,
  output logic         core6_fill_valid,
  output logic [255:0] core6_fill_data,
  output logic [31:0]  core6_fill_mask,
  output logic [13:0]  core6_fill_row,
  input  logic         core6_fill_credit,
  output logic         core6_done_valid,
  output logic [1:0]   core6_done_phase,

  input  logic         core7_req_valid,
  output logic         core7_req_ready,
  input  logic [95:0]  core7_req_desc,
  output logic         core7_fill_valid,
  output logic [255:0] core7_fill_data,
  output logic [31:0]  core7_fill_mask,
  output logic [13:0]  core7_fill_row,
  input  logic         core7_fill_credit,
  output logic         core7_done_valid,
  output logic [1:0]   core7_done_phase,

  output logic         l2_0_req_valid,
  input  logic         l2_0_req_ready,
  output logic [63:0]  l2_0_req_data,
  input  logic         l2_0_ret_valid,
  input  logic [39:0]  l2_0_ret_hdr,
  input  logic [255:0] l2_0_ret_data,
  output logic         l2_0_ret_credit,

  output logic         l2_1_req_valid,
  input  logic         l2_1_req_ready,
  output logic [63:0]  l2_1_req_data,
  input  logic         l2_1_ret_valid,
  input  logic [39:0]  l2_1_ret_hdr,
  input  logic [255:0] l2_1_ret_data,
  output logic         l2_1_ret_credit,

  input  logic [287:0] pt_in,
  output logic [287:0] pt_out,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Reset pipeline
  logic [7:0] slice_rst_n;
  logic       west_rst_n;
  logic       crossbar_rst_n;
  logic       table_rst_n;

  mcc_reset_pipe u_reset_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_rst_n    (slice_rst_n),
    .west_rst_n     (west_rst_n),
    .crossbar_rst_n (crossbar_rst_n),
    .table_rst_n    (table_rst_n)
  );

  // Slice boundary
  logic [7:0]        lookup_valid;
  logic [7:0]        lookup_ready;
  logic [7:0][34:0]  lookup_tile;
  logic [7:0][1:0]   lookup_phase;
  logic [7:0][5:0]   lookup_beats;
  logic [7:0][7:0]   lookup_partners;
  logic [7:0][4:0]   lookup_slot;
  logic [7:0]        beat_valid;
  logic [7:0][255:0] beat_data;
  logic [7:0]        beat_buffer;
  logic [7:0][4:0]   beat_slot;
  logic [7:0][5:0]   beat_index;
  logic [7:0]        beat_last;
  logic [7:0]        release_valid;
  logic [7:0]        release_buffer;

  // Slices. Descriptor bits 95:76 are reserved and stay at the ports.
  mcc_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .core_req_valid   (core0_req_valid),
    .core_req_ready   (core0_req_ready),
    .core_req_desc    (core0_req_desc[75:0]),
    .core_fill_valid  (core0_fill_valid),
    .core_fill_data   (core0_fill_data),
    .core_fill_mask   (core0_fill_mask),
    .core_fill_row    (core0_fill_row),
    .core_fill_credit (core0_fill_credit),
    .core_done_valid  (core0_done_valid),
    .core_done_phase  (core0_done_phase),
    .lookup_valid     (lookup_valid[0]),
    .lookup_ready     (lookup_ready[0]),
    .lookup_tile      (lookup_tile[0]),
    .lookup_phase     (lookup_phase[0]),
    .lookup_beats     (lookup_beats[0]),
    .lookup_partners  (lookup_partners[0]),
    .lookup_slot      (lookup_slot[0]),
    .beat_valid       (beat_valid[0]),
    .beat_data        (beat_data[0]),
    .beat_buffer      (beat_buffer[0]),
    .beat_slot        (beat_slot[0]),
    .beat_index       (beat_index[0]),
    .beat_last        (beat_last[0]),
    .release_valid    (release_valid[0]),
    .release_buffer   (release_buffer[0])
  );

  mcc_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .core_req_valid   (core1_req_valid),
    .core_req_ready   (core1_req_ready),
    .core_req_desc    (core1_req_desc[75:0]),
    .core_fill_valid  (core1_fill_valid),
    .core_fill_data   (core1_fill_data),
    .core_fill_mask   (core1_fill_mask),
    .core_fill_row    (core1_fill_row),
    .core_fill_credit (core1_fill_credit),
    .core_done_valid  (core1_done_valid),
    .core_done_phase  (core1_done_phase),
    .lookup_valid     (lookup_valid[1]),
    .lookup_ready     (lookup_ready[1]),
    .lookup_tile      (lookup_tile[1]),
    .lookup_phase     (lookup_phase[1]),
    .lookup_beats     (lookup_beats[1]),
    .lookup_partners  (lookup_partners[1]),
    .lookup_slot      (lookup_slot[1]),
    .beat_valid       (beat_valid[1]),
    .beat_data        (beat_data[1]),
    .beat_buffer      (beat_buffer[1]),
    .beat_slot        (beat_slot[1]),
    .beat_index       (beat_index[1]),
    .beat_last        (beat_last[1]),
    .release_valid    (release_valid[1]),
    .release_buffer   (release_buffer[1])
  );

  mcc_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .core_req_valid   (core2_req_valid),
    .core_req_ready   (core2_req_ready),
    .core_req_desc    (core2_req_desc[75:0]),
    .core_fill_valid  (core2_fill_valid),
    .core_fill_data   (core2_fill_data),
    .core_fill_mask   (core2_fill_mask),
    .core_fill_row    (core2_fill_row),
    .core_fill_credit (core2_fill_credit),
    .core_done_valid  (core2_done_valid),
    .core_done_phase  (core2_done_phase),
    .lookup_valid     (lookup_valid[2]),
    .lookup_ready     (lookup_ready[2]),
    .lookup_tile      (lookup_tile[2]),
    .lookup_phase     (lookup_phase[2]),
    .lookup_beats     (lookup_beats[2]),
    .lookup_partners  (lookup_partners[2]),
    .lookup_slot      (lookup_slot[2]),
    .beat_valid       (beat_valid[2]),
    .beat_data        (beat_data[2]),
    .beat_buffer      (beat_buffer[2]),
    .beat_slot        (beat_slot[2]),
    .beat_index       (beat_index[2]),
    .beat_last        (beat_last[2]),
    .release_valid    (release_valid[2]),
    .release_buffer   (release_buffer[2])
  );

  mcc_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .core_req_valid   (core3_req_valid),
    .core_req_ready   (core3_req_ready),
    .core_req_desc    (core3_req_desc[75:0]),
    .core_fill_valid  (core3_fill_valid),
    .core_fill_data   (core3_fill_data),
    .core_fill_mask   (core3_fill_mask),
    .core_fill_row    (core3_fill_row),
    .core_fill_credit (core3_fill_credit),
    .core_done_valid  (core3_done_valid),
    .core_done_phase  (core3_done_phase),
    .lookup_valid     (lookup_valid[3]),
    .lookup_ready     (lookup_ready[3]),
    .lookup_tile      (lookup_tile[3]),
    .lookup_phase     (lookup_phase[3]),
    .lookup_beats     (lookup_beats[3]),
    .lookup_partners  (lookup_partners[3]),
    .lookup_slot      (lookup_slot[3]),
    .beat_valid       (beat_valid[3]),
    .beat_data        (beat_data[3]),
    .beat_buffer      (beat_buffer[3]),
    .beat_slot        (beat_slot[3]),
    .beat_index       (beat_index[3]),
    .beat_last        (beat_last[3]),
    .release_valid    (release_valid[3]),
    .release_buffer   (release_buffer[3])
  );

  mcc_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:16]),
    .scan_out         (scan_out[17:16]),
    .core_req_valid   (core4_req_valid),
    .core_req_ready   (core4_req_ready),
    .core_req_desc    (core4_req_desc[75:0]),
    .core_fill_valid  (core4_fill_valid),
    .core_fill_data   (core4_fill_data),
    .core_fill_mask   (core4_fill_mask),
    .core_fill_row    (core4_fill_row),
    .core_fill_credit (core4_fill_credit),
    .core_done_valid  (core4_done_valid),
    .core_done_phase  (core4_done_phase),
    .lookup_valid     (lookup_valid[4]),
    .lookup_ready     (lookup_ready[4]),
    .lookup_tile      (lookup_tile[4]),
    .lookup_phase     (lookup_phase[4]),
    .lookup_beats     (lookup_beats[4]),
    .lookup_partners  (lookup_partners[4]),
    .lookup_slot      (lookup_slot[4]),
    .beat_valid       (beat_valid[4]),
    .beat_data        (beat_data[4]),
    .beat_buffer      (beat_buffer[4]),
    .beat_slot        (beat_slot[4]),
    .beat_index       (beat_index[4]),
    .beat_last        (beat_last[4]),
    .release_valid    (release_valid[4]),
    .release_buffer   (release_buffer[4])
  );

  mcc_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:18]),
    .scan_out         (scan_out[19:18]),
    .core_req_valid   (core5_req_valid),
    .core_req_ready   (core5_req_ready),
    .core_req_desc    (core5_req_desc[75:0]),
    .core_fill_valid  (core5_fill_valid),
    .core_fill_data   (core5_fill_data),
    .core_fill_mask   (core5_fill_mask),
    .core_fill_row    (core5_fill_row),
    .core_fill_credit (core5_fill_credit),
    .core_done_valid  (core5_done_valid),
    .core_done_phase  (core5_done_phase),
    .lookup_valid     (lookup_valid[5]),
    .lookup_ready     (lookup_ready[5]),
    .lookup_tile      (lookup_tile[5]),
    .lookup_phase     (lookup_phase[5]),
    .lookup_beats     (lookup_beats[5]),
    .lookup_partners  (lookup_partners[5]),
    .lookup_slot      (lookup_slot[5]),
    .beat_valid       (beat_valid[5]),
    .beat_data        (beat_data[5]),
    .beat_buffer      (beat_buffer[5]),
    .beat_slot        (beat_slot[5]),
    .beat_index       (beat_index[5]),
    .beat_last        (beat_last[5]),
    .release_valid    (release_valid[5]),
    .release_buffer   (release_buffer[5])
  );

  mcc_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[21:20]),
    .scan_out         (scan_out[21:20]),
    .core_req_valid   (core6_req_valid),
    .core_req_ready   (core6_req_ready),
    .core_req_desc    (core6_req_desc[75:0]),
    .core_fill_valid  (core6_fill_valid),
    .core_fill_data   (core6_fill_data),
    .core_fill_mask   (core6_fill_mask),
    .core_fill_row    (core6_fill_row),
    .core_fill_credit (core6_fill_credit),
    .core_done_valid  (core6_done_valid),
    .core_done_phase  (core6_done_phase),
    .lookup_valid     (lookup_valid[6]),
    .lookup_ready     (lookup_ready[6]),
    .lookup_tile      (lookup_tile[6]),
    .lookup_phase     (lookup_phase[6]),
    .lookup_beats     (lookup_beats[6]),
    .lookup_partners  (lookup_partners[6]),
    .lookup_slot      (lookup_slot[6]),
    .beat_valid       (beat_valid[6]),
    .beat_data        (beat_data[6]),
    .beat_buffer      (beat_buffer[6]),
    .beat_slot        (beat_slot[6]),
    .beat_index       (beat_index[6]),
    .beat_last        (beat_last[6]),
    .release_valid    (release_valid[6]),
    .release_buffer   (release_buffer[6])
  );

  mcc_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:22]),
    .scan_out         (scan_out[23:22]),
    .core_req_valid   (core7_req_valid),
    .core_req_ready   (core7_req_ready),
    .core_req_desc    (core7_req_desc[75:0]),
    .core_fill_valid  (core7_fill_valid),
    .core_fill_data   (core7_fill_data),
    .core_fill_mask   (core7_fill_mask),
    .core_fill_row    (core7_fill_row),
    .core_fill_credit (core7_fill_credit),
    .core_done_valid  (core7_done_valid),
    .core_done_phase  (core7_done_phase),
    .lookup_valid     (lookup_valid[7]),
    .lookup_ready     (lookup_ready[7]),
    .lookup_tile      (lookup_tile[7]),
    .lookup_phase     (lookup_phase[7]),
    .lookup_beats     (lookup_beats[7]),
    .lookup_partners  (lookup_partners[7]),
    .lookup_slot      (lookup_slot[7]),
    .beat_valid       (beat_valid[7]),
    .beat_data        (beat_data[7]),
    .beat_buffer      (beat_buffer[7]),
    .beat_slot        (beat_slot[7]),
    .beat_index       (beat_index[7]),
    .beat_last        (beat_last[7]),
    .release_valid    (release_valid[7]),
    .release_buffer   (release_buffer[7])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[7:0] = '0;

  // Lookup registers
  logic        table_lookup_valid;
  logic [7:0]  table_lookup_core;
  logic [34:0] table_lookup_tile;
  logic [1:0]  table_lookup_phase;
  logic [5:0]  table_lookup_beats;
  logic [7:0]  table_lookup_partners;
  logic [4:0]  table_lookup_slot;
  logic        table_lookup_done;

  mcc_lookup_arb u_lookup_arb (
    .clk             (clk),
    .rst_n           (table_rst_n),
    .scan_en         (scan_en),
    .slice_valid     (lookup_valid),
    .slice_ready     (lookup_ready),
    .slice_tile      (lookup_tile),
    .slice_phase     (lookup_phase),
    .slice_beats     (lookup_beats),
    .slice_partners  (lookup_partners),
    .slice_slot      (lookup_slot),
    .lookup_valid    (table_lookup_valid),
    .lookup_core     (table_lookup_core),
    .lookup_tile     (table_lookup_tile),
    .lookup_phase    (table_lookup_phase),
    .lookup_beats    (table_lookup_beats),
    .lookup_partners (table_lookup_partners),
    .lookup_slot     (table_lookup_slot),
    .lookup_done     (table_lookup_done)
  );

  // Time base and configuration
  logic            tick;
  logic            absent;
  logic [1:0]      config_valid;
  logic [1:0][15:0] config_data;
  logic [7:0]      timeout;
  logic [7:0]      merge_enable;

  mcc_timebase u_timebase (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .tick      (tick),
    .absent    (absent)
  );

  mcc_cfg u_cfg (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .write_valid  (config_valid),
    .write_data   (config_data),
    .timeout      (timeout),
    .merge_enable (merge_enable)
  );

  // Pending table
  logic            issue_valid;
  logic [3:0]      issue_tag;
  logic [34:0]     issue_tile;
  logic [5:0]      issue_beats;
  logic [7:0]      issue_mask;
  logic [7:0]      issue_buffer;
  logic [7:0][4:0] issue_slot;
  logic [1:0]      done_valid;
  logic [1:0][3:0] done_tag;

  mcc_pending u_pending (
    .clk             (clk),
    .rst_n           (table_rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (table_lookup_valid),
    .lookup_core     (table_lookup_core),
    .lookup_tile     (table_lookup_tile),
    .lookup_phase    (table_lookup_phase),
    .lookup_beats    (table_lookup_beats),
    .lookup_partners (table_lookup_partners),
    .lookup_slot     (table_lookup_slot),
    .lookup_done     (table_lookup_done),
    .timeout         (timeout),
    .merge_enable    (merge_enable),
    .tick            (tick),
    .absent          (absent),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_tile      (issue_tile),
    .issue_beats     (issue_beats),
    .issue_mask      (issue_mask),
    .issue_buffer    (issue_buffer),
    .issue_slot      (issue_slot)
  );

  // L2 request ports
  logic [1:0]      port_take;
  logic [1:0][9:0] port_outstanding;
  logic [1:0]      beat_returned;

  mcc_l2_req #(.PORT(0)) u_l2_req_0 (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_tile        (issue_tile),
    .issue_beats       (issue_beats),
    .issue_tag         (issue_tag),
    .other_outstanding (port_outstanding[1]),
    .take              (port_take[0]),
    .outstanding       (port_outstanding[0]),
    .beat_returned     (beat_returned[0]),
    .req_valid         (l2_0_req_valid),
    .req_ready         (l2_0_req_ready),
    .req_data          (l2_0_req_data)
  );

  mcc_l2_req #(.PORT(1)) u_l2_req_1 (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_tile        (issue_tile),
    .issue_beats       (issue_beats),
    .issue_tag         (issue_tag),
    .other_outstanding (port_outstanding[0]),
    .take              (port_take[1]),
    .outstanding       (port_outstanding[1]),
    .beat_returned     (beat_returned[1]),
    .req_valid         (l2_1_req_valid),
    .req_ready         (l2_1_req_ready),
    .req_data          (l2_1_req_data)
  );

  // L2 return ports. Header bits 39:11 are reserved and not read.
  logic [1:0]        channel_valid;
  logic [1:0][3:0]   channel_tag;
  logic [1:0][5:0]   channel_index;
  logic [1:0]        channel_last;
  logic [1:0][255:0] channel_data;

  mcc_l2_ret u_l2_ret_0 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (l2_0_ret_valid),
    .ret_hdr       (l2_0_ret_hdr[10:0]),
    .ret_data      (l2_0_ret_data),
    .ret_credit    (l2_0_ret_credit),
    .fetch_write   (port_take[0]),
    .fetch_tag     (issue_tag),
    .fetch_beats   (issue_beats),
    .beat_returned (beat_returned[0]),
    .config_valid  (config_valid[0]),
    .config_data   (config_data[0]),
    .done_valid    (done_valid[0]),
    .done_tag      (done_tag[0]),
    .out_valid     (channel_valid[0]),
    .out_tag       (channel_tag[0]),
    .out_index     (channel_index[0]),
    .out_last      (channel_last[0]),
    .out_data      (channel_data[0])
  );

  mcc_l2_ret u_l2_ret_1 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (l2_1_ret_valid),
    .ret_hdr       (l2_1_ret_hdr[10:0]),
    .ret_data      (l2_1_ret_data),
    .ret_credit    (l2_1_ret_credit),
    .fetch_write   (port_take[1]),
    .fetch_tag     (issue_tag),
    .fetch_beats   (issue_beats),
    .beat_returned (beat_returned[1]),
    .config_valid  (config_valid[1]),
    .config_data   (config_data[1]),
    .done_valid    (done_valid[1]),
    .done_tag      (done_tag[1]),
    .out_valid     (channel_valid[1]),
    .out_tag       (channel_tag[1]),
    .out_index     (channel_index[1]),
    .out_last      (channel_last[1]),
    .out_data      (channel_data[1])
  );

  // Crossbar
  mcc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (crossbar_rst_n),
    .scan_en       (scan_en),
    .channel_valid (channel_valid),
    .channel_tag   (channel_tag),
    .channel_index (channel_index),
    .channel_last  (channel_last),
    .channel_data  (channel_data),
    .issue_valid   (issue_valid),
    .issue_channel (port_take[1]),
    .issue_tag     (issue_tag),
    .issue_mask    (issue_mask),
    .issue_buffer  (issue_buffer),
    .issue_slot    (issue_slot),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_buffer   (beat_buffer),
    .beat_slot     (beat_slot),
    .beat_index    (beat_index),
    .beat_last     (beat_last)
  );

  // Pass-through bus
  mcc_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Check arming
  // Registers start random in gate-level runs, so the checks are armed after
  // four rst_n edges in a row, the minimum reset, as in the units below. The
  // count is kept in bits because a bit starts at 0 even from a random start.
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
  property pass_through_latency;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      pt_out === $past(pt_in, 2);
  endproperty

  assert property (pass_through_latency);

  // A beat reaches a column 1 to 3 tap register three edges after the port
  // register, and a column 0 tap register two edges after it.
  for (genvar s = 0; s < 8; s++) begin : gen_return_check
    localparam int DELAY = ((s % 4) == 0) ? 2 : 3;

    property return_latency;
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        beat_valid[s] |->
          ($past(u_l2_ret_0.forward, DELAY) && ($past(u_l2_ret_0.port_index, DELAY) == beat_index[s])
            && ($past(u_l2_ret_0.port_data_q, DELAY) == beat_data[s]))
          || ($past(u_l2_ret_1.forward, DELAY) && ($past(u_l2_ret_1.port_index, DELAY) == beat_index[s])
            && ($past(u_l2_ret_1.port_data_q, DELAY) == beat_data[s]));
    endproperty

    assert property (return_latency);
  end

endmodule
