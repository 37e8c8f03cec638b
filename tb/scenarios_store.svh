// One-word host frames held in the seal store while the line asks for XOFF

  // ------------------------------------------------------------------
  // Each host frame is 5 to 8 bytes, sent as a DATA, a LAST and a CRC word
  // with the next frame's DATA word right after the CRC. The malformed
  // default is clear, so every frame leaves on the line as it came once the
  // line partner releases XOFF. The second phase sends one frame with a bad
  // CRC, which must be dropped alone. It is drawn from the second half, whose
  // frames still wait in the engine's buffers after the release.

  localparam int  HELD_COUNT = 400;
  localparam real HELD_START_US = 2.0;
  localparam real HELD_RELEASE_US = 62.0;

  int held_seed = 1;

  function automatic byte unsigned held_draw(int phase, int index, int position);
    return tb_lib::payload_byte(32'h7000 + 1024 * phase + index, position, held_seed);
  endfunction

  function automatic tb_frame held_frame(int phase, int index);
    tb_frame f = new;
    f.data = new[5 + held_draw(phase, index, 100) % 4];
    foreach (f.data[k]) f.data[k] = held_draw(phase, index, k);
    f.no_gap = 1'b1;
    return f;
  endfunction

  // The scenario's own failures are printed past the harness's limit of 40,
  // since the model's scoreboard reports the same frames first.
  function automatic void held_fail(string message);
    if (h.errors >= 40) $display("ERROR [%s] %0t: %s", h.scenario, $realtime, message);
    h.fail(message);
  endfunction

  // The line output against the frames sent, in order. Each output frame is
  // looked for from the one after the last frame found, so the frames passed
  // over count as lost, and an output frame found nowhere in the rest of the
  // list (changed, bad or early) counts as wrong.
  task automatic held_check_output(string what, tb_frame wanted[$]);
    int next = 0;
    int right = 0;
    int wrong = 0;
    int lost = 0;
    int first_wrong = -1;

    foreach (h.line_output[i]) begin
      tb_frame out = h.line_output[i];
      int found = -1;
      for (int k = next; k < wanted.size() && found < 0; k++)
        if (!out.bad && out.data == wanted[k].data) found = k;
      if (found < 0) begin
        string state = "good";
        string place = "after the last one";
        if (out.bad) state = "bad";
        if (next < wanted.size()) place = $sformatf("%0d (%s) or a later one", next, tb_lib::hex_bytes(wanted[next].data));
        wrong++;
        if (first_wrong < 0) first_wrong = i;
        if (wrong <= 5)
          $display("[%s] %s: line frame %0d, %0d bytes %s, %s, is not frame %s", h.scenario, what, i, out.length(),
                   tb_lib::hex_bytes(out.data), state, place);
        continue;
      end
      if (found > next && lost < 5)
        $display("[%s] %s: frames %0d to %0d lost, line frame %0d is frame %0d", h.scenario, what, next, found - 1,
                 i, found);
      lost += found - next;
      right++;
      next = found + 1;
    end
    lost += wanted.size() - next;

    $display("[%s] %s: %0d frames left on the line, %0d as sent and in order, %0d wrong, %0d lost", h.scenario, what,
             h.line_output.size(), right, wrong, lost);
    if (wrong > 0) $display("[%s] %s: first wrong frame is line frame %0d", h.scenario, what, first_wrong);
    if (right != wanted.size() || wrong != 0)
      held_fail($sformatf("%s: %0d of %0d frames left as sent", what, right, wanted.size()));
  endtask

  // the forwarded count and every drop counter of the seal side
  task automatic held_check_counters(string what, int clear_frames, int crc_errors);
    int indices[] = '{COUNT_SEAL_CLEAR, 0, 1, 2, 3, 4, 5, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25};
    foreach (indices[i]) begin
      int value;
      int expected = indices[i] == COUNT_SEAL_CLEAR ? clear_frames : indices[i] == 0 ? crc_errors : 0;
      read_counter(indices[i], value);
      if (value != expected) held_fail($sformatf("%s: counter %0d is %0d, expected %0d", what, indices[i], value, expected));
    end
  endtask

  task automatic held_phase(int phase, int bad_at, int clear_total, int crc_total);
    tb_frame wanted[$];
    realtime start = $realtime;
    longint  paused_before = h.host.tx_paused_words;
    string   what = "all good";

    if (bad_at >= 0) what = $sformatf("bad CRC on frame %0d", bad_at);

    // line held from the start of the phase
    h.line.xoff_force = 1'b1;
    h.line_output.delete();
    #(HELD_START_US * 1.0e6);

    for (int i = 0; i < HELD_COUNT; i++) begin
      tb_frame f = held_frame(phase, i);
      f.crc_bad = i == bad_at;
      if (i != bad_at) wanted.push_back(f);
      h.host.send(f);
    end

    // release and drain
    #(start + HELD_RELEASE_US * 1.0e6 - $realtime);
    $display("[%s] %s: %0d of %0d frames sent by the host partner when the line released XOFF", h.scenario, what,
             HELD_COUNT - h.host.tx_backlog(), HELD_COUNT);
    h.line.xoff_force = 1'b0;
    h.drain();

    // the host link's flow control was used
    $display("[%s] %s: host partner under the engine's XOFF for %0d of its words", h.scenario, what,
             h.host.tx_paused_words - paused_before);
    if (h.host.tx_paused_words == paused_before) held_fail($sformatf("%s: the engine's XOFF never held the host partner", what));
    held_check_output(what, wanted);
    held_check_counters(what, clear_total, crc_total);
  endtask

  task automatic short_frames_xoff();
    int bad_at;
    void'($value$plusargs("seed=%d", held_seed));
    void'($value$plusargs("host_xoff_delay=%d", h.host.xoff_delay_words));
    bad_at = HELD_COUNT / 2 + {held_draw(1, 0, 200), held_draw(1, 0, 201)} % (HELD_COUNT / 2);
    h.keep_line_output = 1'b1;
    $display("[%s] seed %0d, host partner reacts %0d words after XOFF arrives, bad CRC on frame %0d of phase 2",
             h.scenario, held_seed, h.host.xoff_delay_words + 1, bad_at);

    // malformed host frames leave in the clear
    h.write(REG_SEAL_DEFAULT + 1, {20'd0, ACT_CLEAR, 10'd0});

    held_phase(0, -1, HELD_COUNT, 0);
    held_phase(1, bad_at, 2 * HELD_COUNT - 1, 1);
  endtask
