// Builds the frames written into the hold buffer. Clear frames come whole
// from the header queue. An opened frame is its patched header beats, with
// the plaintext from the cipher spliced in at the lane where the security
// header began, followed by zero beats up to the padded length.
module open_back
  import open_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        layout_valid,
  input  layout_t     layout,
  output logic        layout_pop,

  input  logic        header_valid,
  input  beat_t       header_beat,
  output logic        header_pop,

  input  logic        out_valid,
  input  logic [63:0] out_data,
  output logic        out_ready,

  output logic        hold_valid,
  input  logic        hold_ready,
  output logic [63:0] hold_data,
  output logic        hold_last,
  output logic [3:0]  hold_bytes
);

  logic        running;
  logic [3:0]  header_left;     // header beats still to come, the merged one included
  logic [9:0]  words_left;
  logic [9:0]  beats_left;
  logic [63:16] carry;

  logic        merge;
  logic        need_header;
  logic        need_word;
  logic        advance;
  logic        last;
  logic [63:0] plain;
  logic [47:0] low;
  logic [63:0] spliced;

  assign merge       = layout.opened && header_left == 4'd1;
  assign need_header = !layout.opened || header_left != 4'd0;
  assign need_word   = layout.opened && header_left <= 4'd1 && words_left != 10'd0;

  assign advance = running &&
                   (!need_header || header_valid) &&
                   (!need_word || out_valid) &&
                   (!hold_valid || hold_ready);

  assign last = layout.opened ? beats_left == 10'd1 : header_beat.last;

  assign header_pop = advance && need_header;
  assign out_ready  = advance && need_word;
  assign layout_pop = advance && last;

  // plaintext spliced in after the header lanes
  assign plain   = need_word ? out_data : 64'd0;
  assign low     = merge ? header_beat.data[47:0] :
                   layout.lane6 ? carry[63:16] : {32'd0, carry[63:48]};
  assign spliced = layout.lane6 ? {plain[15:0], low[47:0]} : {plain[47:0], low[15:0]};

  always_ff @(posedge clk)
    if (rst) begin
      running    <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (hold_ready) hold_valid <= 1'b0;
      if (!running && layout_valid && !layout_pop) begin
        running     <= 1'b1;
        header_left <= layout.header_last + 1'b1;
        words_left  <= layout.words;
        beats_left  <= layout.out_beats;
      end
      if (advance) begin
        hold_valid <= 1'b1;
        if (header_left != 4'd0) header_left <= header_left - 1'b1;
        if (need_word) words_left <= words_left - 1'b1;
        beats_left <= beats_left - 1'b1;
        if (last) running <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (advance) begin
      carry      <= plain[63:16];
      hold_data  <= !layout.opened || header_left > 4'd1 ? header_beat.data : spliced;
      hold_last  <= last;
      hold_bytes <= !last ? 4'd8 :
                    {1'b0, layout.opened ? layout.out_last_bytes : header_beat.bytes} + 4'd1;
    end

endmodule
