// Unit testbench of link_port with its own link partner, a host port (4,096 bytes) and a line
// port (4,136 bytes) side by side
`timescale 1ps / 1ps

class link_frame;
  byte unsigned data[$];
  bit           error;
  int           kind;
  realtime      arrival;
endclass

module link_bench #(
  parameter string NAME = "link_host",
  parameter int    MAX_BYTES = 4096,
  parameter int    EVENT_BASE = 0,
  parameter bit    PORT_LOCKS_FIRST = 1'b0,
  parameter int    TX_HALF_PS = 1666,
  parameter int    PARTNER_UI_PS = 1667,
  parameter logic [8:0][2:0] UI_SKEW = '0
) (
  output logic finished,
  output int   failures
);

  localparam int LOCK_DWELL = 16;
  localparam int CORE_HALF_PS = 5333;
  localparam int REF_HALF_PS = 20000;
  localparam int REPORT_LIMIT = 6;
  localparam int XOFF_WORDS = 32;
  localparam int XOFF_REQUEST_WORDS = 12;

  // link types
  localparam logic [2:0] IDLE = 3'd0, DATA = 3'd1, CRC = 3'd2, ABORT = 3'd3;

  // event offsets from EVENT_BASE
  localparam int EV_CRC = 0, EV_ABORT = 1, EV_OVERSIZE = 2, EV_OVERFLOW = 3, EV_SCRUB = 5, EV_TX_ABORT = 6;

  // kinds of frames that the partner receives
  localparam int GOOD = 0, INVERTED = 1, BAD_CRC = 2, ENDED_BAD = 3;

  // Clocks and resets
  logic ref_clk = 1'b0, core_clk = 1'b0, tx_eclk = 1'b0;
  logic ref_rst = 1'b1, core_rst = 1'b1, tx_lock = 1'b0;

  always #(REF_HALF_PS) ref_clk = ~ref_clk;
  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(TX_HALF_PS) tx_eclk = ~tx_eclk;

  // Port
  logic        rx_clk_pad, rx_frame_pad, tx_clk_pad, tx_frame_pad;
  logic [7:0]  rx_data_pad, tx_data_pad;
  logic        rx_valid, rx_ready = 1'b1, rx_last, rx_error;
  logic [63:0] rx_data;
  logic [3:0]  rx_bytes;
  logic        tx_valid = 1'b0, tx_ready, tx_last = 1'b0, tx_error = 1'b0;
  logic [63:0] tx_data = '0;
  logic [3:0]  tx_bytes = '0;
  logic        xoff_request = 1'b0, drop_frames = 1'b0;
  logic        rx_locked, partner_locked;
  logic        ev_valid, ev_flush_valid, ev_tx_flush_valid;
  logic [6:0]  ev_index;
  logic [11:0] ev_flush_frames, ev_tx_flush_frames;

  link_port #(.MAX_BYTES(MAX_BYTES), .EVENT_BASE(EVENT_BASE), .LOCK_DWELL(LOCK_DWELL)) dut (
    .ref_clk, .ref_rst, .core_clk, .core_rst, .tx_eclk, .tx_lock,
    .rx_clk_pad, .rx_data_pad, .rx_frame_pad, .tx_clk_pad, .tx_data_pad, .tx_frame_pad,
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_bytes, .rx_error,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes, .tx_error,
    .xoff_request, .drop_frames, .rx_locked, .partner_locked,
    .ev_valid, .ev_index, .ev_flush_valid, .ev_flush_frames, .ev_tx_flush_valid, .ev_tx_flush_frames
  );

  int    errors;
  string error_context = "";

  function automatic void error(string text);
    if (errors < REPORT_LIMIT) $display("  %s: %s%s", NAME, error_context, text);
    errors++;
  endfunction

  // Ethernet CRC-32, bit-serial over the bytes in order
  function automatic logic [31:0] crc32(byte unsigned data[$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        c = (c >> 1) ^ ((c[0] ^ data[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~c;
  endfunction

  function automatic logic [31:0] training_data(bit m);
    return m ? 32'h00FF_FFFF : 32'h0000_FFFF;
  endfunction

  // -------------------------------------------------------------------------------------------
  // Partner transmitter: one word every four UIs, clock high in UIs 0 and 2, edges aligned with
  // the data. Each lane has its own fixed skew below half a UI, and on the line port whole UIs
  // of skew too, up to one word.

  logic [35:0] partner_queue[$];
  bit          partner_rx_locked = 1'b0;
  bit          partner_saw_port_locked = 1'b0;
  bit          partner_xoff = 1'b0;
  bit          force_training = 1'b0;
  bit          force_s_zero = 1'b0;
  int          partner_pause_delay = 8;
  bit          port_xoff_history[$];
  int          training_phase = 0;
  realtime     xoff_start;
  bit          xoff_timing = 1'b0;
  bit          partner_signalled_lock = 1'b0;
  bit          partner_training_now = 1'b1;

  logic        lane_clock = 1'b0;
  logic [8:0]  lane_raw = '0;
  logic [7:0]  lane_history [9] = '{default: '0};

  localparam int SKEW_PS[9] = '{0, 110, 230, 340, 450, 300, 180, 60, 260};

  assign rx_clk_pad = lane_clock;
  for (genvar i = 0; i < 9; i++) begin : g_skew
    logic delayed = 1'b0;
    always @(lane_raw[i]) delayed <= #(SKEW_PS[i]) lane_raw[i];
    if (i < 8) begin : g_data
      assign rx_data_pad[i] = delayed;
    end else begin : g_frame
      assign rx_frame_pad = delayed;
    end
  end

  bit          ignore_xoff = 1'b0;

  function automatic bit partner_paused();
    int n = port_xoff_history.size();
    if (ignore_xoff) return 1'b0;
    // the partner honours the port's XOFF partner_pause_delay words after it arrives
    return n > partner_pause_delay ? port_xoff_history[n - 1 - partner_pause_delay] : 1'b1;
  endfunction

  // the partner's forwarded clock and lanes stop while this is set
  bit          partner_clock_stopped = 1'b0;

  initial begin
    logic [31:0] word;
    logic [3:0]  code;
    logic [35:0] entry;
    bit          pause;
    forever begin
      while (partner_clock_stopped) #(PARTNER_UI_PS);
      // Training always restarts with T. An M word first would read as a LAST4 word at the
      // port, starting a frame that the next T word ends bad.
      if (!partner_training_now && (force_training || !partner_rx_locked || !partner_saw_port_locked))
        training_phase = 0;
      partner_training_now = force_training || !partner_rx_locked || !partner_saw_port_locked;
      if (partner_training_now) begin
        word = training_data(training_phase == 3);
        code = (training_phase == 3) ? 4'b0111 : {partner_rx_locked && !force_s_zero, ABORT};
        if (training_phase != 3 && code[3]) partner_signalled_lock = 1'b1;
        training_phase = (training_phase + 1) % 4;
      end else begin
        pause = partner_paused();
        entry = (!pause && partner_queue.size() > 0) ? partner_queue.pop_front() : {1'b0, IDLE, 32'h0};
        {code[2:0], word} = entry[34:0];
        // bit 35 of a queued word forces code[3], for a T word with s = 1 inside a frame
        code[3] = partner_xoff || entry[35];
        partner_signalled_lock = 1'b1;
        if (partner_xoff && !xoff_timing) begin
          xoff_start  = $realtime;
          xoff_timing = 1'b1;
        end
        if (!partner_xoff) xoff_timing = 1'b0;
      end
      for (int t = 0; t < 4; t++) begin
        lane_clock = !t[0];
        for (int i = 0; i < 9; i++) begin
          lane_history[i] = {lane_history[i][6:0], i < 8 ? word[8 * t + i] : code[t]};
          lane_raw[i] = lane_history[i][UI_SKEW[i]];
        end
        #(PARTNER_UI_PS);
      end
    end
  end

  // Queues one frame: DATA words, the LAST word, the CRC word, with random IDLE words among them
  task automatic partner_frame(byte unsigned bytes[$], int idle_percent = 0, bit bad_crc = 1'b0,
                               int gap = 1, bit skip_crc = 1'b0, bit skip_last = 1'b0);
    int n = bytes.size();
    logic [31:0] crc = crc32(bytes);
    for (int offset = 0; offset < n; offset += 4) begin
      logic [31:0] word = {$urandom};
      int          left = n - offset;
      logic [2:0]  kind;
      for (int b = 0; b < 4 && b < left; b++) word[8 * b +: 8] = bytes[offset + b];
      kind = (left > 4 || skip_last) ? DATA : 3'(3 + (left > 4 ? 4 : left));
      while ($urandom_range(99) < 32'(idle_percent)) partner_queue.push_back({1'b0, IDLE, 32'h0});
      partner_queue.push_back({1'b0, kind, word});
    end
    while ($urandom_range(99) < 32'(idle_percent)) partner_queue.push_back({1'b0, IDLE, 32'h0});
    if (!skip_crc) partner_queue.push_back({1'b0, CRC, bad_crc ? crc ^ 32'h0000_0100 : crc});
    repeat (gap) partner_queue.push_back({1'b0, IDLE, 32'h0});
  endtask

  function automatic void random_bytes(ref byte unsigned bytes[$], input int n);
    bytes.delete();
    for (int i = 0; i < n; i++) bytes.push_back(8'($urandom));
  endfunction

  // -------------------------------------------------------------------------------------------
  // Partner receiver: samples the port's lanes half a UI after each clock edge, finds the word
  // boundary on the 0-to-1 step that starts every training word on the data lanes, then decodes

  localparam int RX_UI_PS = TX_HALF_PS;

  bit          aligned = 1'b0;
  int          ui = 0;
  logic [31:0] assemble_word;
  logic [3:0]  assemble_code;
  bit          last_lane0 = 1'b0;
  int          good_training = 0;
  int          t_run = 0;
  bit          last_training = 1'b0;
  bit          m_seen = 1'b0;
  int          training_order_errors = 0;
  int          port_words = 0;
  int          port_training_words = 0;
  int          first_s_seen = -1;
  bit          port_normal = 1'b0;
  int          port_normal_before_s = 0;
  bit          port_xoff = 1'b0;
  int          words_since_xoff = 0;
  int          xoff_violations = 0;
  int          xoff_reaction = 0;
  int          xoff_request_words = -1;
  bit          xoff_request_timing = 1'b0;
  int          xoff_request_count = 0;
  int          port_xoff_words = 0;
  int          port_s_zero_words = 0;

  // received frame state
  link_frame   port_frames[$];
  byte unsigned current[$];
  int          frame_state = 0;  // 0 none, 1 in frame, 2 after LAST
  bit          after_crc = 1'b0;
  int          missing_gap = 0;
  bit          check_xoff = 1'b0;

  task automatic end_port_frame(int kind);
    link_frame f = new;
    f.data = current;
    f.kind = kind;
    port_frames.push_back(f);
    current.delete();
    frame_state = 0;
  endtask

  // The port may enter training with its M word. An M word outside a frame is held back one
  // word and taken as training when a T word follows it, so that the switch does not read as
  // a LAST4 word cut by training.
  bit          m_pending = 1'b0;
  realtime     m_start;

  task automatic port_word(logic [31:0] word, logic [3:0] code, realtime start);
    bit is_t = code[2:0] == ABORT && word == training_data(1'b0);
    bit is_m = code == 4'b0111 && word == training_data(1'b1);
    if (m_pending) begin
      m_pending = 1'b0;
      if (is_t) begin
        last_training = 1'b1;
        port_training_words++;
        t_run = 0;
        m_seen = 1'b1;
      end else begin
        port_word_body(training_data(1'b1), 4'b0111, m_start);
      end
    end
    if (is_m && port_normal && !last_training && frame_state == 0) begin
      m_pending = 1'b1;
      m_start = start;
      return;
    end
    port_word_body(word, code, start);
  endtask

  task automatic port_word_body(logic [31:0] word, logic [3:0] code, realtime start);
    bit is_t = code[2:0] == ABORT && word == training_data(1'b0);
    bit is_m = code == 4'b0111 && word == training_data(1'b1);
    bit was_training = last_training;
    port_words++;
    last_training = is_t || (is_m && (was_training || !port_normal));

    // training handshake; an M word counts as training only next to training words
    if (last_training) begin
      port_training_words++;
      if (is_t) begin
        partner_saw_port_locked = code[3] ? 1'b1 : 1'b0;
        if (!code[3]) port_s_zero_words++;
        t_run++;
        if (t_run > 3) training_order_errors++;
      end else begin
        if (m_seen && t_run != 3) training_order_errors++;
        m_seen = 1'b1;
        t_run = 0;
      end
      if (port_normal && is_t && frame_state != 0) end_port_frame(ENDED_BAD);
      port_xoff_history.push_back(1'b1);
      if (port_xoff_history.size() > 64) void'(port_xoff_history.pop_front());
      return;
    end

    if (!port_normal) begin
      port_normal = 1'b1;
      if (!partner_signalled_lock) port_normal_before_s++;
    end
    partner_saw_port_locked = 1'b1;
    port_xoff = code[3];
    port_xoff_history.push_back(code[3]);
    if (port_xoff_history.size() > 64) void'(port_xoff_history.pop_front());
    if (code[3]) port_xoff_words++;
    if (xoff_request_timing) begin
      xoff_request_count++;
      if (code[3]) begin
        xoff_request_words = xoff_request_count;
        xoff_request_timing = 1'b0;
      end
    end

    // the port must go quiet within 32 of its words of our XOFF
    if (check_xoff && partner_xoff && xoff_timing && start >= xoff_start) begin
      words_since_xoff++;
      if (code[2:0] != IDLE && words_since_xoff > xoff_reaction) xoff_reaction = words_since_xoff;
      if (words_since_xoff > XOFF_WORDS && code[2:0] != IDLE) xoff_violations++;
    end else if (!partner_xoff) begin
      words_since_xoff = 0;
    end

    if (after_crc && code[2:0] != IDLE) missing_gap++;
    after_crc = 1'b0;

    case (code[2:0])
      IDLE: ;
      DATA: begin
        if (frame_state == 2) end_port_frame(ENDED_BAD);
        frame_state = 1;
        for (int b = 0; b < 4; b++) current.push_back(word[8 * b +: 8]);
      end
      CRC: begin
        after_crc = 1'b1;
        if (frame_state == 2) begin
          logic [31:0] crc = crc32(current);
          end_port_frame(word == crc ? GOOD : (word == ~crc ? INVERTED : BAD_CRC));
        end else if (frame_state == 1) begin
          end_port_frame(ENDED_BAD);
        end
      end
      ABORT: if (frame_state != 0) end_port_frame(ENDED_BAD);
      default: begin
        if (frame_state == 2) end_port_frame(ENDED_BAD);
        frame_state = 2;
        for (int b = 0; b <= int'(code[2:0]) - 4; b++) current.push_back(word[8 * b +: 8]);
      end
    endcase
  endtask

  // Entries of the port's transmitter into training, each of which must begin with a T word:
  // the first word after reset, and the first training word after normal words. An M word that
  // follows normal words is held until the next word shows whether it began training or was a
  // LAST4 word with that data (a frame ending in FF FF FF 00, which random frames make unlikely).
  bit          entry_first_word = 1'b1;
  bit          entry_normal = 1'b0;
  bit          entry_m_held = 1'b0;
  realtime     entry_m_start;
  int          entry_count = 0;
  int          entry_t_count = 0;
  string       entry_report[$];

  function automatic void training_entry(bit with_t, realtime start, string where);
    entry_count++;
    if (with_t) entry_t_count++;
    else entry_report.push_back($sformatf("entry %0d (%s) at %0.3f us began with M", entry_count, where,
                                          start / 1.0e6));
  endfunction

  task automatic watch_training_entry(logic [31:0] word, logic [3:0] code, realtime start);
    bit is_t = code[2:0] == ABORT && word == training_data(1'b0);
    bit is_m = code == 4'b0111 && word == training_data(1'b1);
    if (entry_first_word) begin
      entry_first_word = 1'b0;
      if (is_t || is_m) training_entry(is_t, start, "after reset");
      else entry_report.push_back($sformatf("first word after reset is not training: code %h data %h", code, word));
      entry_normal = !(is_t || is_m);
      return;
    end
    if (entry_m_held) begin
      entry_m_held = 1'b0;
      if (is_t) begin
        training_entry(1'b0, entry_m_start, "from normal words");
        entry_normal = 1'b0;
        return;
      end
    end
    if (entry_normal && is_t) begin
      training_entry(1'b1, start, "from normal words");
      entry_normal = 1'b0;
    end else if (entry_normal && is_m) begin
      entry_m_held = 1'b1;
      entry_m_start = start;
    end else if (!is_t && !is_m) begin
      entry_normal = 1'b1;
    end
  endtask

  always @(tx_clk_pad) begin
    realtime sample_time;
    #(RX_UI_PS / 2);
    sample_time = $realtime;
    if (!aligned) begin
      if (!last_lane0 && tx_data_pad[0]) begin
        aligned = 1'b1;
        ui = 0;
      end
      last_lane0 = tx_data_pad[0];
    end
    if (aligned) begin
      assemble_word[8 * ui +: 8] = tx_data_pad;
      assemble_code[ui] = tx_frame_pad;
      ui++;
      if (ui == 4) begin
        ui = 0;
        watch_training_entry(assemble_word, assemble_code, sample_time - 3.5 * RX_UI_PS);
        if (!partner_rx_locked) begin
          // lock after eight clean training cycles, or realign
          if ((assemble_code[2:0] == ABORT && assemble_word == training_data(1'b0)) ||
              (assemble_code == 4'b0111 && assemble_word == training_data(1'b1))) begin
            good_training++;
            if (first_s_seen < 0 && assemble_code[2:0] == ABORT) first_s_seen = assemble_code[3] ? 1 : 0;
            if (good_training >= 32 && (!PORT_LOCKS_FIRST || assemble_code[3] && assemble_code[2:0] == ABORT))
              partner_rx_locked = 1'b1;
          end else begin
            good_training = 0;
            aligned = 1'b0;
            last_lane0 = 1'b1;
          end
        end
        if (partner_rx_locked) port_word(assemble_word, assemble_code, sample_time - 3.5 * RX_UI_PS);
      end
    end
  end

  // -------------------------------------------------------------------------------------------
  // Core side: receive monitor, transmit driver and event counts

  link_frame   core_frames[$];
  byte unsigned core_current[$];
  int          core_format_errors = 0;
  int          events[128];
  int          flushed_frames = 0;

  always @(posedge core_clk) begin
    if (!core_rst && rx_valid && rx_ready) begin
      if (!rx_last && rx_bytes != 4'd8) core_format_errors++;
      if (rx_bytes == 4'd0 || rx_bytes > 4'd8) core_format_errors++;
      for (int b = 0; b < 8; b++) begin
        if (b < int'(rx_bytes)) core_current.push_back(rx_data[8 * b +: 8]);
        else if (rx_data[8 * b +: 8] != 8'h00) core_format_errors++;
      end
      if (rx_last) begin
        link_frame f;
        f = new;
        f.data = core_current;
        f.error = rx_error;
        f.arrival = $realtime;
        core_frames.push_back(f);
        core_current.delete();
      end else if (rx_error) begin
        core_format_errors++;
      end
    end
    if (!core_rst && ev_valid) events[ev_index]++;
    if (!core_rst && ev_flush_valid) flushed_frames += int'(ev_flush_frames);
    if (!core_rst && ev_tx_flush_valid) flushed_frames += int'(ev_tx_flush_frames);
  end

  // core-side stall patterns
  int  rx_stall_percent = 0;
  bit  rx_hold = 1'b0;

  always @(negedge core_clk) rx_ready = !rx_hold && ($urandom_range(99) >= 32'(rx_stall_percent));

  bit tx_took;
  always @(posedge core_clk) tx_took = tx_valid && tx_ready;

  task automatic core_send(byte unsigned bytes[$], bit bad, int gap_percent = 0);
    int n = bytes.size();
    @(negedge core_clk);
    for (int offset = 0; offset < n; offset += 8) begin
      while ($urandom_range(99) < 32'(gap_percent)) begin
        tx_valid = 1'b0;
        @(negedge core_clk);
      end
      tx_valid = 1'b1;
      tx_data  = '0;
      for (int b = 0; b < 8 && offset + b < n; b++) tx_data[8 * b +: 8] = bytes[offset + b];
      tx_last  = n - offset <= 8;
      tx_bytes = tx_last ? 4'(n - offset) : 4'd8;
      tx_error = tx_last && bad;
      do @(negedge core_clk); while (!tx_took);
    end
    tx_valid = 1'b0;
    tx_last  = 1'b0;
    tx_error = 1'b0;
  endtask

  // -------------------------------------------------------------------------------------------
  // Upsets of the port's training state

  // flags of dut.u_train.state, one per step of the sequence
  localparam int S_LOAD = 0, S_DWELL = 2, S_LAST_TAP = 4, S_ALIGN_CHECK = 9, S_DESKEW = 10, S_VERIFY = 11,
                 S_LOCKED = 12;
  localparam int TRAIN_STATES = 13;
  localparam int LOAD_LIMIT = 3;
  localparam int UNLOCK_LIMIT = 4;

  // The specification gives no bound on retraining, so allow about four times the lock from reset
  localparam realtime RELOCK_LIMIT = 200_000_000;

  // +train_upset turns off the one-hot check of link_rx_train, so it is repeated here from the
  // first receive reset on, except from a plant until the sequence is back at S_LOAD.
  bit      watch_states = 1'b0;
  bit      planting = 1'b0;
  int      stray_states = 0;
  int      rx_reset_cycles = 0;
  realtime rx_lock_rise = 0;
  int      plants = 0;
  int      load_cycles[$];
  int      unlock_cycles[$];
  realtime relock_times[$];

  always @(posedge dut.rx_sclk) begin
    if (watch_states && !planting && !$onehot(dut.u_train.state)) stray_states++;
    if (dut.rx_rst != '0) begin
      rx_reset_cycles++;
      watch_states = 1'b1;
    end
  end

  always @(posedge dut.rx_lock) rx_lock_rise = $realtime;

  // Forces the state to flags, ORed with the current flags when keep is set, from just after an
  // edge to the falling edge, so that the register runs on from the planted value at the next
  // edge. Edges are then counted until the state is S_LOAD alone and the lock flag is low.
  task automatic plant_state(logic [TRAIN_STATES-1:0] flags, bit keep);
    logic [TRAIN_STATES-1:0] planted;
    bit was_locked;
    int to_load, to_unlock;
    planting = 1'b1;
    plants++;
    @(posedge dut.rx_sclk);
    #(100);
    was_locked = dut.rx_lock;
    planted = (keep ? dut.u_train.state : '0) | flags;
    force dut.u_train.state = planted;
    @(negedge dut.rx_sclk);
    release dut.u_train.state;
    #(1);
    if (dut.u_train.state !== planted)
      error($sformatf("planted state %b reads %b after its release", planted, dut.u_train.state));
    to_load = -1;
    to_unlock = was_locked ? -1 : 0;
    for (int cycle = 1; cycle <= 100 && (to_load < 0 || to_unlock < 0); cycle++) begin
      @(negedge dut.rx_sclk);
      if (to_load < 0 && dut.u_train.state == TRAIN_STATES'(1) << S_LOAD) to_load = cycle;
      if (to_unlock < 0 && !dut.rx_lock) to_unlock = cycle;
    end
    planting = 1'b0;
    if (to_load < 0 || to_load > LOAD_LIMIT)
      error($sformatf("state %b: S_LOAD %s, limit %0d cycles", planted,
                      to_load < 0 ? "not reached in 100 cycles" : $sformatf("after %0d cycles", to_load), LOAD_LIMIT));
    if (was_locked && (to_unlock < 0 || to_unlock > UNLOCK_LIMIT))
      error($sformatf("state %b: lock flag %s, limit %0d cycles", planted,
                      to_unlock < 0 ? "still high after 100 cycles" : $sformatf("low after %0d cycles", to_unlock),
                      UNLOCK_LIMIT));
    if (to_load >= 0) load_cycles.push_back(to_load);
    if (was_locked && to_unlock >= 0) unlock_cycles.push_back(to_unlock);
  endtask

  // After a plant the port sends s = 0, the partner trains, and both ends lock again
  task automatic wait_retrain(int s_zero_before);
    realtime start = $realtime;
    bit      trained;
    fork
      wait (partner_training_now);
      #(2_000_000);
    join_any
    disable fork;
    trained = partner_training_now;
    if (!trained)
      error($sformatf("the partner was not training 2 us after the upset (%0d T words with s = 0 from the port)",
                      port_s_zero_words - s_zero_before));
    if (port_s_zero_words == s_zero_before) error("no T word with s = 0 from the port after the upset");
    fork
      wait (rx_locked && partner_locked && !partner_training_now);
      #(RELOCK_LIMIT);
    join_any
    disable fork;
    if (!(rx_locked && partner_locked && !partner_training_now))
      error($sformatf("not locked again %0.1f us after the upset: rx_locked %b partner_locked %b partner training %b",
                      ($realtime - start) / 1.0e6, rx_locked, partner_locked, partner_training_now));
    else if (trained)
      relock_times.push_back($realtime - start);
  endtask

  // waits in the training sequence until it holds the flag
  task automatic wait_state(int flag);
    realtime deadline = $realtime + RELOCK_LIMIT;
    while (!dut.u_train.state[flag] && $realtime < deadline) @(negedge dut.rx_sclk);
    if (!dut.u_train.state[flag]) error($sformatf("state flag %0d not reached in training", flag));
  endtask

  // one frame each way after recovery
  task automatic upset_traffic(int length);
    byte unsigned bytes[$];
    random_bytes(bytes, length);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);
    random_bytes(bytes, length + 77);
    core_send(bytes, 1'b0, 0);
    expect_port_frame(bytes, GOOD);
    settle();
  endtask

  function automatic string span(int values[$]);
    int low, high;
    if (values.size() == 0) return "none";
    low = values.min()[0];
    high = values.max()[0];
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string span_us(realtime values[$]);
    string low, high;
    if (values.size() == 0) return "none";
    low = $sformatf("%0.1f", values.min()[0] / 1.0e6);
    high = $sformatf("%0.1f", values.max()[0] / 1.0e6);
    return low == high ? low : {low, " to ", high};
  endfunction

  // -------------------------------------------------------------------------------------------
  // Checks at the end of a phase

  link_frame expect_core[$];
  link_frame expect_port[$];
  int        expect_events[128];

  task automatic expect_core_frame(byte unsigned bytes[$], bit bad);
    link_frame f = new;
    f.data = bytes;
    f.error = bad;
    expect_core.push_back(f);
  endtask

  task automatic expect_port_frame(byte unsigned bytes[$], int kind);
    link_frame f = new;
    f.data = bytes;
    f.kind = kind;
    expect_port.push_back(f);
  endtask

  function automatic bit same(byte unsigned a[$], byte unsigned b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle_queue();
    int waited = 0;
    while (partner_queue.size() > 0 && waited < 200000) begin
      #(4 * PARTNER_UI_PS);
      waited++;
    end
  endtask

  // waits for the partner's queue and every expected frame, then a little longer for stray ones
  task automatic settle(int words = 400);
    int waited = 0;
    while ((partner_queue.size() > 0 || core_frames.size() < expect_core.size() ||
            port_frames.size() < expect_port.size()) && waited < 200000) begin
      #(4 * PARTNER_UI_PS);
      waited++;
    end
    #(words * 4 * PARTNER_UI_PS);
  endtask

  // compares and clears the frames and events of a phase, or of one case inside it
  task automatic compare_phase();
    if (core_frames.size() != expect_core.size())
      error($sformatf("%0d frames at the core, expected %0d", core_frames.size(), expect_core.size()));
    for (int i = 0; i < core_frames.size() && i < expect_core.size(); i++) begin
      if (core_frames[i].error != expect_core[i].error)
        error($sformatf("core frame %0d of %0d bytes: error %b, expected %b", i, core_frames[i].data.size(),
                        core_frames[i].error, expect_core[i].error));
      else if (!expect_core[i].error && !same(core_frames[i].data, expect_core[i].data))
        error($sformatf("core frame %0d: %0d bytes differ from the %0d sent", i, core_frames[i].data.size(),
                        expect_core[i].data.size()));
      else if (expect_core[i].error && core_frames[i].data.size() > MAX_BYTES)
        error($sformatf("core frame %0d: %0d bytes past the limit", i, core_frames[i].data.size()));
    end
    if (port_frames.size() != expect_port.size())
      error($sformatf("%0d frames from the port, expected %0d", port_frames.size(), expect_port.size()));
    for (int i = 0; i < port_frames.size() && i < expect_port.size(); i++) begin
      if (port_frames[i].kind != expect_port[i].kind)
        error($sformatf("port frame %0d of %0d bytes: kind %0d, expected %0d", i, port_frames[i].data.size(),
                        port_frames[i].kind, expect_port[i].kind));
      else if (!same(port_frames[i].data, expect_port[i].data))
        error($sformatf("port frame %0d: %0d bytes differ from the %0d sent", i, port_frames[i].data.size(),
                        expect_port[i].data.size()));
    end
    for (int i = 0; i < 128; i++)
      if (events[i] != expect_events[i])
        error($sformatf("event %0d counted %0d times, expected %0d", i, events[i], expect_events[i]));
    if (core_format_errors != 0) error($sformatf("%0d malformed beats on rx_*", core_format_errors));
    if (missing_gap != 0) error($sformatf("%0d CRC words without an IDLE after them", missing_gap));
    if (flushed_frames != 0) error($sformatf("%0d frames reported flushed", flushed_frames));
    if (stray_states != 0) error($sformatf("%0d receive-clock cycles with a training state that is not one-hot",
                                           stray_states));
    core_frames.delete();
    port_frames.delete();
    expect_core.delete();
    expect_port.delete();
    core_format_errors = 0;
    missing_gap = 0;
    stray_states = 0;
    for (int i = 0; i < 128; i++) begin
      events[i] = 0;
      expect_events[i] = 0;
    end
  endtask

  task automatic check_phase(string name, string detail = "");
    compare_phase();
    if (errors == 0) $display("PASS %s_%s%s", NAME, name, detail);
    else begin
      $display("FAIL %s_%s: %0d errors%s", NAME, name, errors, detail);
      failures++;
    end
    errors = 0;
  endtask

  // -------------------------------------------------------------------------------------------
  // Phases

  initial begin
    byte unsigned bytes[$];
    int           lengths[$];
    realtime      lock_time;
    string        detail;
    int           sent;

    finished = 1'b0;
    failures = 0;
    errors = 0;

    // Training and the lock handshake
    #(200_000);
    ref_rst = 1'b0;
    tx_lock = 1'b1;
    #(100_000);
    core_rst = 1'b0;
    fork
      begin
        wait (rx_locked && partner_locked && port_normal && partner_rx_locked);
        lock_time = $realtime;
      end
      #(400_000_000);
    join_any
    disable fork;
    if (!(rx_locked && partner_locked && port_normal)) begin
      error($sformatf("no lock by %0t: rx_locked %b partner_locked %b port sends normal words %b, partner locked %b",
                      $realtime, rx_locked, partner_locked, port_normal, partner_rx_locked));
      lock_time = $realtime;
    end
    if (first_s_seen != 0) error("the port's first training word does not have s = 0");
    if (training_order_errors != 0) error($sformatf("%0d breaks of the T, T, T, M cycle", training_order_errors));
    if (port_normal_before_s != 0) error("the port left training before the partner sent s = 1");
    #(2_000_000);
    detail = $sformatf(" (locked at %0.1f us, %0d training words from the port)", lock_time / 1.0e6,
                       port_training_words);
    check_phase(PORT_LOCKS_FIRST ? "training_port_first" : "training_partner_first", detail);

    // Frames from the partner, with IDLE words inside and stalls on rx_ready
    rx_stall_percent = 30;
    lengths = '{1, 2, 3, 4, 5, 7, 8, 9, 13, 14, 59, 60, 64, 65, 255, 256, 1500};
    for (int i = 0; i < 40; i++) lengths.push_back($urandom_range(1, 600));
    foreach (lengths[i]) begin
      random_bytes(bytes, lengths[i]);
      partner_frame(bytes, i % 3 == 0 ? 20 : 0, 1'b0, i % 4 == 1 ? 0 : 1);
      expect_core_frame(bytes, 1'b0);
    end
    settle();
    check_phase("rx_frames", $sformatf(" (%0d frames)", lengths.size()));

    // Frames from the core, the last ones with tx_error
    rx_stall_percent = 0;
    lengths = '{1, 2, 3, 4, 5, 7, 8, 9, 15, 16, 17, 60, 64, 256, 1500, 4096};
    for (int i = 0; i < 30; i++) lengths.push_back($urandom_range(1, 600));
    foreach (lengths[i]) begin
      random_bytes(bytes, lengths[i]);
      core_send(bytes, 1'b0, (i % 2 == 1) ? 30 : 0);
      expect_port_frame(bytes, GOOD);
    end
    for (int i = 0; i < 4; i++) begin
      random_bytes(bytes, 20 + 37 * i);
      core_send(bytes, 1'b1, 0);
      expect_port_frame(bytes, INVERTED);
      expect_events[EVENT_BASE + EV_TX_ABORT]++;
    end
    settle(2000);
    check_phase("tx_frames", $sformatf(" (%0d frames, 4 with tx_error)", lengths.size() + 4));

    // Receive errors, each followed by a good frame
    random_bytes(bytes, 100);
    partner_frame(bytes, 0, 1'b1);
    expect_core_frame(bytes, 1'b1);
    expect_events[EVENT_BASE + EV_CRC]++;
    random_bytes(bytes, 61);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);

    random_bytes(bytes, 40);
    for (int offset = 0; offset < 20; offset += 4)
      partner_queue.push_back({1'b0, DATA, bytes[offset + 3], bytes[offset + 2], bytes[offset + 1], bytes[offset]});
    partner_queue.push_back({1'b0, ABORT, 32'h1234_5678});
    partner_queue.push_back({1'b0, IDLE, 32'h0});
    bytes = bytes[0:19];
    expect_core_frame(bytes, 1'b1);
    expect_events[EVENT_BASE + EV_ABORT]++;

    random_bytes(bytes, 33);
    partner_frame(bytes, 0, 1'b0, 0, 1'b1);
    expect_core_frame(bytes, 1'b1);
    expect_events[EVENT_BASE + EV_ABORT]++;
    random_bytes(bytes, 70);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);

    random_bytes(bytes, 24);
    partner_frame(bytes, 0, 1'b0, 1, 1'b0, 1'b1);
    expect_core_frame(bytes, 1'b1);
    expect_events[EVENT_BASE + EV_ABORT]++;

    random_bytes(bytes, 48);
    for (int offset = 0; offset < 16; offset += 4)
      partner_queue.push_back({1'b0, DATA, bytes[offset + 3], bytes[offset + 2], bytes[offset + 1], bytes[offset]});
    partner_queue.push_back({1'b1, ABORT, training_data(1'b0)});
    partner_queue.push_back({1'b0, IDLE, 32'h0});
    expect_core_frame(bytes, 1'b1);
    expect_events[EVENT_BASE + EV_ABORT]++;

    partner_queue.push_back({1'b0, CRC, 32'hDEAD_BEEF});
    partner_queue.push_back({1'b0, IDLE, 32'h0});
    partner_queue.push_back({1'b0, ABORT, 32'h0});
    partner_queue.push_back({1'b0, IDLE, 32'h0});
    random_bytes(bytes, 64);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);
    settle();
    check_phase("rx_errors", " (bad CRC, ABORT, missing CRC, no LAST, training word, stray CRC and ABORT)");

    // Length limit
    random_bytes(bytes, MAX_BYTES);
    partner_frame(bytes, 5);
    expect_core_frame(bytes, 1'b0);
    lengths = '{MAX_BYTES + 1, MAX_BYTES + 4, MAX_BYTES + 300};
    foreach (lengths[i]) begin
      random_bytes(bytes, lengths[i]);
      partner_frame(bytes);
      expect_core_frame(bytes, 1'b1);
      expect_events[EVENT_BASE + EV_OVERSIZE]++;
      random_bytes(bytes, 90);
      partner_frame(bytes);
      expect_core_frame(bytes, 1'b0);
    end
    settle(1000);
    check_phase("length_limit", $sformatf(" (%0d good, %0d, %0d and %0d cut)", MAX_BYTES, MAX_BYTES + 1,
                                          MAX_BYTES + 4, MAX_BYTES + 300));

    // XOFF from the partner pauses the port inside a frame
    check_xoff = 1'b1;
    xoff_violations = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          random_bytes(bytes, i == 0 ? 1500 : 300);
          core_send(bytes, 1'b0, 0);
          expect_port_frame(bytes, GOOD);
        end
      end
      begin
        #(60 * 4 * PARTNER_UI_PS);
        partner_xoff = 1'b1;
        #(400 * 4 * PARTNER_UI_PS);
        partner_xoff = 1'b0;
        #(200 * 4 * PARTNER_UI_PS);
        partner_xoff = 1'b1;
        #(300 * 4 * PARTNER_UI_PS);
        partner_xoff = 1'b0;
      end
    join
    settle(1500);
    check_xoff = 1'b0;
    if (xoff_violations != 0) error($sformatf("%0d non-IDLE words more than %0d words after XOFF", xoff_violations,
                                              XOFF_WORDS));
    check_phase("xoff_from_partner", $sformatf(" (last non-IDLE word %0d words after XOFF, limit %0d)",
                                               xoff_reaction, XOFF_WORDS));

    // XOFF requested by the core reaches the pins
    #(100 * 4 * PARTNER_UI_PS);
    @(negedge core_clk);
    xoff_request_count = 0;
    xoff_request_words = -1;
    xoff_request_timing = 1'b1;
    xoff_request = 1'b1;
    #(200 * 4 * PARTNER_UI_PS);
    if (xoff_request_words < 0 || xoff_request_words > XOFF_REQUEST_WORDS)
      error($sformatf("XOFF reached the pins %0d words after the request, limit %0d", xoff_request_words,
                      XOFF_REQUEST_WORDS));
    if (!port_xoff) error("XOFF not held while requested");
    xoff_request = 1'b0;
    #(200 * 4 * PARTNER_UI_PS);
    if (port_xoff) error("XOFF still set after the request ended");
    check_phase("xoff_request", $sformatf(" (%0d words to the pins)", xoff_request_words));

    // XOFF from the receive buffer: the core stops reading and the partner honours XOFF 32 words late
    partner_pause_delay = XOFF_WORDS;
    port_xoff_words = 0;
    rx_hold = 1'b1;
    sent = 0;
    for (int i = 0; i < 40; i++) begin
      random_bytes(bytes, i % 5 == 0 ? 1500 : 256);
      partner_frame(bytes);
      expect_core_frame(bytes, 1'b0);
      sent += bytes.size();
    end
    #(3000 * 4 * PARTNER_UI_PS);
    if (port_xoff_words == 0) error("no XOFF while the receive buffer filled");
    rx_hold = 1'b0;
    settle(1000);
    partner_pause_delay = 8;
    check_phase("xoff_buffer", $sformatf(" (%0d bytes sent against a held rx_ready, %0d words with XOFF)", sent,
                                         port_xoff_words));

    // Overflow: the partner ignores XOFF while rx_ready is held, and every frame is either
    // delivered whole or counted as overflow
    ignore_xoff = 1'b1;
    rx_hold = 1'b1;
    sent = 0;
    for (int i = 0; i < 30; i++) begin
      random_bytes(bytes, 300 + 20 * i);
      partner_frame(bytes);
      expect_core_frame(bytes, 1'b0);
      sent++;
    end
    settle_queue();
    #(500 * 4 * PARTNER_UI_PS);
    rx_hold = 1'b0;
    #(3000 * 4 * PARTNER_UI_PS);
    ignore_xoff = 1'b0;
    begin
      int good, bad, next;
      good = 0;
      bad  = 0;
      next = 0;
      foreach (core_frames[i]) begin
        if (core_frames[i].error) begin
          bad++;
          continue;
        end
        while (next < expect_core.size() && !same(core_frames[i].data, expect_core[next].data)) next++;
        if (next == expect_core.size()) error($sformatf("core frame %0d is none of the frames sent, in order", i));
        else good++;
        next++;
      end
      if (good + events[EVENT_BASE + EV_OVERFLOW] != sent)
        error($sformatf("%0d frames sent, %0d delivered whole and %0d counted as overflow", sent, good,
                        events[EVENT_BASE + EV_OVERFLOW]));
      if (bad > events[EVENT_BASE + EV_OVERFLOW])
        error($sformatf("%0d frames delivered in error but only %0d counted as overflow", bad,
                        events[EVENT_BASE + EV_OVERFLOW]));
      if (events[EVENT_BASE + EV_OVERFLOW] == 0) error("no overflow with 30 frames against a held rx_ready");
      detail = $sformatf(" (%0d sent, %0d whole, %0d in error, %0d counted)", sent, good, bad,
                         events[EVENT_BASE + EV_OVERFLOW]);
      expect_events[EVENT_BASE + EV_OVERFLOW] = events[EVENT_BASE + EV_OVERFLOW];
      core_frames.delete();
      expect_core.delete();
    end
    check_phase("overflow", detail);

    // Scrub: every frame dropped and counted while drop_frames is high
    @(negedge core_clk);
    drop_frames = 1'b1;
    #(50 * 4 * PARTNER_UI_PS);
    for (int i = 0; i < 7; i++) begin
      random_bytes(bytes, 64 + 40 * i);
      partner_frame(bytes);
      expect_events[EVENT_BASE + EV_SCRUB]++;
    end
    settle();
    @(negedge core_clk);
    drop_frames = 1'b0;
    #(50 * 4 * PARTNER_UI_PS);
    random_bytes(bytes, 200);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);
    settle();
    check_phase("scrub", " (7 frames dropped)");

    // The partner retrains with s = 0: the port trains until it sees s = 1 again
    force_training = 1'b1;
    force_s_zero = 1'b1;
    port_training_words = 0;
    #(200 * 4 * PARTNER_UI_PS);
    if (port_training_words < 100) error($sformatf("the port sent %0d training words in 200 while the partner trained with s = 0",
                                                   port_training_words));
    force_s_zero = 1'b0;
    #(100 * 4 * PARTNER_UI_PS);
    force_training = 1'b0;
    #(100 * 4 * PARTNER_UI_PS);
    random_bytes(bytes, 300);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);
    random_bytes(bytes, 300);
    core_send(bytes, 1'b0, 0);
    expect_port_frame(bytes, GOOD);
    settle();
    check_phase("retrain", $sformatf(" (%0d training words)", port_training_words));

    // Retraining inside a frame from the core: the frame ends bad at the partner, and the next
    // frame after training arrives whole
    fork
      begin
        random_bytes(bytes, 4000);
        core_send(bytes, 1'b0, 0);
      end
      begin
        wait (frame_state == 1 && current.size() > 400);
        force_training = 1'b1;
        force_s_zero = 1'b1;
        #(200 * 4 * PARTNER_UI_PS);
        force_s_zero = 1'b0;
        #(60 * 4 * PARTNER_UI_PS);
        force_training = 1'b0;
      end
    join
    settle_queue();
    #(1000 * 4 * PARTNER_UI_PS);
    random_bytes(bytes, 300);
    core_send(bytes, 1'b0, 0);
    #(1000 * 4 * PARTNER_UI_PS);
    if (port_frames.size() < 2) begin
      error($sformatf("%0d frames from the port, expected the cut one and the next", port_frames.size()));
    end else begin
      if (port_frames[0].kind != ENDED_BAD) error($sformatf("the cut frame arrived as kind %0d", port_frames[0].kind));
      if (port_frames[$].kind != GOOD || !same(port_frames[$].data, bytes)) error("the frame after training is not whole");
      for (int i = 1; i < port_frames.size() - 1; i++)
        if (port_frames[i].kind == GOOD) error($sformatf("port frame %0d of %0d bytes passes its CRC", i,
                                                         port_frames[i].data.size()));
    end
    detail = $sformatf(" (%0d frames from the port, the cut one after %0d bytes)", port_frames.size(),
                       port_frames.size() > 0 ? port_frames[0].data.size() : 0);
    port_frames.delete();
    // no counter is defined for a frame cut by training
    for (int i = 0; i < 128; i++) events[i] = 0;
    check_phase("retrain_inside_frame", detail);

    // More entries into training: short retrainings by the partner at varied word offsets, so
    // that they meet the port's training cycle in different phases, and a lost forwarded clock
    for (int i = 0; i < 12; i++) begin
      #((40 + $urandom_range(3)) * 4 * PARTNER_UI_PS);
      force_training = 1'b1;
      force_s_zero = 1'b1;
      #(32 * 4 * PARTNER_UI_PS);
      force_s_zero = 1'b0;
      #(32 * 4 * PARTNER_UI_PS);
      force_training = 1'b0;
    end
    #(100 * 4 * PARTNER_UI_PS);
    partner_clock_stopped = 1'b1;
    #(5_000_000);
    if (rx_locked) error("the port is still locked 5 us after its forwarded clock stopped");
    partner_clock_stopped = 1'b0;
    fork
      wait (rx_locked && partner_locked && !partner_training_now);
      #(1_000_000_000);
    join_any
    disable fork;
    if (!(rx_locked && partner_locked && !partner_training_now))
      error($sformatf("no lock by %0.1f us after the partner's clock returned", $realtime / 1.0e6));
    random_bytes(bytes, 300);
    partner_frame(bytes);
    expect_core_frame(bytes, 1'b0);
    random_bytes(bytes, 300);
    core_send(bytes, 1'b0, 0);
    expect_port_frame(bytes, GOOD);
    settle();

    // every entry seen in the whole run, from reset on, began with T
    foreach (entry_report[i]) error(entry_report[i]);
    if (entry_count < 16)
      error($sformatf("%0d entries into training seen, expected at least 16 (reset, 14 retrainings, a lost clock)",
                      entry_count));
    check_phase("training_entry", $sformatf(" (%0d entries, %0d of them with T)", entry_count, entry_t_count));

    // Upsets of the training state. The receiver restarts without a reset, both ends train
    // again, and frames pass both ways afterwards.
    begin
      int      resets_before, s_zero_before;
      realtime plant_time;
      byte unsigned frame[$];
      resets_before = rx_reset_cycles;

      // locked and idle, no flag
      error_context = "no flag: ";
      s_zero_before = port_s_zero_words;
      plant_state('0, 1'b0);
      wait_retrain(s_zero_before);
      upset_traffic(300);
      compare_phase();

      // locked, S_LOCKED with a second flag
      error_context = "S_LOCKED and S_VERIFY: ";
      s_zero_before = port_s_zero_words;
      plant_state(TRAIN_STATES'(1) << S_VERIFY, 1'b1);
      wait_retrain(s_zero_before);
      upset_traffic(400);
      compare_phase();

      error_context = "S_LOCKED and S_LOAD: ";
      s_zero_before = port_s_zero_words;
      plant_state(TRAIN_STATES'(1) << S_LOAD, 1'b1);
      wait_retrain(s_zero_before);
      upset_traffic(500);
      compare_phase();

      // A frame from the partner is under way. The partner drops the rest of it once it trains,
      // as a transmitter that enters training inside a frame does, so the port must end the
      // frame bad with the first training word after it has locked again.
      error_context = "inside a frame: ";
      random_bytes(frame, 1500);
      partner_frame(frame);
      expect_core_frame(frame, 1'b1);
      expect_events[EVENT_BASE + EV_ABORT]++;
      wait (partner_queue.size() < 200);
      s_zero_before = port_s_zero_words;
      plant_time = $realtime;
      plant_state('0, 1'b0);
      fork
        wait (partner_training_now);
        #(2_000_000);
      join_any
      disable fork;
      partner_queue.delete();
      wait_retrain(s_zero_before);
      upset_traffic(200);
      if (core_frames.size() > 0 && core_frames[0].error &&
          !(rx_lock_rise > plant_time && core_frames[0].arrival > rx_lock_rise))
        error($sformatf("the cut frame reached the core at %0.3f us, before the lock at %0.3f us",
                        core_frames[0].arrival / 1.0e6, rx_lock_rise / 1.0e6));
      compare_phase();

      // upsets in training, two flags in the delay search and in the bit alignment and none in
      // the deskew
      error_context = "in training: ";
      s_zero_before = port_s_zero_words;
      plant_state('0, 1'b0);
      #(1_000_000);
      wait_state(S_DWELL);
      plant_state(TRAIN_STATES'(1) << S_DESKEW, 1'b1);
      wait_state(S_ALIGN_CHECK);
      plant_state(TRAIN_STATES'(1) << S_LAST_TAP, 1'b1);
      wait_state(S_DESKEW);
      plant_state('0, 1'b0);
      wait_retrain(s_zero_before);
      upset_traffic(600);
      compare_phase();

      error_context = "";
      if (rx_reset_cycles != resets_before)
        error($sformatf("the receive domain was reset for %0d cycles", rx_reset_cycles - resets_before));
      detail = $sformatf(" (%0d upsets: S_LOAD after %s cycles, unlocked after %s, locked again after %s us)",
                         plants, span(load_cycles), span(unlock_cycles), span_us(relock_times));
    end
    check_phase("upset", detail);

    finished = 1'b1;
  end

endmodule

module link_tb;

  logic host_finished, line_finished;
  int   host_failures, line_failures;

  // The CRC steps of link_pkg against a bit-serial step, over values from a
  // local generator so that the benches' random streams stay as they are
  function automatic logic [31:0] serial_step(logic [31:0] crc, logic [63:0] data, int bits);
    for (int i = 0; i < bits; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  int crc_failures = 0;

  initial begin
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
    logic [31:0] crc;
    logic [63:0] data;
    string       check = "123456789";
    for (int n = 0; n < 20000; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      crc   = state[63:32] ^ state[31:0];
      data  = {state[31:0], state[63:32]} ^ {2{crc}};
      if ((link_pkg::crc_reg64(crc ^ data[31:0]) ^ link_pkg::crc_reg32(data[63:32])) != serial_step(crc, data, 64) ||
          link_pkg::crc_reg8(crc ^ {24'd0, data[7:0]}) != serial_step(crc, data, 8))
        crc_failures++;
    end
    crc = link_pkg::CRC_INIT;
    for (int i = 0; i < check.len(); i++) crc = link_pkg::crc_reg8(crc ^ {24'd0, check[i]});
    if (~crc != 32'hCBF4_3926) crc_failures++;
    if (crc_failures == 0) $display("PASS link_crc_steps (20000 random 64- and 8-bit steps, check value %h)", ~crc);
    else $display("FAIL link_crc_steps: %0d mismatches, check value %h", crc_failures, ~crc);
  end

  link_bench #(.NAME("link_host"), .MAX_BYTES(4096), .EVENT_BASE(0), .PORT_LOCKS_FIRST(1'b0),
               .TX_HALF_PS(1666), .PARTNER_UI_PS(1667))
    host (.finished(host_finished), .failures(host_failures));

  link_bench #(.NAME("link_line"), .MAX_BYTES(4136), .EVENT_BASE(8), .PORT_LOCKS_FIRST(1'b1),
               .TX_HALF_PS(1667), .PARTNER_UI_PS(1666), .UI_SKEW({3'd2, 3'd1, 3'd3, 3'd0, 3'd2, 3'd4, 3'd0, 3'd1, 3'd0}))
    line (.finished(line_finished), .failures(line_failures));

  // the flag copies inside the ports, checked by tb/copy_checks.sv
  copy_census #(.EXPECTED("link_reset_copies=2 link_rx_core=2 link_rx_train=2"), .ARMED_BY(20.0e6)) copy_census ();

  initial begin
    fork
      wait (host_finished && line_finished);
      #(64'd3_000_000_000);
    join_any
    if (!(host_finished && line_finished)) $display("FAIL link_tb: simulation time-out at %0t", $realtime);
    $display("link_tb: %0d failures", host_failures + line_failures + (crc_failures != 0));
    $finish;
  end

endmodule
