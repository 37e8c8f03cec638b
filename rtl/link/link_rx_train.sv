// Receive lane training. All nine DELAYFs are stepped together over every
// tap, and one shared updater walks a ring of per-lane records during each
// settle time to keep the longest run of taps on which the training cycle
// repeats cleanly. The lanes are moved to the middle of their runs, then the
// word boundary of each lane in turn is slipped one bit at a time until it
// shows the T, T, T, M bit pattern. Lanes are deskewed by whole words until
// M falls in the same word on all nine, and the receiver locks after 64
// further clean training cycles.
module link_rx_train
  import tse_pkg::*;
#(
  parameter int LOCK_DWELL = 256,
  parameter int TAPS = 128
) (
  input  logic            clk,
  input  logic [2:0]      rst,
  input  logic [8:0][3:0] lane_bits,
  output logic [8:0]      delay_loadn,
  output logic [8:0]      delay_move,
  output logic            delay_direction,
  output logic            locked,
  output logic [31:0]     word,
  output logic [3:0]      code,
  output logic            word_t,
  output logic            word_m
);

  localparam int LANES = 9;
  localparam int FRAME_LANE = 8;
  localparam int SETTLE = 16;
  localparam int ALIGN_WINDOW = 8;
  localparam int ALIGN_TRIES = 8;
  localparam int VERIFY_CYCLES = 64;
  localparam int CW = $clog2(LOCK_DWELL + SETTLE) + 1;

  // patterns in UI order, bit t = UI t
  localparam logic [3:0] PATTERN_T = 4'b0011;
  localparam logic [3:0] PATTERN_M = 4'b0111;

  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_DWELL, S_STEP, S_LAST_TAP, S_MIDDLE, S_CENTER_LOAD, S_CENTER_MOVE,
    S_ALIGN_SETTLE, S_ALIGN_CHECK, S_DESKEW, S_VERIFY, S_LOCKED
  } state_t;

  localparam int STATES = int'(S_LOCKED) + 1;

  // The sequence is one-hot, one flag per state_t value, so every enable
  // and exit below takes one input per state rather than a decode.
  logic [STATES-1:0] state;
  logic        done;
  logic [3:0]  lane;
  logic        framing;
  logic [7:0]  tap;
  logic [3:0]  tries;
  logic [1:0]  phase;

  // The word boundary is slipped in the fabric, from the last two IDDRX2F
  // words, rather than with the IDDRX2F ALIGNWD input. That keeps every one
  // of the four bit positions reachable whatever step ALIGNWD takes.
  logic [8:0][3:0] raw;
  logic [8:0][3:0] sample;
  logic [8:0][3:0] hist1;
  logic [8:0][3:0] hist2;
  logic [8:0][3:0] hist3;
  logic [8:0][3:0] hist4;

  // Each lane keeps its slip one-cold, and the four shifted copies of its
  // word are registers whose synchronous reset clears all but the chosen
  // one, so the selection is a four-input OR. The copies are formed a stage
  // ahead from the IDDRX2F word and raw, which are the two words that the
  // copies then stand for. A new slip therefore reaches sample one cycle
  // later than a direct selection would, inside the alignment settle time.
  logic [8:0][3:0]       slip_off;
  logic [8:0][3:0][3:0]  shifted;

  always_ff @(posedge clk) begin
    raw <= lane_bits;
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < 4; k++)
        if (slip_off[i][k]) shifted[i][k] <= '0;
        else                shifted[i][k] <= 4'({lane_bits[i], raw[i]} >> k);
    for (int i = 0; i < LANES; i++)
      sample[i] <= shifted[i][0] | shifted[i][1] | shifted[i][2] | shifted[i][3];
    hist1    <= sample;
    hist2    <= hist1;
    hist3    <= hist2;
    hist4    <= hist3;
  end

  // repeat check of every lane, registered
  logic [8:0] repeat_ok;

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++)
      repeat_ok[i] <= (i == FRAME_LANE) ? (sample[i][2:0] == hist4[i][2:0]) : (sample[i] == hist4[i]);

  // the lane under alignment
  logic [3:0] sel;

  always_ff @(posedge clk)
    sel <= sample[lane];

  function automatic logic is_t(input logic [3:0] bits, input logic frame_lane);
    return frame_lane ? (bits[2:0] == PATTERN_T[2:0]) : (bits == PATTERN_T);
  endfunction

  function automatic logic is_m(input logic [3:0] bits);
    return bits == PATTERN_M;
  endfunction

  // The three words before sel are kept only as their classes, each found
  // once as the word leaves sel. A class is made with the framing flag of
  // its own cycle, which can differ from the flag of the check only in the
  // three cycles after a lane change, and every lane change is followed by
  // a full alignment settle time.
  logic [3:1] word_ok;
  logic [3:1] word_is_m;
  logic       sel_ok;
  logic       pattern_next;

  assign sel_ok = is_t(sel, framing) || is_m(sel);

  always_ff @(posedge clk) begin
    word_ok   <= {word_ok[2:1], sel_ok};
    word_is_m <= {word_is_m[2:1], is_m(sel)};
  end

  assign pattern_next = sel_ok && (&word_ok) &&
                        ({2'd0, is_m(sel)} + {2'd0, word_is_m[1]} + {2'd0, word_is_m[2]} + {2'd0, word_is_m[3]} == 3'd1);

  // good is aligned and the pattern test of the last four words, registered
  // from the next values of both, and aligned follows good during the check
  logic aligned;
  logic aligned_next;
  logic good;

  always_ff @(posedge clk)
    good <= aligned_next && pattern_next;

  // Ring of per-lane search records. A turn shifts every record one place
  // toward the head and writes the head back at the tail through the one
  // updater, so nine turns visit every lane once and leave the ring as it
  // was. During centring, the run length field holds the moves still owed.
  logic [8:0]      fail;
  logic [8:0]      pass;
  logic [8:0][7:0] run_start;
  logic [8:0][7:0] run_length;
  logic [8:0][7:0] best_start;
  logic [8:0][7:0] best_length;
  logic [8:0]      turn;
  logic [8:0]      head_lane;
  logic            owed;

  // turn only ever holds a run of ones from bit 0, so its last turn is
  // found from two bits rather than a nine-bit compare
  logic last_turn;

  assign last_turn = turn[0] && !turn[1];

  // A turn (turn[0] or S_CENTER_MOVE) and S_LOAD each enable every record
  // of the ring, so both are registered from the next state and copied,
  // one copy for each half of each record field and one for the rest. The
  // slips, the lane skews and the search bookkeeping take two more copies
  // of the S_LOAD flag.
  localparam int RING_COPIES = 9;

  logic [STATES-1:0]      state_next;
  logic [8:0]             turn_next;
  logic [RING_COPIES-1:0] turning;
  logic [RING_COPIES-1:0] loading;
  logic                   slip_clear;
  logic                   skew_clear;

  // A run can only grow to the best length, so the compare is an equality.
  // Both compares of the head record are made a turn ahead, on the record
  // that moves to the head, which keeps them off the path into the sequence.
  // The sums that the updater writes are made a turn ahead in the same way.
  logic       run_empty;
  logic       longer;
  logic [7:0] length_plus;
  logic [7:0] length_minus;
  logic [7:0] middle;

  always_ff @(posedge clk)
    if (loading[8]) begin
      run_empty    <= 1'b1;
      longer       <= 1'b1;
      length_plus  <= 8'd1;
      length_minus <= '1;
      middle       <= '0;
    end else if (turning[8]) begin
      run_empty    <= (run_length[1] == 8'd0);
      longer       <= (run_length[1] == best_length[1]);
      length_plus  <= run_length[1] + 1'b1;
      length_minus <= run_length[1] - 1'b1;
      middle       <= best_start[1] + {1'b0, best_length[1][7:1]};
    end

  assign owed = !run_empty;

  logic [7:0] start_next;
  logic [7:0] length_next;
  logic [7:0] best_start_next;
  logic [7:0] best_length_next;

  always_comb begin
    start_next       = run_start[0];
    length_next      = run_length[0];
    best_start_next  = best_start[0];
    best_length_next = best_length[0];

    if (state[S_MIDDLE]) begin
      length_next = middle;
    end else if (state[S_CENTER_MOVE]) begin
      if (owed) length_next = length_minus;
    end else if (pass[0]) begin
      if (run_empty) start_next = tap;
      length_next = length_plus;
      if (longer) begin
        best_length_next = length_plus;
        best_start_next  = run_empty ? tap : run_start[0];
      end
    end else begin
      length_next = '0;
    end
  end

  logic [3:0][8:0][7:0] ring;
  logic [3:0][8:0][7:0] ring_shifted;

  assign ring_shifted = {{best_length_next, best_length[8:1]}, {best_start_next, best_start[8:1]},
                         {length_next, run_length[8:1]}, {start_next, run_start[8:1]}};

  for (genvar field = 0; field < 4; field++) begin : g_ring
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int FIRST = half * 5;
      localparam int LAST  = half ? 8 : 4;

      always_ff @(posedge clk)
        if (loading[2*field + half])      ring[field][LAST:FIRST] <= '0;
        else if (turning[2*field + half]) ring[field][LAST:FIRST] <= ring_shifted[field][LAST:FIRST];
    end
  end

  assign {best_length, best_start, run_length, run_start} = ring;

  // deskew: the latest lane sets the word, earlier lanes wait up to two words
  logic [8:0]      m_now;
  logic [8:0][1:0] m_phase;
  logic [8:0]      skew_none;
  logic [8:0]      skew1_off;
  logic [8:0]      skew2_off;
  logic            skew_ok;
  logic [1:0]      skew_ref;

  always_comb
    for (int i = 0; i < LANES; i++) m_now[i] = is_m(sample[i]);

  // The lane tests, the candidate test and the choice are registered in
  // turn. The phases are settled after the first four deskew cycles, and the
  // choice follows three cycles later, before the deskew ends.
  logic [3:0][8:0] lane_late;
  logic [3:0][8:0] lane_anchor;
  logic [3:0]      candidate_ok;

  always_ff @(posedge clk)
    for (int candidate = 0; candidate < 4; candidate++)
      for (int i = 0; i < LANES; i++) begin
        lane_late[candidate][i]   <= (2'(candidate) - m_phase[i] == 2'd3);
        lane_anchor[candidate][i] <= (2'(candidate) == m_phase[i]);
      end

  always_ff @(posedge clk)
    for (int candidate = 0; candidate < 4; candidate++)
      candidate_ok[candidate] <= !(|lane_late[candidate]) && (|lane_anchor[candidate]);

  always_ff @(posedge clk) begin
    skew_ok  <= |candidate_ok;
    skew_ref <= '0;
    for (int candidate = 3; candidate >= 0; candidate--)
      if (candidate_ok[candidate]) skew_ref <= 2'(candidate);
  end

  // Assembled word. The one- and two-word delays are copies of hist1 and
  // hist2 that their synchronous reset clears unless the lane takes them, so
  // each bit is one LUT4. They follow a new skew a cycle late, which the
  // verification start-up hides.
  logic [8:0][3:0] late1;
  logic [8:0][3:0] late2;
  logic [8:0][3:0] lane_out;

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      if (skew1_off[i]) late1[i] <= '0;
      else              late1[i] <= sample[i];
      if (skew2_off[i]) late2[i] <= '0;
      else              late2[i] <= hist1[i];
    end

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_out[i] = (sample[i] & {4{skew_none[i]}}) | late1[i] | late2[i];

  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) word[8*t+i] <= lane_out[i][t];
      code[t] <= lane_out[FRAME_LANE][t];
    end

  // T and M words are recognised lane by lane as the word is assembled, and
  // the nine results are combined a cycle later, so word_t and word_m follow
  // word by one cycle without a 36-bit compare. The decoder takes them too.
  logic [8:0] lane_t;
  logic [8:0] lane_m;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_t[i] <= (i == FRAME_LANE) ? (lane_out[i][2:0] == PATTERN_T[2:0]) : (lane_out[i] == PATTERN_T);
      lane_m[i] <= (lane_out[i] == PATTERN_M);
    end
    word_t <= &lane_t;
    word_m <= &lane_m;
  end

  // verification of the assembled training cycle
  logic [1:0] since_m;
  logic       seen_m;
  logic [6:0] m_words;
  logic       settled;

  // The counts that end the alignment and the verification are compared a
  // cycle ahead. Both settle at least four cycles before they are read, and
  // framing stands for the last lane, which is the framing lane.
  logic tries_last;
  logic m_last;

  always_ff @(posedge clk) begin
    tries_last <= (tries == 4'(ALIGN_TRIES - 1));
    m_last     <= (m_words == 7'(VERIFY_CYCLES - 1));
  end

  // The verification reads seen_m and since_m only as two flags, an M that
  // would come early and an M that is due, and S_VERIFY only together with
  // settled, so all three are registered a cycle ahead. The M is due after
  // the third counted T word.
  logic m_early;
  logic m_due;
  logic checking;
  logic t_counted;

  assign t_counted = checking && !word_m && word_t && !m_due;

  always_ff @(posedge clk)
    if (state[S_DESKEW] && done) begin
      m_early <= 1'b0;
      m_due   <= 1'b0;
    end else if (checking && word_m) begin
      m_early <= 1'b1;
      m_due   <= 1'b0;
    end else if (t_counted) begin
      m_early <= seen_m && (since_m < 2'd2);
      m_due   <= seen_m && (since_m == 2'd2);
    end

  // a T word is still training, anything else is a fault
  logic word_wrong;
  logic word_final;
  logic verify_fault;
  logic verify_lock;

  assign word_wrong   = word_m ? m_early : (!word_t || m_due);
  assign word_final   = word_m && m_last && !m_early;
  assign verify_fault = checking && word_wrong;
  assign verify_lock  = checking && word_final;

  // The bit slip is a registered per-lane strobe, so each lane's slip
  // register is enabled from a flip-flop of its own rather than from the
  // alignment check. The slip lands a cycle later, inside the settle time.
  logic [8:0] lane_hot;
  logic [8:0] slip;

  assign lane_hot = 9'(1) << lane;

  always_ff @(posedge clk or posedge rst[1])
    if (rst[1]) slip_off <= {LANES{4'b1110}};
    else if (slip_clear) slip_off <= {LANES{4'b1110}};
    else
      for (int i = 0; i < LANES; i++)
        if (slip[i]) slip_off[i] <= {slip_off[i][2:0], slip_off[i][3]};

  // Every state waits on a down counter. done is registered, and is high in
  // the cycle in which the counter reaches zero. The counter is loaded in
  // the first cycle of a state, from the state alone, rather than with the
  // transition, which keeps the exit conditions off its input. The load is
  // one less to make up for the cycle, and done is held low in that cycle,
  // so every wait is as long as when the transition loaded it. The states
  // without a wait of their own let the counter run on.
  logic [CW-1:0] count;
  logic          entered;
  logic          load_count;
  logic [CW-1:0] entry_count;

  // only read with load_count, in the first cycle of a state with a wait,
  // so S_LOAD, S_CENTER_LOAD and S_VERIFY take the last choice
  always_comb
    if (state[S_DWELL])                                entry_count = CW'(LOCK_DWELL - 2);
    else if (state[S_SETTLE] || state[S_ALIGN_SETTLE]) entry_count = CW'(SETTLE - 2);
    else if (state[S_ALIGN_CHECK])                     entry_count = CW'(ALIGN_WINDOW - 2);
    else if (state[S_DESKEW])                          entry_count = CW'(7);
    else                                               entry_count = CW'(2);

  logic          last_tap;
  logic          empty;
  logic          moving;
  logic          centered;

  always_ff @(posedge clk)
    last_tap <= (tap == 8'(TAPS - 1));

  // the walk ends after a round without a move
  assign centered = head_lane[8] && !moving && !owed;

  // An upset that leaves the flags other than one-hot restarts the sequence
  // from S_LOAD. The check takes two registered steps, on groups of four
  // flags and then on the groups, so that it stays out of the next-state
  // logic's depth. It fires once and then holds off for two cycles, which
  // keeps a state that is still wrong then from restarting S_LOAD again.
  function automatic logic one_hot(logic [STATES-1:0] flags);
    return flags != '0 && (flags & (flags - 1'b1)) == '0;
  endfunction

  logic [3:0] group_any;
  logic [3:0] group_several;
  logic       upset;
  logic       upset_before;

  always_ff @(posedge clk)
    for (int g = 0; g < 4; g++) begin
      logic [3:0] group;
      group            = 4'(16'(state) >> (4 * g));
      group_any[g]     <= group != 4'd0;
      group_several[g] <= (group & (group - 4'd1)) != 4'd0;
    end

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      upset        <= 1'b0;
      upset_before <= 1'b0;
    end else begin
      upset        <= !upset && !upset_before &&
                      (group_any == 4'd0 || group_several != 4'd0 || (group_any & (group_any - 4'd1)) != 4'd0);
      upset_before <= upset;
    end

  // Next state. S_LOCKED is left only through the reset or an upset.
  always_comb begin
    state_next                 = '0;
    state_next[S_LOAD]         = (state[S_LOAD] && !done) || (state[S_CENTER_LOAD] && done && empty) ||
                                 (state[S_ALIGN_CHECK] && done && !good && tries_last) ||
                                 (state[S_DESKEW] && done && !skew_ok) || verify_fault;
    state_next[S_SETTLE]       = (state[S_LOAD] && done) || (state[S_SETTLE] && !done) ||
                                 (state[S_STEP] && !last_tap);
    state_next[S_DWELL]        = (state[S_SETTLE] && done) || (state[S_DWELL] && !done);
    state_next[S_STEP]         = state[S_DWELL] && done;
    state_next[S_LAST_TAP]     = (state[S_STEP] && last_tap) || (state[S_LAST_TAP] && !last_turn);
    state_next[S_MIDDLE]       = (state[S_LAST_TAP] && last_turn) || (state[S_MIDDLE] && !last_turn);
    state_next[S_CENTER_LOAD]  = (state[S_MIDDLE] && last_turn) || (state[S_CENTER_LOAD] && !done);
    state_next[S_CENTER_MOVE]  = (state[S_CENTER_LOAD] && done && !empty) || (state[S_CENTER_MOVE] && !centered);
    state_next[S_ALIGN_SETTLE] = (state[S_CENTER_MOVE] && centered) || (state[S_ALIGN_SETTLE] && !done) ||
                                 (state[S_ALIGN_CHECK] && done && (good ? !framing : !tries_last));
    state_next[S_ALIGN_CHECK]  = (state[S_ALIGN_SETTLE] && done) || (state[S_ALIGN_CHECK] && !done);
    state_next[S_DESKEW]       = (state[S_ALIGN_CHECK] && done && good && framing) || (state[S_DESKEW] && !done);
    state_next[S_VERIFY]       = (state[S_DESKEW] && done && skew_ok) ||
                                 (state[S_VERIFY] && !verify_fault && !verify_lock);
    state_next[S_LOCKED]       = state[S_LOCKED] || verify_lock;
    if (upset) state_next = STATES'(1) << S_LOAD;
  end

  // entered and load_count are registered from the exits, load_count from
  // those into a state with a wait
  logic leaving;
  logic to_wait;

  assign to_wait = (done && (state[S_LOAD] || state[S_SETTLE] || state[S_ALIGN_SETTLE] || state[S_ALIGN_CHECK] ||
                             state[S_DESKEW] || (state[S_CENTER_LOAD] && empty))) ||
                   (state[S_STEP] && !last_tap) || (state[S_MIDDLE] && last_turn) ||
                   (state[S_CENTER_MOVE] && centered) || verify_fault || upset;

  assign leaving = to_wait || (done && (state[S_DWELL] || state[S_CENTER_LOAD])) || state[S_STEP] ||
                   (state[S_LAST_TAP] && last_turn) || verify_lock;

  // A new run of turns starts in S_STEP and at the end of S_LAST_TAP.
  logic reload;

  assign reload    = state[S_STEP] || (state[S_LAST_TAP] && last_turn);
  assign turn_next = reload ? '1 : state[S_LOAD] ? '0 : turning[8] ? turn >> 1 : turn;

  // The two enables are turn_next[0] || S_CENTER_MOVE and S_LOAD of the
  // next cycle. turn is clear outside the tap search, so the bit that
  // moves to the bottom is taken as turn[1] without the S_LOAD clear or the
  // turning select.
  logic turning_next;
  logic loading_next;

  assign turning_next = reload || turn[1] || state_next[S_CENTER_MOVE];
  assign loading_next = state_next[S_LOAD];

  for (genvar k = 0; k < RING_COPIES; k++) begin : g_ring_enable
    logic turning_copy;
    logic loading_copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst[1])
      if (rst[1]) begin
        turning_copy <= 1'b0;
        loading_copy <= 1'b1;
      end else begin
        turning_copy <= turning_next;
        loading_copy <= loading_next;
      end

    assign turning[k] = turning_copy;
    assign loading[k] = loading_copy;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst[1])
    if (rst[1]) slip_clear <= 1'b1;
    else        slip_clear <= loading_next;

  (* keep *)
  always_ff @(posedge clk or posedge rst[1])
    if (rst[1]) skew_clear <= 1'b1;
    else        skew_clear <= loading_next;

  // sequence
  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      state           <= STATES'(1) << S_LOAD;
      count           <= CW'(3);
      entered         <= 1'b0;
      load_count      <= 1'b0;
      done            <= 1'b0;
      checking        <= 1'b0;
      framing         <= 1'b0;
      phase           <= '0;
      delay_loadn     <= '1;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      slip            <= '0;
      locked          <= 1'b0;
      turn            <= '0;
      head_lane       <= 9'd1;
    end else begin
      phase      <= phase + 1'b1;
      state      <= state_next;
      entered    <= leaving;
      load_count <= to_wait;
      count      <= load_count ? entry_count : count - 1'b1;
      done       <= (count == CW'(1)) && !entered;
      checking   <= checking ? !(word_wrong || word_final) : (state[S_VERIFY] && done);
      framing    <= (lane == 4'(FRAME_LANE));
      turn       <= turn_next;

      if (turning[8]) head_lane <= {head_lane[7:0], head_lane[8]};
      if (state[S_LOAD]) head_lane <= 9'd1;

      delay_loadn <= (state[S_LOAD] || state[S_CENTER_LOAD]) ? '0 : '1;

      // Each lane is moved at most once in nine cycles, well apart for
      // the DELAYF.
      delay_move <= '0;
      if (state[S_STEP] && !last_tap) delay_move <= '1;
      if (state[S_CENTER_MOVE] && owed) delay_move <= head_lane;

      slip <= (state[S_ALIGN_CHECK] && done && !good && !tries_last) ? lane_hot : '0;

      locked     <= state[S_LOCKED];
    end

  // Search bookkeeping. None of it takes the reset, because every state
  // sets what it reads before it is entered from S_LOAD, and leaving it out
  // keeps the reset's fan-out down.
  assign aligned_next = state[S_ALIGN_SETTLE] || (state[S_ALIGN_CHECK] ? good : aligned);

  always_ff @(posedge clk) begin
    aligned <= aligned_next;

    if (turning[8]) pass <= pass >> 1;

    // the records of the previous tap are updated while the delays settle
    if (state[S_SETTLE]) begin
      fail <= '0;
      if (last_turn) tap <= tap + 1'b1;
    end

    if (state[S_DWELL]) fail <= fail | ~repeat_ok;

    if (state[S_STEP]) pass <= ~fail;

    if (state[S_LAST_TAP]) empty <= 1'b0;

    // the run length of every lane becomes the moves to its middle
    if (state[S_MIDDLE] && best_length[0] == 8'd0) empty <= 1'b1;

    if (state[S_CENTER_LOAD]) moving <= 1'b0;

    if (state[S_CENTER_MOVE]) moving <= (moving || owed) && !head_lane[8];

    if (state[S_ALIGN_CHECK] && done) begin
      tries <= '0;
      if (good) begin
        if (!framing) lane <= lane + 1'b1;
      end else if (!tries_last) begin
        tries <= tries + 1'b1;
      end
    end

    if (state[S_DESKEW] && done) begin
      seen_m  <= 1'b0;
      since_m <= '0;
      m_words <= '0;
      settled <= 1'b0;
    end

    // The first few cycles still carry words from before the skew change,
    // so the check starts after the count loaded in S_DESKEW has run out.
    // The counter runs on unheld from there, and done is ignored.
    if (state[S_VERIFY]) begin
      if (done) settled <= 1'b1;
      if (settled) begin
        if (word_m) begin
          seen_m  <= 1'b1;
          since_m <= '0;
          m_words <= m_words + 1'b1;
        end else if (word_t && !(seen_m && since_m == 2'd3)) begin
          since_m <= since_m + 1'b1;
        end
      end
    end

    if (skew_clear) begin
      tap   <= '0;
      lane  <= '0;
      tries <= '0;
    end
  end

  // note the word of M on every lane over more than one cycle of four, and
  // set each lane's delay from the chosen reference at the end
  always_ff @(posedge clk or posedge rst[2])
    if (rst[2]) m_phase <= '0;
    else if (state[S_DESKEW])
      for (int i = 0; i < LANES; i++)
        if (m_now[i]) m_phase[i] <= phase;

  always_ff @(posedge clk or posedge rst[2])
    if (rst[2]) begin
      skew_none <= '1;
      skew1_off <= '1;
      skew2_off <= '1;
    end else if (skew_clear) begin
      skew_none <= '1;
      skew1_off <= '1;
      skew2_off <= '1;
    end else if (state[S_DESKEW] && done && skew_ok) begin
      for (int i = 0; i < LANES; i++) begin
        logic [1:0] lane_skew;
        lane_skew    = skew_ref - m_phase[i];
        skew_none[i] <= (lane_skew != 2'd1) && (lane_skew != 2'd2);
        skew1_off[i] <= (lane_skew != 2'd1);
        skew2_off[i] <= (lane_skew != 2'd2);
      end
    end

`ifndef SYNTHESIS
  // Every registered term must match what it stands for, from the first
  // reset on. The pattern check of the last four words is rebuilt here from
  // a word history of its own.
  logic              reset_seen;
  logic [STATES-1:0] state_before;
  logic [3:1][3:0]   sel_history;
  logic              pattern_ok;
  logic              waits;

  assign waits = !(state[S_STEP] || state[S_LAST_TAP] || state[S_MIDDLE] || state[S_CENTER_MOVE] || state[S_LOCKED]);

  initial reset_seen = 1'b0;

  always @(posedge rst[1]) reset_seen <= 1'b1;

  always @(posedge clk or posedge rst[0])
    if (rst[0]) state_before <= STATES'(1) << S_LOAD;
    else        state_before <= state;

  always @(posedge clk) begin
    sel_history <= {sel_history[2:1], sel};
    pattern_ok  <= (is_t(sel, framing) || is_m(sel)) && (is_t(sel_history[1], framing) || is_m(sel_history[1])) &&
                   (is_t(sel_history[2], framing) || is_m(sel_history[2])) &&
                   (is_t(sel_history[3], framing) || is_m(sel_history[3])) &&
                   ({2'd0, is_m(sel)} + {2'd0, is_m(sel_history[1])} + {2'd0, is_m(sel_history[2])} +
                    {2'd0, is_m(sel_history[3])} == 3'd1);
  end

  // A testbench that plants upsets (+train_upset) sees the other checks
  // paused from the wrong state until S_LOAD has been entered again.
  logic       upsets_planted;
  logic [2:0] wrong_recently;

  initial upsets_planted = $test$plusargs("train_upset");

  always @(posedge clk)
    wrong_recently <= {wrong_recently[1:0], !one_hot(state)};

  always @(posedge clk)
    if (reset_seen) begin
      if (!upsets_planted && !one_hot(state))
        $fatal(1, "link_rx_train: state %b is not one-hot", state);
      if (upset_before && state != STATES'(1) << S_LOAD)
        $fatal(1, "link_rx_train: state %b after an upset, not S_LOAD", state);
    end

  always @(posedge clk)
    if (reset_seen && !(upsets_planted && (!one_hot(state) || wrong_recently != '0))) begin
      if (turning != {RING_COPIES{turn[0] || state[S_CENTER_MOVE]}} || loading != {RING_COPIES{state[S_LOAD]}} ||
          slip_clear != state[S_LOAD] || skew_clear != state[S_LOAD])
        $fatal(1, "link_rx_train: ring enables out of step");
      if (entered != (state != state_before) || load_count != (entered && waits))
        $fatal(1, "link_rx_train: entered or load_count out of step");
      if (checking !== (state[S_VERIFY] && settled))
        $fatal(1, "link_rx_train: checking out of step");
      if (checking && (m_early !== (seen_m && since_m != 2'd3) || m_due !== (seen_m && since_m == 2'd3)))
        $fatal(1, "link_rx_train: M flags out of step");
      if (state[S_ALIGN_CHECK] && good !== (aligned && pattern_ok))
        $fatal(1, "link_rx_train: good out of step");
    end
`endif

endmodule
