// Crossbar tap of one slice: its fetch record, the tag compare and the tap register
module mcc_xbar_tap (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 record_write,
  input  logic                 record_channel,
  input  logic [3:0]           record_tag,
  input  logic                 record_buffer,
  input  logic [4:0]           record_slot,

  input  logic [1:0]           channel_valid,
  input  logic [1:0][3:0]      channel_tag,
  input  logic [1:0][5:0]      channel_index,
  input  logic [1:0]           channel_last,
  input  logic [1:0][255:0]    channel_data,

  output logic                 beat_valid,
  output logic [255:0]         beat_data,
  output logic                 beat_buffer,
  output logic [4:0]           beat_slot,
  output logic [5:0]           beat_index,
  output logic                 beat_last
);

  // Reset stage 3
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Record of the fetch in flight to this slice
  logic       record_valid_q;
  logic       record_channel_q;
  logic [3:0] record_tag_q;
  logic       record_buffer_q;
  logic [4:0] record_slot_q;

  logic [1:0] tag_hit;
  logic       match;
  logic       match_last;

  for (genvar k = 0; k < 2; k++) begin : gen_hit
    assign tag_hit[k] = record_valid_q && channel_valid[k] && (channel_tag[k] == record_tag_q);
  end

  // The data select comes from the record, so only the valid waits for the compare.
  assign match      = record_channel_q ? tag_hit[1] : tag_hit[0];
  assign match_last = match && (record_channel_q ? channel_last[1] : channel_last[0]);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      record_valid_q <= 1'b0;
    end else if (record_write) begin
      record_valid_q <= 1'b1;
    end else if (match_last) begin
      record_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      record_channel_q <= record_channel;
      record_tag_q     <= record_tag;
      record_buffer_q  <= record_buffer;
      record_slot_q    <= record_slot;
    end
  end

  // Tap register
  logic tap_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= match;
    end
  end

  mcc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (match),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    beat_data   <= record_channel_q ? channel_data[1] : channel_data[0];
    beat_index  <= record_channel_q ? channel_index[1] : channel_index[0];
    beat_last   <= record_channel_q ? channel_last[1] : channel_last[0];
    beat_buffer <= record_buffer_q;
    beat_slot   <= record_slot_q;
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
  property one_channel;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      $onehot0(tag_hit);
  endproperty

  property record_free_at_write;
    @(posedge clk) disable iff (!checks_armed || reset_n_q !== 1'b1)
      record_write |-> !record_valid_q;
  endproperty

  assert property (one_channel);
  assert property (record_free_at_write);

endmodule
