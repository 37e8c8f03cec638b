// Field-upgrade scenarios

  // ------------------------------------------------------------------
  // One sender split between two receivers. The peer seals group A with
  // consecutive sequence numbers and sends every second one to the engine
  // (receiver A) and the others to receiver B, a model instance of its own
  // with a replay entry for the same sender and group. A's frames are then
  // reordered to the window's edges, so that the window is seen to count the
  // group's numbers and not A's packets.
  //
  // In strict turns A holds every second number, so a frame W / 2 - 1 of A's
  // own packets behind its mark is W - 2 numbers behind and accepted, and one
  // W / 2 packets behind is W numbers behind and dropped as too old. Once, B
  // has nothing to send and A takes two numbers in a row (W + 5 and W + 6).
  // Only that makes an odd distance possible at A, and with it a frame exactly
  // W - 1 numbers behind, which is accepted although it is W / 2 of A's own
  // packets behind.

  localparam int SPLIT_BYTES = 128;
  localparam int SPLIT_NO_CLAIM = -1;

  typedef enum int {SPLIT_ACCEPT, SPLIT_OLD, SPLIT_DUPLICATE} split_outcome_t;

  chandle       receiver_b;
  byte unsigned receiver_b_in[16384];
  byte unsigned receiver_b_out[16384];

  int      split_sealed;
  tb_frame split_frame[int];     // A's frames by sequence number
  bit      a_received[int];
  bit      a_accepted[int];
  int      a_mark;
  bit      b_accepted[int];
  int      b_mark;
  int      b_frames;

  // the plan of A's line, one entry per frame sent
  int             split_plan_number[$];
  split_outcome_t split_plan_outcome[$];
  int             split_plan_distance[$];
  int             split_plan_own[$];
  bit             split_plan_last[$];   // the frames up to here go back to back, then are checked

  function automatic void split_plan(int number, split_outcome_t outcome, int distance = SPLIT_NO_CLAIM,
                               int own = SPLIT_NO_CLAIM, bit last = 1'b1);
    split_plan_number.push_back(number);
    split_plan_outcome.push_back(outcome);
    split_plan_distance.push_back(distance);
    split_plan_own.push_back(own);
    split_plan_last.push_back(last);
  endfunction

  // frames that advance the mark, with neighbouring pairs swapped
  function automatic void split_plan_run(int first, int last);
    for (int number = first; number <= last; number += 4)
      if (number + 2 <= last) begin
        split_plan(number + 2, SPLIT_ACCEPT, SPLIT_NO_CLAIM, SPLIT_NO_CLAIM, 1'b0);
        split_plan(number, SPLIT_ACCEPT, SPLIT_NO_CLAIM, SPLIT_NO_CLAIM, number + 4 > last);
      end else split_plan(number, SPLIT_ACCEPT);
  endfunction

  function automatic void receiver_b_write(logic [15:0] address, logic [31:0] data);
    h.tse_model_reg_write(receiver_b, 32'(address), data);
  endfunction

  // receive side of group A only: open rule, key in slot 0, replay entry of the peer
  function automatic void receiver_b_setup();
    bit [103:0] key = open_a.lookup_key();
    bit [127:0] subkey = tb_lib::aes256_encrypt(KEY_A0, '0);
    int unsigned row = tb_lib::crc32_key(key);
    receiver_b = h.tse_model_new(WINDOW);
    receiver_b_write(REG_SEALED_PORT, 32'(h.sealed_port));
    for (int i = 0; i < 4; i++) receiver_b_write(REG_CT_KEY + 16'(i), 32'(key >> (32 * i)));
    receiver_b_write(REG_CT_ACTION, {19'd0, 1'b1, ACT_SEAL, 10'(GROUP_A)});
    receiver_b_write(REG_CT_CMD, {CT_WRITE, 11'd0, 1'b1, 7'd0, 9'(row)});
    for (int i = 0; i < 8; i++) receiver_b_write(REG_KEY_STAGE + 16'(i), KEY_A0[32*i +: 32]);
    for (int i = 0; i < 4; i++) receiver_b_write(REG_KEY_STAGE + 16'(8 + i), subkey[32*i +: 32]);
    receiver_b_write(REG_EPOCH_CMD, {EPOCH_INSTALL, 17'd0, 1'b0, 10'(GROUP_A)});
    receiver_b_write(REG_RP_MARK_LO, 32'd0);
    receiver_b_write(REG_RP_MARK_HI, 32'd0);
    receiver_b_write(REG_RP_SENDER_LO, h.peer_sender[31:0]);
    receiver_b_write(REG_RP_SENDER_HI, {16'd0, h.peer_sender[47:32]});
    receiver_b_write(REG_RP_GROUP, 32'(GROUP_A));
    receiver_b_write(REG_RP_CMD, {RP_INIT, 16'd0, 12'(ENTRY_A)});
  endfunction

  function automatic int split_number_of(tb_frame frame);
    int offset = tb_lib::security_header_offset(frame.data, h.sealed_port);
    bit [47:0] number = '0;
    if (offset < 0) return -1;
    for (int i = 0; i < 6; i++) number = {number[39:0], frame.data[offset + 18 + i]};
    return int'(number);
  endfunction

  // B takes its frames in order, and every one must open
  function automatic void receiver_b_frame(tb_frame frame, int number);
    int result, out_length;
    foreach (frame.data[i]) receiver_b_in[i] = frame.data[i];
    result = h.tse_model_line_frame(receiver_b, receiver_b_in, frame.length(), -1, receiver_b_out, out_length);
    if (result != -1) h.fail($sformatf("split_sender: receiver B dropped number %0d (counter %0d)", number, result));
    b_accepted[number] = 1'b1;
    b_mark = number;
    b_frames++;
  endfunction

  // the peer's next number of group A, for receiver A or B
  function automatic void split_seal(bit to_a);
    tb_frame frame = h.line_frame(open_a, payload_for(SPLIT_BYTES));
    int number = split_number_of(frame);
    if (number != split_sealed + 1)
      h.fail($sformatf("split_sender: the peer sealed number %0d after %0d", number, split_sealed));
    split_sealed = number;
    if (to_a) split_frame[number] = frame;
    else receiver_b_frame(frame, number);
  endfunction

  // A's frames in (number, a_mark]
  function automatic int split_own_behind(int number);
    int count = 0;
    foreach (a_received[n]) if (n > number && n <= a_mark) count++;
    return count;
  endfunction

  // bit i of an entry's bitmap: mark - i accepted
  function automatic logic [127:0] split_window_bits(const ref bit accepted[int], input int mark);
    logic [127:0] bits = '0;
    for (int i = 0; i < WINDOW; i++) bits[i] = accepted.exists(mark - i);
    return bits;
  endfunction

  function automatic string split_outcome_name(split_outcome_t outcome);
    return outcome == SPLIT_ACCEPT ? "accepted" : outcome == SPLIT_OLD ? "behind the window" : "duplicate";
  endfunction

  task automatic split_sender();
    int half = WINDOW / 2;
    int batch_start = 0;
    int delivered_before, old_before, duplicates_before, old_count, duplicate_count;
    int expect_delivered, expect_old, expect_duplicates;
    int totals[3];
    logic [31:0] data, b_read_mark, b_opened;
    logic [127:0] bitmap, expected;
    receiver_b_setup();

    // numbers 1 to W + 4 in strict turns (A odd, B even), then B misses a turn
    for (int j = 0; j <= half + 1; j++) begin
      split_seal(1'b1);
      split_seal(1'b0);
    end
    split_seal(1'b1);
    split_seal(1'b1);
    for (int k = 1; k <= half; k++) begin
      split_seal(1'b0);
      split_seal(1'b1);
    end

    // strict turns: mark W + 1, then the edges in A's own packets
    split_plan_run(5, WINDOW + 1);
    split_plan(3, SPLIT_ACCEPT, WINDOW - 2, half - 1);
    split_plan(1, SPLIT_OLD, WINDOW, half);
    split_plan(3, SPLIT_DUPLICATE, WINDOW - 2, half - 1);
    split_plan(WINDOW + 1, SPLIT_DUPLICATE, 0, 0);
    split_plan(half + 1, SPLIT_DUPLICATE, half, half / 2);

    // one more frame, and an accepted number falls out of the window as too old, not duplicate
    split_plan(WINDOW + 3, SPLIT_ACCEPT);
    split_plan(3, SPLIT_OLD, WINDOW, half);
    split_plan(1, SPLIT_OLD, WINDOW + 2, half + 1);

    // after the missed turn A holds even numbers, with W + 5 held back
    split_plan_run(WINDOW + 6, 2 * WINDOW + 4);
    split_plan(WINDOW + 5, SPLIT_ACCEPT, WINDOW - 1, half);
    split_plan(WINDOW + 5, SPLIT_DUPLICATE, WINDOW - 1, half);
    split_plan(WINDOW + 3, SPLIT_OLD, WINDOW + 1, half + 1);

    // a copy right behind its original meets the entry's update in flight
    split_plan(2 * WINDOW + 6, SPLIT_ACCEPT, SPLIT_NO_CLAIM, SPLIT_NO_CLAIM, 1'b0);
    split_plan(2 * WINDOW + 6, SPLIT_DUPLICATE, 0, 0);
    split_plan(WINDOW + 6, SPLIT_OLD, WINDOW, half);
    split_plan(WINDOW + 8, SPLIT_DUPLICATE, WINDOW - 2, half - 1);

    foreach (split_plan_number[i]) begin
      int number = split_plan_number[i];
      split_outcome_t outcome = split_plan_outcome[i];
      tb_frame copy = new;

      // the distances are those claimed, so the plan cannot drift from the edges
      if (!split_frame.exists(number)) h.fail($sformatf("split_sender: number %0d is not one of A's", number));
      if (split_plan_distance[i] != SPLIT_NO_CLAIM && a_mark - number != split_plan_distance[i])
        h.fail($sformatf("split_sender: number %0d is %0d behind mark %0d, planned %0d", number, a_mark - number,
                         a_mark, split_plan_distance[i]));
      if (split_plan_own[i] != SPLIT_NO_CLAIM && split_own_behind(number) != split_plan_own[i])
        h.fail($sformatf("split_sender: number %0d is %0d of A's packets behind, planned %0d", number,
                         split_own_behind(number), split_plan_own[i]));
      if (planted("split_sender") && split_plan_distance[i] == WINDOW) outcome = SPLIT_ACCEPT;
      if (split_plan_distance[i] != SPLIT_NO_CLAIM)
        $display("[split_sender] number %0d, %0d behind mark %0d (%0d of A's packets): %s", number,
                 split_plan_distance[i], a_mark, split_plan_own[i], split_outcome_name(outcome));

      if (i == batch_start) begin
        h.sync_model();
        delivered_before = h.delivered[1];
        read_counter(45, old_before);
        read_counter(46, duplicates_before);
        expect_delivered = 0;
        expect_old = 0;
        expect_duplicates = 0;
      end
      copy.data = split_frame[number].data;
      copy.tag = split_frame[number].tag;
      h.line.send(copy);
      lines_sent++;
      totals[outcome]++;
      a_received[number] = 1'b1;
      case (outcome)
        SPLIT_ACCEPT: begin
          expect_delivered++;
          a_accepted[number] = 1'b1;
          if (number > a_mark) a_mark = number;
        end
        SPLIT_OLD: expect_old++;
        default: expect_duplicates++;
      endcase

      // A dropped frame leaves nothing to wait for, so the drain can end before its counter moves.
      if (split_plan_last[i]) begin
        h.drain();
        #(5.0e6);
        read_counter(45, old_count);
        read_counter(46, duplicate_count);
        if (h.delivered[1] - delivered_before != expect_delivered || old_count - old_before != expect_old
            || duplicate_count - duplicates_before != expect_duplicates)
          h.fail($sformatf("split_sender: up to number %0d: %0d delivered, %0d behind the window, %0d duplicate; expected %0d, %0d and %0d",
                           number, h.delivered[1] - delivered_before, old_count - old_before,
                           duplicate_count - duplicates_before, expect_delivered, expect_old, expect_duplicates));
        batch_start = i + 1;
      end
    end

    // the engine's entry: half of its window is B's numbers, never set at A
    h.write(REG_RP_CMD, {RP_READ, 16'd0, 12'(ENTRY_A)});
    h.read(REG_RP_READ, data);
    if (int'(data) != a_mark) h.fail($sformatf("split_sender: A's mark reads %0d, expected %0d", data, a_mark));
    bitmap = '0;
    for (int i = 0; i < WINDOW / 32; i++) begin
      h.read(REG_RP_BITMAP + 16'(i), data);
      bitmap[32*i +: 32] = data;
    end
    expected = split_window_bits(a_accepted, a_mark);
    if (bitmap != expected)
      h.fail($sformatf("split_sender: A's bitmap reads %h, expected %h", bitmap, expected));

    // B opened every one of its numbers, and its entry holds them
    receiver_b_write(REG_RP_CMD, {RP_READ, 16'd0, 12'(ENTRY_A)});
    b_read_mark = h.tse_model_reg_read(receiver_b, 32'(REG_RP_READ));
    for (int i = 0; i < WINDOW / 32; i++)
      bitmap[32*i +: 32] = h.tse_model_reg_read(receiver_b, 32'(REG_RP_BITMAP) + 32'(i));
    b_opened = h.tse_model_reg_read(receiver_b, 32'(REG_COUNTER) + COUNT_OPENED);
    expected = split_window_bits(b_accepted, b_mark);
    if (int'(b_read_mark) != b_mark || bitmap != expected || int'(b_opened) != b_frames)
      h.fail($sformatf("split_sender: receiver B opened %0d of %0d, mark %0d (expected %0d), bitmap %h (expected %h)",
                       b_opened, b_frames, b_read_mark, b_mark, bitmap, expected));

    $display("[split_sender] window %0d: A %0d accepted, %0d behind the window, %0d duplicate, mark %0d; B %0d opened in order, mark %0d",
             WINDOW, totals[SPLIT_ACCEPT], totals[SPLIT_OLD], totals[SPLIT_DUPLICATE], a_mark, b_frames, b_mark);
  endtask
