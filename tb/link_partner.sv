// Link partner: serializer, receiver, training and XOFF of one link end
`timescale 1ps / 1fs

module link_partner #(
  parameter string NAME = "partner",
  parameter int    MAX_RX_BYTES = 0     // receive limit as the specification's receivers apply it, 0 for none
) (
  input  logic       rx_clk,
  input  logic [7:0] rx_data,
  input  logic       rx_frame,
  output logic       tx_clk,
  output logic [7:0] tx_data,
  output logic       tx_frame
);
  import tb_pkg::*;

  localparam real UI_PS = 1.0e6 / 600.0;
  localparam real WORD_PS = 4.0 * UI_PS;

  // settings, written by the scenario before or during a run
  real ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_period_ns = 50000.0;
  real skew_ps[10];                 // data lanes 0 to 7, framing lane 8, clock 9
  int  xoff_delay_words = 30;       // our reaction to the engine's XOFF, in our word periods
  int  xoff_threshold = 1 << 30;    // bytes in our receive queue that raise our XOFF
  real drain_bytes_per_word = 8.0;  // rate at which our receive queue empties
  bit  xoff_force;
  bit  check_engine_xoff = 1'b1;
  bit  check_gap = 1'b1;
  bit  quiet;                       // no messages, for use inside a stand-in
  realtime hold_from;               // no frame starts from hold_from to hold_until
  realtime hold_until;
  int  stop_guard_words;            // a clock stop waits for an instant this many words from every frame edge

  // status
  bit rx_locked;
  bit partner_seen;                 // the engine's receiver is known to be locked
  bit engine_xoff;
  bit own_xoff;
  int errors;
  int frames_sent;
  int frames_received;
  int frames_bad;
  int xoff_words_sent;
  int xoff_words_seen;
  int lock_count;
  int engine_retrains;              // the engine went back to training after it had locked

  // word counts outside training, for rate measurements
  longint tx_words;
  longint tx_paused_words;          // held by the engine's XOFF
  longint tx_starved_words;         // nothing queued to send
  longint tx_frame_bytes;
  longint rx_words;
  longint rx_idle_words;
  longint rx_crc_words;
  longint rx_good_bytes;

  tb_frame tx_q[$];
  tb_frame sent_q[$];
  tb_frame rx_q[$];

  function automatic void send(tb_frame frame);
    tx_q.push_back(frame);
  endfunction

  function automatic int tx_backlog();
    return tx_q.size() + (current != null ? 1 : 0);
  endfunction

  function automatic void report(string message);
    errors++;
    if (!quiet) $display("ERROR [%s] %0t: %s", NAME, $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // transmit word source

  tb_frame     current;
  logic [31:0] word_data[$];
  logic [2:0]  word_type[$];
  int          word_index;
  int          training_phase;
  bit          gap_due;
  bit          xoff_history[$];
  real         rx_queue_bytes;
  realtime     stop_until;
  bit          stop_request;
  realtime     stop_length;

  function automatic void load_frame(tb_frame frame);
    int bytes = frame.length();
    int words = (bytes + 3) / 4;
    int data_words = 0;
    int unsigned crc = tb_lib::crc32(frame.data);
    word_data.delete();
    word_type.delete();
    for (int k = 0; k < words; k++) begin
      logic [31:0] value = '0;
      int valid = (k == words - 1) ? bytes - 4 * k : 4;
      for (int b = 0; b < valid; b++) value[8*b +: 8] = frame.data[4*k + b];
      if (frame.abort_at == k) begin
        word_data.push_back(value);
        word_type.push_back(3'd3);
        return;
      end
      word_data.push_back(value);
      word_type.push_back((k == words - 1 && !frame.omit_end) ? 3'(3 + valid) : 3'd1);
      data_words++;
      if (frame.idle_every > 0 && data_words % frame.idle_every == 0 && k != words - 1) begin
        word_data.push_back('0);
        word_type.push_back(3'd0);
      end
      if (k == frame.pause_after && k != words - 1)
        repeat (frame.pause_words) begin
          word_data.push_back('0);
          word_type.push_back(3'd0);
        end
    end
    if (!frame.omit_crc && !frame.omit_end) begin
      word_data.push_back(frame.crc_bad ? ~crc : crc);
      word_type.push_back(3'd2);
    end
  endfunction

  realtime last_end = -1.0e12;

  // no frame has started or ended on our pins within the last words, and the
  // frame in progress has at least as many words to go
  function automatic bit quiet_for(int words);
    realtime since = current != null ? $realtime - current.t_first : $realtime - last_end;
    if (current != null && word_data.size() - word_index < words) return 1'b0;
    return since >= words * WORD_PS;
  endfunction

  function automatic void end_current(bit was_cut);
    current.cut = was_cut;
    current.t_done = $realtime;
    last_end = $realtime;
    sent_q.push_back(current);
    frames_sent++;
    gap_due = !was_cut && !current.omit_crc && !current.omit_end && !current.no_gap;
    current = null;
  endfunction

  function automatic void next_word(output logic [31:0] data, output logic [3:0] code);
    bit paused;

    // our receive queue and XOFF
    rx_queue_bytes -= drain_bytes_per_word;
    if (rx_queue_bytes < 0) rx_queue_bytes = 0;
    if (rx_queue_bytes > xoff_threshold) own_xoff = 1'b1;
    else if (rx_queue_bytes < xoff_threshold / 2) own_xoff = 1'b0;
    if (xoff_force) own_xoff = 1'b1;

    // the engine's XOFF, delayed by our reaction time
    xoff_history.push_back(engine_xoff);
    while (xoff_history.size() > (xoff_delay_words > 0 ? xoff_delay_words : 1)) void'(xoff_history.pop_front());
    paused = xoff_history[0];

    // training while either receiver is not known to be locked
    if (!rx_locked || !partner_seen) begin
      if (current != null) end_current(1'b1);
      gap_due = 1'b0;
      data = training_phase == 3 ? 32'h00FF_FFFF : 32'h0000_FFFF;
      code = training_phase == 3 ? 4'b0111 : {rx_locked, 3'd3};
      training_phase = (training_phase + 1) % 4;
      return;
    end
    training_phase = 0;

    data = '0;
    code = {own_xoff, 3'd0};
    if (own_xoff) xoff_words_sent++;
    tx_words++;
    if (paused) begin
      tx_paused_words++;
      return;
    end
    if (gap_due) begin
      gap_due = 1'b0;
      return;
    end

    if (current == null && tx_q.size() > 0 && ($realtime >= hold_until || $realtime < hold_from)) begin
      current = tx_q.pop_front();
      load_frame(current);
      word_index = 0;
      current.t_first = $realtime;
      tx_frame_bytes += current.length();
    end
    if (current == null) begin
      tx_starved_words++;
      return;
    end

    data = word_data[word_index];
    code = {own_xoff, word_type[word_index]};
    word_index++;
    if (word_index == word_data.size()) end_current(1'b0);
  endfunction

  // ------------------------------------------------------------------
  // serializer with drift, wander and per-lane skew

  // per-lane transition rings; Verilator copies a queue that is an array element on every access
  localparam int RING = 64;
  realtime lane_time[10][RING];
  bit      lane_value[10][RING];
  int      lane_head[10];
  int      lane_tail[10];
  real     base_delay[10];

  function automatic real ui_length();
    real offset = ppm;
    if (wander_ppm != 0.0)
      offset += wander_ppm * $sin(6.283185307 * $realtime / (wander_period_ns * 1000.0));
    return UI_PS * (1.0 + offset * 1.0e-6);
  endfunction

  function automatic void normalize_skew();
    real lowest = skew_ps[0];
    foreach (skew_ps[j]) if (skew_ps[j] < lowest) lowest = skew_ps[j];
    foreach (skew_ps[j]) base_delay[j] = skew_ps[j] - lowest;
  endfunction

  function automatic void drive_lane(int lane, bit value);
    if (lane < 8) tx_data[lane] = value;
    else if (lane == 8) tx_frame = value;
    else tx_clk = value;
  endfunction

  function automatic void schedule(int lane, realtime when, bit value);
    lane_time[lane][lane_tail[lane]] = when;
    lane_value[lane][lane_tail[lane]] = value;
    lane_tail[lane] = (lane_tail[lane] + 1) % RING;
  endfunction

  task automatic drain_lanes(realtime limit);
    forever begin
      realtime earliest = limit;
      int lane = -1;
      for (int j = 0; j < 10; j++)
        if (lane_head[j] != lane_tail[j] && lane_time[j][lane_head[j]] < earliest) begin
          earliest = lane_time[j][lane_head[j]];
          lane = j;
        end
      if (lane < 0) break;
      if (earliest > $realtime) #(earliest - $realtime);
      drive_lane(lane, lane_value[lane][lane_head[lane]]);
      lane_head[lane] = (lane_head[lane] + 1) % RING;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [3:0]  code;
    realtime     boundary;
    tx_clk = 1'b0;
    tx_data = '0;
    tx_frame = 1'b0;
    foreach (skew_ps[j]) skew_ps[j] = 0.0;
    #1;
    normalize_skew();
    forever begin
      if (stop_request && quiet_for(stop_guard_words)) begin
        stop_request = 1'b0;
        stop_until = $realtime + stop_length;
        if (current != null) end_current(1'b1);
        partner_seen = 1'b0;
        drain_lanes($realtime + 1.0e6);
        drive_lane(9, 1'b0);
        #(stop_until - $realtime);
        normalize_skew();
      end

      normalize_skew();
      next_word(data, code);
      boundary = $realtime;
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 8; i++) schedule(i, boundary + base_delay[i], data[8*t + i]);
        schedule(8, boundary + base_delay[8], code[t]);
        schedule(9, boundary + base_delay[9], t % 2 == 0);
        boundary += ui_length();
        drain_lanes(boundary);
        if (boundary > $realtime) #(boundary - $realtime);
      end
    end
  end

  function automatic void stop_clock(realtime length);
    stop_length = length;
    stop_request = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // receiver: samples in the middle of each bit of the engine's clock

  localparam real SAMPLE_PS = UI_PS / 2.0;

  typedef enum int {SEARCH, ALIGNING, LOCKED} rx_state_t;
  rx_state_t   rx_state;
  logic [15:0] lane_shift[9];
  int          ui_phase;
  int          matched_cycles;
  int          rx_edges;
  logic [31:0] rx_word;
  logic [3:0]  rx_code;
  realtime     rx_word_time;
  bit          last_training;
  bit          crc_seen;
  realtime     xoff_since = -1.0;

  typedef enum int {OUTSIDE, IN_FRAME, AFTER_LAST, DISCARD} frame_state_t;
  frame_state_t frame_state;
  tb_frame      receiving;
  byte unsigned rx_bytes[$];

  function automatic bit training_seen();
    for (int j = 0; j < 8; j++)
      if (lane_shift[j] != 16'hCCCE) return 1'b0;
    return (lane_shift[8] & 16'hEEEF) == 16'hCCCE;
  endfunction

  function automatic void unlock(string why);
    if (rx_state == LOCKED && !quiet) $display("[%s] %0t: receiver unlocked (%s)", NAME, $realtime, why);
    rx_state = SEARCH;
    rx_locked = 1'b0;
    partner_seen = 1'b0;
    if (frame_state == IN_FRAME || frame_state == AFTER_LAST) deliver(1'b1, 1, why);
    frame_state = OUTSIDE;
  endfunction

  function automatic void deliver(bit bad, int kind, string why);
    tb_frame frame = receiving;
    frame.data = new[rx_bytes.size()];
    foreach (rx_bytes[i]) frame.data[i] = rx_bytes[i];
    frame.bad = bad;
    frame.reason = why;
    frame.kind = bad ? kind : -1;
    frame.t_done = $realtime;
    frame.tag = tb_lib::frame_tag(frame.data);
    rx_q.push_back(frame);
    frames_received++;
    if (bad) frames_bad++;
    rx_queue_bytes += rx_bytes.size();
    receiving = null;
    rx_bytes.delete();
  endfunction

  function automatic void begin_frame();
    receiving = new;
    receiving.t_first = rx_word_time;
    rx_bytes.delete();
    frame_state = IN_FRAME;
  endfunction

  function automatic void add_bytes(int count);
    for (int b = 0; b < count; b++) begin
      if (MAX_RX_BYTES > 0 && rx_bytes.size() >= MAX_RX_BYTES) begin
        deliver(1'b1, 2, "oversize");
        frame_state = DISCARD;
        return;
      end
      rx_bytes.push_back(rx_word[8*b +: 8]);
    end
  endfunction

  function automatic void receive_word();
    logic [2:0] kind = rx_code[2:0];
    bit is_training = kind == 3'd3 && rx_word == 32'h0000_FFFF;

    if (is_training) begin
      if (partner_seen && !rx_code[3]) engine_retrains++;
      partner_seen = rx_code[3];
      engine_xoff = 1'b1;
      last_training = 1'b1;
      crc_seen = 1'b0;
      if (frame_state == IN_FRAME || frame_state == AFTER_LAST) deliver(1'b1, 1, "training inside frame");
      frame_state = OUTSIDE;
      return;
    end
    if (last_training && rx_code == 4'b0111 && rx_word == 32'h00FF_FFFF) return;
    last_training = 1'b0;
    partner_seen = 1'b1;
    engine_xoff = rx_code[3];
    rx_words++;
    if (kind == 3'd0) rx_idle_words++;
    if (kind == 3'd2) rx_crc_words++;
    if (engine_xoff) xoff_words_seen++;

    // the engine must pause within 32 of its words of our XOFF reaching it
    if (check_engine_xoff && own_xoff && xoff_since < 0) xoff_since = $realtime;
    if (!own_xoff) xoff_since = -1.0;
    if (check_engine_xoff && xoff_since >= 0 && kind != 3'd0
        && rx_word_time > xoff_since + 33.0 * WORD_PS + UI_PS * 2.0)
      report($sformatf("engine sent word type %0d %0.1f ns after our XOFF", kind,
                       (rx_word_time - xoff_since) / 1000.0));

    if (check_gap && crc_seen && kind != 3'd0) report("no IDLE word after a CRC word");
    crc_seen = kind == 3'd2;

    case (kind)
      3'd0: ;
      3'd1, 3'd4, 3'd5, 3'd6, 3'd7: begin
        if (frame_state == AFTER_LAST) begin
          deliver(1'b1, 1, "word after LAST");
          frame_state = OUTSIDE;
        end
        if (frame_state == DISCARD) return;
        if (frame_state == OUTSIDE) begin_frame();
        add_bytes(kind == 3'd1 ? 4 : int'(kind) - 3);
        if (frame_state == IN_FRAME && kind != 3'd1) frame_state = AFTER_LAST;
      end
      3'd2: begin
        if (frame_state == AFTER_LAST) begin
          byte unsigned bytes[] = new[rx_bytes.size()];
          foreach (rx_bytes[i]) bytes[i] = rx_bytes[i];
          if (tb_lib::crc32(bytes) == rx_word) begin
            rx_good_bytes += bytes.size();
            deliver(1'b0, -1, "");
          end else deliver(1'b1, 0, "bad CRC");
        end else if (frame_state == IN_FRAME) deliver(1'b1, 1, "CRC after DATA");
        frame_state = OUTSIDE;
      end
      3'd3: begin
        if (frame_state == IN_FRAME || frame_state == AFTER_LAST) deliver(1'b1, 1, "ABORT");
        frame_state = OUTSIDE;
      end
      default: ;
    endcase
  endfunction

  function automatic void receive_symbol(logic [8:0] symbol, realtime when);
    for (int j = 0; j < 9; j++) lane_shift[j] = {lane_shift[j][14:0], symbol[j]};
    ui_phase = (ui_phase + 1) % 4;

    case (rx_state)
      SEARCH: if (training_seen()) begin
        rx_state = ALIGNING;
        matched_cycles = 0;
        ui_phase = 3;
      end
      ALIGNING: if (ui_phase == 3) begin
        if (lane_shift[0][3:0] != 4'b1100 && lane_shift[0][3:0] != 4'b1110) rx_state = SEARCH;
        else if (lane_shift[0][3:0] == 4'b1110) begin
          if (!training_seen()) rx_state = SEARCH;
          else if (++matched_cycles == 64) begin
            rx_state = LOCKED;
            rx_locked = 1'b1;
            lock_count++;
            frame_state = OUTSIDE;
            last_training = 1'b1;
            if (!quiet) $display("[%s] %0t: receiver locked", NAME, $realtime);
          end
        end
      end
      default: ;
    endcase

    if (rx_state == LOCKED) begin
      if (ui_phase == 0) rx_word_time = when;
      for (int i = 0; i < 8; i++) rx_word[8*ui_phase + i] = symbol[i];
      rx_code[ui_phase] = symbol[8];
      if (ui_phase == 3) receive_word();
    end
  endfunction

  always @(posedge rx_clk or negedge rx_clk) begin
    rx_edges++;
    #(SAMPLE_PS);
    receive_symbol({rx_frame, rx_data}, $realtime - SAMPLE_PS);
  end

  // a receive clock that stops for three of its periods unlocks the receiver
  initial begin
    int seen = 0;
    forever begin
      #(10000.0);
      if (rx_edges == seen && rx_state != SEARCH) unlock("clock stopped");
      seen = rx_edges;
    end
  end

endmodule
