// Builds the frames written into the hold buffer. Clear frames come whole
// from the header queue. An opened frame is its patched header beats, with
// the plaintext from the cipher spliced in at the lane where the security
// header began, followed by zero beats up to the padded length. Beats leave
// through a two-entry skid, so the hold buffer's ready never reaches the
// advance decision.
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

  // Running is kept in four copies, one each for the control, the carry and
  // the two halves of the built beat, so each advance enable drives a
  // quarter of the loads.
  (* keep *) logic [3:0] running;
  logic [3:0]  header_left;     // header beats still to come, the merged one included
  logic [9:0]  words_left;
  logic [9:0]  beats_left;
  logic [63:16] carry;
  logic        need_header;
  logic        need_word;
  logic        merge;
  logic        whole;           // a header or clear beat passed unchanged

  logic        start;
  logic        flow;
  logic [3:0]  advance_copy;
  logic        advance;
  logic [68:0] built;
  logic        last;
  logic [3:0]  header_left_next;
  logic [9:0]  words_left_next;
  logic [9:0]  beats_left_next;
  logic        final_beat;
  logic [63:0] plain;
  logic [47:0] low;
  logic [63:0] spliced;

  // built beat, waiting for the skid
  logic        staged;
  logic [68:0] staged_beat;

  // skid entries
  logic        room;
  logic        spare_valid;
  logic [68:0] spare_beat;
  logic        move;
  logic        take;

  assign start = !running[0] && layout_valid && !layout_pop;

  assign flow = (!need_header || header_valid) &&
                (!need_word || out_valid) &&
                (!staged || room);

  assign advance_copy = running & {4{flow}};
  assign advance      = advance_copy[0];

  assign last = layout.opened ? final_beat : header_beat.last;

  assign header_pop = advance && need_header;
  assign out_ready  = advance && need_word;
  assign layout_pop = advance && last;

  // plaintext spliced in after the header lanes
  assign plain   = need_word ? out_data : 64'd0;
  assign low     = merge ? header_beat.data[47:0] :
                   layout.lane6 ? carry[63:16] : {32'd0, carry[63:48]};
  assign spliced = layout.lane6 ? {plain[15:0], low[47:0]} : {plain[47:0], low[15:0]};

  // position after this cycle, to keep the needs and the last beat registered
  always_comb begin
    header_left_next = header_left;
    words_left_next  = words_left;
    beats_left_next  = beats_left;
    if (start) begin
      header_left_next = layout.header_last + 1'b1;
      words_left_next  = layout.words;
      beats_left_next  = layout.out_beats;
    end else if (advance) begin
      if (header_left != 4'd0) header_left_next = header_left - 1'b1;
      if (need_word) words_left_next = words_left - 1'b1;
      beats_left_next = beats_left - 1'b1;
    end
  end

  (* keep *) always_ff @(posedge clk)
    if (rst)                  running <= '0;
    else if (start)           running <= '1;
    else if (advance && last) running <= '0;

  always_ff @(posedge clk)
    if (rst) begin
      staged      <= 1'b0;
      need_header <= 1'b0;
      need_word   <= 1'b0;
      merge       <= 1'b0;
      whole       <= 1'b0;
    end else begin
      if (take)    staged <= 1'b0;
      if (advance) staged <= 1'b1;
      need_header <= !layout.opened || header_left_next != 4'd0;
      need_word   <= layout.opened && header_left_next <= 4'd1 && words_left_next != 10'd0;
      merge       <= layout.opened && header_left_next == 4'd1;
      whole       <= !layout.opened || header_left_next > 4'd1;
    end

  always_ff @(posedge clk) begin
    header_left <= header_left_next;
    words_left  <= words_left_next;
    beats_left  <= beats_left_next;
    final_beat  <= beats_left_next == 10'd1;
  end

  assign built = {whole ? header_beat.data : spliced,
                  last,
                  !last ? 4'd8 :
                  {1'b0, layout.opened ? layout.out_last_bytes : header_beat.bytes} + 4'd1};

  always_ff @(posedge clk) begin
    if (advance_copy[1]) carry <= plain[63:16];
    if (advance_copy[2]) staged_beat[68:34] <= built[68:34];
    if (advance_copy[3]) staged_beat[33:0] <= built[33:0];
  end

  // skid, as in the bus stages: room is a register, and the spare takes the
  // beat that arrives while the port entry is stalled
  assign move = !hold_valid || hold_ready;
  assign take = staged && room;

  always_ff @(posedge clk)
    if (rst) begin
      hold_valid  <= 1'b0;
      spare_valid <= 1'b0;
      room        <= 1'b0;
    end else begin
      if (move) begin
        hold_valid  <= spare_valid || take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
      room <= move ? 1'b1 : !(spare_valid || take);
    end

  // The port entry and the spare are loaded in two halves, each under its
  // own copy of hold_valid, to halve the load on the hold buffer's ready.
  logic [68:0] port_beat;

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int LOW  = h * 35;
    localparam int HIGH = h == 0 ? 34 : 68;

    (* keep *) logic held;
    logic            move_half;

    (* keep *) always_ff @(posedge clk)
      if (rst)       held <= 1'b0;
      else if (move) held <= spare_valid || take;

    assign move_half = !held || hold_ready;

    always_ff @(posedge clk) begin
      if (move_half) port_beat[HIGH:LOW] <= spare_valid ? spare_beat[HIGH:LOW] : staged_beat[HIGH:LOW];
      if (!move_half && take) spare_beat[HIGH:LOW] <= staged_beat[HIGH:LOW];
    end
  end

  assign {hold_data, hold_last, hold_bytes} = port_beat;

endmodule
