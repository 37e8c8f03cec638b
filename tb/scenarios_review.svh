// Scenarios for review findings P9, R9, S5 and T2

  // ------------------------------------------------------------------
  // Paths into the engine for the read-lag scenario. An event is raised by
  // forcing a unit's event output for one core cycle and a counter is read by
  // forcing the request that the SPI port gives the register bus, so that both
  // instants are exact to the cycle.

`define SIG_CORE_CLK h.dut.clk
`define SIG_ENGINE   h.dut

  // ------------------------------------------------------------------
  // common steps

  // +plant=NAME spoils one input of scenario NAME on purpose, so that a run
  // shows its checks failing
  function automatic bit planted(string name);
    string value;
    return $value$plusargs("plant=%s", value) && value == name;
  endfunction

  task automatic read_counter(int index, output int value);
    logic [31:0] data;
    h.read(REG_COUNTER + 16'(index), data);
    value = int'(data);
  endtask

  // engine and model counts of a list of counters, after the model has caught up
  task automatic snapshot(input int indices[], output int engine[], output int model[]);
    engine = new[indices.size()];
    model = new[indices.size()];
    foreach (indices[i]) read_counter(indices[i], engine[i]);
    h.sync_model();
    foreach (indices[i]) model[i] = int'(h.model_read(REG_COUNTER + 16'(indices[i])));
  endtask

  // every counter of the list moved by as much in the engine as in the model
  task automatic check_moved(string what, input int indices[], input int engine_before[],
                             input int model_before[]);
    int engine_after[];
    int model_after[];
    snapshot(indices, engine_after, model_after);
    foreach (indices[i])
      if (engine_after[i] - engine_before[i] != model_after[i] - model_before[i])
        h.fail($sformatf("%s: counter %0d moved by %0d, model by %0d", what, indices[i],
                         engine_after[i] - engine_before[i], model_after[i] - model_before[i]));
  endtask

  // ------------------------------------------------------------------
  // T2: read lag of the event counts

`ifndef GATE_LEVEL
  int unsigned core_cycle;
  logic [6:0]  lag_index;
  logic [15:0] lag_address;
  logic [11:0] lag_frames = 12'd1;

  always @(posedge `SIG_CORE_CLK) core_cycle <= core_cycle + 1;

  typedef enum int {
    SOURCE_HOST, SOURCE_LINE, SOURCE_STORE, SOURCE_STORE_ECC, SOURCE_SEAL, SOURCE_SEAL_SECOND,
    SOURCE_OPEN, SOURCE_OPEN_EARLY, SOURCE_HOLD,
    SOURCE_FLUSH_HOST_RX, SOURCE_FLUSH_HOST_TX, SOURCE_FLUSH_LINE_RX, SOURCE_FLUSH_LINE_TX,
    SOURCE_KEY_CORRECTED, SOURCE_COUNTER_CORRECTED, SOURCE_REPLAY_CORRECTED, SOURCE_STAT_CORRECTED,
    SOURCE_SEAL_CLASS_CORRECTED, SOURCE_OPEN_CLASS_CORRECTED, SOURCE_HOLD_CORRECTED
  } event_source_t;

  // A released flop output keeps the forced value until its next clock edge,
  // so every forced pulse is followed by one cycle forced low before the
  // release. Each force target is named in a case item because the
  // simulator takes only static targets.
  typedef enum int {FORCE_RELEASE, FORCE_HIGH, FORCE_LOW} force_t;

  task automatic force_event(event_source_t source, force_t mode);
    case (mode)
      FORCE_HIGH:
        case (source)
          SOURCE_HOST:        begin force `SIG_ENGINE.host_ev_valid = 1'b1; force `SIG_ENGINE.host_ev_index = lag_index; end
          SOURCE_LINE:        begin force `SIG_ENGINE.line_ev_valid = 1'b1; force `SIG_ENGINE.line_ev_index = lag_index; end
          SOURCE_STORE:       begin force `SIG_ENGINE.store_ev_valid = 1'b1; force `SIG_ENGINE.store_ev_index = lag_index; end
          SOURCE_STORE_ECC:   begin force `SIG_ENGINE.store_ecc_ev_valid = 1'b1; force `SIG_ENGINE.store_ecc_ev_index = lag_index; end
          SOURCE_SEAL:        begin force `SIG_ENGINE.seal_ev_valid = 1'b1; force `SIG_ENGINE.seal_ev_index = lag_index; end
          SOURCE_SEAL_SECOND: begin force `SIG_ENGINE.seal_ev2_valid = 1'b1; force `SIG_ENGINE.seal_ev2_index = lag_index; end
          SOURCE_OPEN:        begin force `SIG_ENGINE.open_ev_valid = 1'b1; force `SIG_ENGINE.open_ev_index = lag_index; end
          SOURCE_OPEN_EARLY:  begin force `SIG_ENGINE.open_early_ev_valid = 1'b1; force `SIG_ENGINE.open_early_ev_index = lag_index; end
          SOURCE_HOLD:        begin force `SIG_ENGINE.hold_ev_valid = 1'b1; force `SIG_ENGINE.hold_ev_index = lag_index; end
          SOURCE_FLUSH_HOST_RX: begin force `SIG_ENGINE.host_rx_flush_valid = 1'b1; force `SIG_ENGINE.host_rx_flush_frames = lag_frames; end
          SOURCE_FLUSH_HOST_TX: begin force `SIG_ENGINE.host_tx_flush_valid = 1'b1; force `SIG_ENGINE.host_tx_flush_frames = lag_frames; end
          SOURCE_FLUSH_LINE_RX: begin force `SIG_ENGINE.line_rx_flush_valid = 1'b1; force `SIG_ENGINE.line_rx_flush_frames = lag_frames; end
          SOURCE_FLUSH_LINE_TX: begin force `SIG_ENGINE.line_tx_flush_valid = 1'b1; force `SIG_ENGINE.line_tx_flush_frames = lag_frames; end
          SOURCE_KEY_CORRECTED:        force `SIG_ENGINE.key_corrected = 1'b1;
          SOURCE_COUNTER_CORRECTED:    force `SIG_ENGINE.counter_corrected = 1'b1;
          SOURCE_REPLAY_CORRECTED:     force `SIG_ENGINE.replay_corrected = 1'b1;
          SOURCE_STAT_CORRECTED:       force `SIG_ENGINE.stat_corrected = 1'b1;
          SOURCE_SEAL_CLASS_CORRECTED: force `SIG_ENGINE.seal_class_ev_valid = 1'b1;
          SOURCE_OPEN_CLASS_CORRECTED: force `SIG_ENGINE.open_class_ev_valid = 1'b1;
          SOURCE_HOLD_CORRECTED:       force `SIG_ENGINE.hold_corrected_ev_valid = 1'b1;
          default: h.fail($sformatf("no event source %0d", source));
        endcase
      FORCE_LOW:
        case (source)
          SOURCE_HOST:        begin force `SIG_ENGINE.host_ev_valid = 1'b0; force `SIG_ENGINE.host_ev_index = lag_index; end
          SOURCE_LINE:        begin force `SIG_ENGINE.line_ev_valid = 1'b0; force `SIG_ENGINE.line_ev_index = lag_index; end
          SOURCE_STORE:       begin force `SIG_ENGINE.store_ev_valid = 1'b0; force `SIG_ENGINE.store_ev_index = lag_index; end
          SOURCE_STORE_ECC:   begin force `SIG_ENGINE.store_ecc_ev_valid = 1'b0; force `SIG_ENGINE.store_ecc_ev_index = lag_index; end
          SOURCE_SEAL:        begin force `SIG_ENGINE.seal_ev_valid = 1'b0; force `SIG_ENGINE.seal_ev_index = lag_index; end
          SOURCE_SEAL_SECOND: begin force `SIG_ENGINE.seal_ev2_valid = 1'b0; force `SIG_ENGINE.seal_ev2_index = lag_index; end
          SOURCE_OPEN:        begin force `SIG_ENGINE.open_ev_valid = 1'b0; force `SIG_ENGINE.open_ev_index = lag_index; end
          SOURCE_OPEN_EARLY:  begin force `SIG_ENGINE.open_early_ev_valid = 1'b0; force `SIG_ENGINE.open_early_ev_index = lag_index; end
          SOURCE_HOLD:        begin force `SIG_ENGINE.hold_ev_valid = 1'b0; force `SIG_ENGINE.hold_ev_index = lag_index; end
          SOURCE_FLUSH_HOST_RX: begin force `SIG_ENGINE.host_rx_flush_valid = 1'b0; force `SIG_ENGINE.host_rx_flush_frames = lag_frames; end
          SOURCE_FLUSH_HOST_TX: begin force `SIG_ENGINE.host_tx_flush_valid = 1'b0; force `SIG_ENGINE.host_tx_flush_frames = lag_frames; end
          SOURCE_FLUSH_LINE_RX: begin force `SIG_ENGINE.line_rx_flush_valid = 1'b0; force `SIG_ENGINE.line_rx_flush_frames = lag_frames; end
          SOURCE_FLUSH_LINE_TX: begin force `SIG_ENGINE.line_tx_flush_valid = 1'b0; force `SIG_ENGINE.line_tx_flush_frames = lag_frames; end
          SOURCE_KEY_CORRECTED:        force `SIG_ENGINE.key_corrected = 1'b0;
          SOURCE_COUNTER_CORRECTED:    force `SIG_ENGINE.counter_corrected = 1'b0;
          SOURCE_REPLAY_CORRECTED:     force `SIG_ENGINE.replay_corrected = 1'b0;
          SOURCE_STAT_CORRECTED:       force `SIG_ENGINE.stat_corrected = 1'b0;
          SOURCE_SEAL_CLASS_CORRECTED: force `SIG_ENGINE.seal_class_ev_valid = 1'b0;
          SOURCE_OPEN_CLASS_CORRECTED: force `SIG_ENGINE.open_class_ev_valid = 1'b0;
          SOURCE_HOLD_CORRECTED:       force `SIG_ENGINE.hold_corrected_ev_valid = 1'b0;
          default: ;
        endcase
      default:
        case (source)
          SOURCE_HOST:        begin release `SIG_ENGINE.host_ev_valid; release `SIG_ENGINE.host_ev_index; end
          SOURCE_LINE:        begin release `SIG_ENGINE.line_ev_valid; release `SIG_ENGINE.line_ev_index; end
          SOURCE_STORE:       begin release `SIG_ENGINE.store_ev_valid; release `SIG_ENGINE.store_ev_index; end
          SOURCE_STORE_ECC:   begin release `SIG_ENGINE.store_ecc_ev_valid; release `SIG_ENGINE.store_ecc_ev_index; end
          SOURCE_SEAL:        begin release `SIG_ENGINE.seal_ev_valid; release `SIG_ENGINE.seal_ev_index; end
          SOURCE_SEAL_SECOND: begin release `SIG_ENGINE.seal_ev2_valid; release `SIG_ENGINE.seal_ev2_index; end
          SOURCE_OPEN:        begin release `SIG_ENGINE.open_ev_valid; release `SIG_ENGINE.open_ev_index; end
          SOURCE_OPEN_EARLY:  begin release `SIG_ENGINE.open_early_ev_valid; release `SIG_ENGINE.open_early_ev_index; end
          SOURCE_HOLD:        begin release `SIG_ENGINE.hold_ev_valid; release `SIG_ENGINE.hold_ev_index; end
          SOURCE_FLUSH_HOST_RX: begin release `SIG_ENGINE.host_rx_flush_valid; release `SIG_ENGINE.host_rx_flush_frames; end
          SOURCE_FLUSH_HOST_TX: begin release `SIG_ENGINE.host_tx_flush_valid; release `SIG_ENGINE.host_tx_flush_frames; end
          SOURCE_FLUSH_LINE_RX: begin release `SIG_ENGINE.line_rx_flush_valid; release `SIG_ENGINE.line_rx_flush_frames; end
          SOURCE_FLUSH_LINE_TX: begin release `SIG_ENGINE.line_tx_flush_valid; release `SIG_ENGINE.line_tx_flush_frames; end
          SOURCE_KEY_CORRECTED:        release `SIG_ENGINE.key_corrected;
          SOURCE_COUNTER_CORRECTED:    release `SIG_ENGINE.counter_corrected;
          SOURCE_REPLAY_CORRECTED:     release `SIG_ENGINE.replay_corrected;
          SOURCE_STAT_CORRECTED:       release `SIG_ENGINE.stat_corrected;
          SOURCE_SEAL_CLASS_CORRECTED: release `SIG_ENGINE.seal_class_ev_valid;
          SOURCE_OPEN_CLASS_CORRECTED: release `SIG_ENGINE.open_class_ev_valid;
          SOURCE_HOLD_CORRECTED:       release `SIG_ENGINE.hold_corrected_ev_valid;
          default: ;
        endcase
    endcase
  endtask

  // The request is high for the core clock edge that follows the call, which
  // must be made between edges.
  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    lag_address = address;
    force `SIG_ENGINE.bus_valid = 1'b1;
    force `SIG_ENGINE.bus_write = 1'b0;
    force `SIG_ENGINE.bus_address = lag_address;
    @(negedge `SIG_CORE_CLK);
    force `SIG_ENGINE.bus_valid = 1'b0;
    @(negedge `SIG_CORE_CLK);
    release `SIG_ENGINE.bus_valid;
    release `SIG_ENGINE.bus_write;
    release `SIG_ENGINE.bus_address;
    data = 'x;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      if (`SIG_ENGINE.bus_rdone) begin
        if (!`SIG_ENGINE.bus_rvalid) h.fail($sformatf("read of 0x%04h answered not valid", address));
        data = `SIG_ENGINE.bus_rdata;
        return;
      end
      @(negedge `SIG_CORE_CLK);
    end
    h.fail($sformatf("read of 0x%04h not answered within 64 cycles", address));
  endtask

  int lag_bound = 22;
  int lag_reads[2];
  int lag_missing[2];

  // One event of counter index at a cycle whose number is phase modulo
  // slots, and a read whose request reaches the register bus lag cycles
  // later. The count must then be one more than before, or, a cycle short
  // of the bound, may still be the old one.
  task automatic lag_trial(event_source_t source, int index, int slots, int phase, int lag, inout logic [31:0] count);
    logic [31:0] early, settled;
    int kind = lag >= lag_bound ? 1 : 0;
    lag_index = 7'(index);
    @(negedge `SIG_CORE_CLK);
    while (int'(core_cycle % slots) != phase) @(negedge `SIG_CORE_CLK);
    force_event(source, FORCE_HIGH);
    @(negedge `SIG_CORE_CLK);
    force_event(source, FORCE_LOW);
    @(negedge `SIG_CORE_CLK);
    force_event(source, FORCE_RELEASE);
    repeat (lag - 2) @(negedge `SIG_CORE_CLK);
    bus_read(REG_COUNTER + 16'(index), early);
    lag_reads[kind]++;
    if (early == count) begin
      lag_missing[kind]++;
      if (kind == 1)
        h.fail($sformatf("counter %0d (source %s, phase %0d of %0d) read %0d cycles after its event without it",
                         index, source.name(), phase, slots, lag));
    end else if (early != count + 1)
      h.fail($sformatf("counter %0d read %0d cycles after one event: %0d, was %0d", index, lag, early, count));

    repeat (64) @(negedge `SIG_CORE_CLK);
    bus_read(REG_COUNTER + 16'(index), settled);
    if (settled != count + 1)
      h.fail($sformatf("counter %0d is %0d 64 cycles after one event, was %0d", index, settled, count));
    count = settled;
  endtask

  // every counter of a source at every phase of its tally, a cycle short of the bound and at it
  task automatic lag_source(event_source_t source, logic [63:0] counters, int slots);
    for (int index = 0; index < 64; index++) begin
      logic [31:0] count;
      if (!counters[index]) continue;
      @(negedge `SIG_CORE_CLK);
      bus_read(REG_COUNTER + 16'(index), count);
      for (int phase = 0; phase < slots; phase++) begin
        lag_trial(source, index, slots, phase, lag_bound - 1, count);
        lag_trial(source, index, slots, phase, lag_bound, count);
      end
    end
  endtask

  task automatic read_lag();
    void'($value$plusargs("lag_bound=%d", lag_bound));
    $display("[%s] bound %0d core cycles", h.scenario, lag_bound);

    // drop and event counters, each with as many phases as its unit's tally has counters
    lag_source(SOURCE_HOST, 64'h0000_0000_0000_006F, 6);
    lag_source(SOURCE_LINE, 64'h0000_0000_0000_6F00, 6);
    lag_source(SOURCE_STORE, 64'h0000_0000_023F_0000, 7);
    lag_source(SOURCE_STORE_ECC, 64'h0000_0000_0200_0000, 7);
    lag_source(SOURCE_SEAL, 64'h000A_0000_01C0_0000, 5);
    lag_source(SOURCE_SEAL_SECOND, 64'h000A_0000_0000_0000, 5);
    lag_source(SOURCE_OPEN, 64'h0014_7FFF_0000_0000, 17);
    lag_source(SOURCE_OPEN_EARLY, 64'h0000_0003_0000_0000, 17);
    lag_source(SOURCE_HOLD, 64'h0000_8000_0000_0000, 1);

    // flush counts and the corrected-ECC sources
    lag_source(SOURCE_FLUSH_HOST_RX, 64'h1 << 4, 2);
    lag_source(SOURCE_FLUSH_HOST_TX, 64'h1 << 7, 2);
    lag_source(SOURCE_FLUSH_LINE_RX, 64'h1 << 12, 2);
    lag_source(SOURCE_FLUSH_LINE_TX, 64'h1 << 15, 2);
    lag_source(SOURCE_KEY_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_COUNTER_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_REPLAY_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_STAT_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_SEAL_CLASS_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_OPEN_CLASS_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_HOLD_CORRECTED, 64'h1 << COUNT_CORRECTED, 2);
    lag_source(SOURCE_STORE_ECC, 64'h1 << COUNT_CORRECTED, 2);

    for (int kind = 0; kind < 2; kind++)
      $display("[%s] %0d of %0d reads %0d cycles after the event miss it", h.scenario, lag_missing[kind],
               lag_reads[kind], lag_bound - 1 + kind);

    // The bound must be tight as well as met: some event a cycle short of it
    // is not yet in its counter.
    if (lag_missing[0] == 0)
      h.fail($sformatf("no read %0d cycles after its event missed it, so a bound of %0d is not tight",
                       lag_bound - 1, lag_bound));

    // the SPI path reads what the forced reads saw
    begin
      logic [31:0] forced, spi;
      @(negedge `SIG_CORE_CLK);
      bus_read(REG_COUNTER + 16'(COUNT_CORRECTED), forced);
      h.read(REG_COUNTER + 16'(COUNT_CORRECTED), spi);
      if (spi != forced) h.fail($sformatf("counter 48 reads %0d over SPI and %0d on the bus", spi, forced));
    end
  endtask
`else
  task automatic read_lag();
    h.fail("read_lag forces its events through the RTL hierarchy");
  endtask
`endif

  // ------------------------------------------------------------------
  // S5: INSTALL with incomplete key staging

  task automatic stage_words(bit [255:0] key, int skip = -1, bit mirror = 1'b1);
    bit [127:0] subkey = tb_lib::aes256_encrypt(key, '0);
    for (int i = 0; i < 12; i++)
      if (i != skip) h.write(REG_KEY_STAGE + 16'(i), i < 8 ? key[32*i +: 32] : subkey[32*(i-8) +: 32], mirror);
  endtask

  task automatic expect_slot(string what, int group, int slot, bit valid);
    logic [31:0] data;
    h.write(REG_EPOCH_QUERY, 32'(group));
    h.read(REG_EPOCH_STATE, data);
    if (!data[31] || data[slot] != valid)
      h.fail($sformatf("%s: EPOCH_STATE of group %0d reads 0x%08h, slot %0d should be %s", what, group, data, slot,
                       valid ? "valid" : "invalid"));
  endtask

  // ERROR bits 0 to 8 exactly, against the expectation and the model
  task automatic expect_errors(string what, logic [31:0] bits);
    logic [31:0] data, predicted;
    h.read(REG_ERROR, data);
    h.sync_model();
    predicted = h.model_read(REG_ERROR) | h.extra_error;
    if ((data & 32'h1FF) != bits)
      h.fail($sformatf("%s: ERROR reads 0x%03h, expected 0x%03h", what, data & 32'h1FF, bits));
    if ((data & 32'h1FF) != (predicted & 32'h1FF))
      h.fail($sformatf("%s: ERROR reads 0x%03h, model 0x%03h", what, data & 32'h1FF, predicted & 32'h1FF));
    h.write(REG_ERROR, 32'h1FF);
    h.extra_error = '0;
  endtask

  // Frames both ways under group A's slot 1, then slot 1 retired. The peer
  // seals the line frames with the key it was given directly, so a wrong
  // staged word shows up as a tag failure in the engine.
  task automatic use_slot_one(string what);
    int delivered[2] = h.delivered;
    h.installed_key[2 * GROUP_A + 1] = KEY_A1;
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 1);
    h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b1, 10'(GROUP_A)});
    host_send(seal_a, 256);
    line_send(open_a, 256);
    h.drain();
    if (h.delivered[0] - delivered[0] != 1 || h.delivered[1] - delivered[1] != 1)
      h.fail($sformatf("%s: %0d and %0d frames delivered under slot 1, 1 and 1 sent", what,
                       h.delivered[0] - delivered[0], h.delivered[1] - delivered[1]));
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b0, 10'(GROUP_A)});
    h.epoch_command(EPOCH_RETIRE, GROUP_A, 1);
    expect_slot({what, ", retired"}, GROUP_A, 1, 1'b0);
  endtask

  task automatic staging();
    h.peer_key(GROUP_A, 1, KEY_A1);
    expect_errors("after configuration", 32'h0);

    // an accepted INSTALL leaves every word unwritten
    h.epoch_command(EPOCH_INSTALL, GROUP_A, 1);
    expect_slot("INSTALL right after another", GROUP_A, 1, 1'b0);
    expect_errors("INSTALL right after another", 32'h2);

    // each word missing in turn; the other eleven stay written, so writing
    // the missing one completes the row
    for (int missing = 0; missing < 12; missing++) begin
      string what = $sformatf("word %0d missing", missing);
      stage_words(KEY_A1, missing == 7 && planted("staging") ? -1 : missing);
      h.epoch_command(EPOCH_INSTALL, GROUP_A, 1);
      expect_slot(what, GROUP_A, 1, 1'b0);
      expect_errors(what, 32'h2);
      h.epoch_command(EPOCH_INSTALL, GROUP_A, 1);
      expect_slot({what, ", INSTALL again"}, GROUP_A, 1, 1'b0);
      expect_errors({what, ", INSTALL again"}, 32'h2);

      begin
        bit [127:0] subkey = tb_lib::aes256_encrypt(KEY_A1, '0);
        h.write(REG_KEY_STAGE + 16'(missing), missing < 8 ? KEY_A1[32*missing +: 32] : subkey[32*(missing-8) +: 32]);
      end
      h.epoch_command(EPOCH_INSTALL, GROUP_A, 1);
      expect_slot({what, ", then written"}, GROUP_A, 1, 1'b1);
      expect_errors({what, ", then written"}, 32'h0);
      use_slot_one(what);
    end

    // all twelve, refused by the slot rules, then taken into the free slot unwritten
    stage_words(KEY_A1);
    h.epoch_command(EPOCH_INSTALL, GROUP_A, 0);
    expect_errors("INSTALL into a valid slot", 32'h4);
    h.epoch_command(EPOCH_INSTALL, GROUP_A, 1);
    expect_slot("INSTALL after a slot refusal", GROUP_A, 1, 1'b1);
    expect_errors("INSTALL after a slot refusal", 32'h0);
    use_slot_one("INSTALL after a slot refusal");

    // words written before a core reset do not count after it
    stage_words(KEY_A0);
    reset_engine(1.0e6);
    wait_ready();
    stage_words(KEY_A0, 5);
    h.epoch_command(EPOCH_INSTALL, GROUP_A, 0);
    expect_slot("eleven words after a reset", GROUP_A, 0, 1'b0);
    expect_errors("eleven words after a reset", 32'h2);

    // The row loaded right after a reset: the first writes meet the scrub
    // and are refused, so the INSTALL after the last word must be refused
    // too. None of these writes reaches the model, which then refuses the
    // INSTALL for want of any word.
    reset_engine(1.0e6);
    stage_words(KEY_A0, -1, 1'b0);
    h.wait_status(32'h1, 32'h0, 100.0e6, "scrub after the core reset");
    h.epoch_command(EPOCH_INSTALL, GROUP_A, 0);
    expect_slot("row loaded during the scrub", GROUP_A, 0, 1'b0);
    h.extra_error[ERR_BUSY_WRITE] = 1'b1;
    expect_errors("row loaded during the scrub", 32'h3);
    wait_ready();

    // the row written whole again after the scrub, then traffic both ways
    resume_after_reset();
  endtask

  // ------------------------------------------------------------------
  // R9: the core reset swept over the passage of a frame

  // A frame each way, then the core PLL loses lock offset core cycles after
  // the host frame's first word left the partner. The frames that the reset
  // meets may be lost, and must then be counted. Traffic after the scrub and
  // the new epoch must come out exactly and be counted exactly. Both frames
  // coming through says that the reset came after their passage.
  task automatic sweep_reset(int bytes, int offset, output bit came_through);
    string what = $sformatf("%0d-byte frame, reset at cycle %0d", bytes, offset);
    tb_frame host_frame = h.host_frame(seal_a, payload_for(bytes));
    tb_frame line_frame = h.line_frame(open_a, payload_for(bytes));
    int delivered[2] = h.delivered;
    int lost[2];
    int engine_before[];
    int model_before[];
    int forwarded[] = '{COUNT_SEALED, COUNT_OPENED, COUNT_SEAL_CLEAR, COUNT_OPEN_CLEAR};

    h.loss_begin();
    h.host.send(host_frame);
    h.line.send(line_frame);
    hosts_sent++;
    lines_sent++;
    wait_started(host_frame);
    wait_started(line_frame);
    h.hold_starts($realtime, $realtime + 2.0e6 + h.EDGE_WORDS * h.WORD_PS);
    if (host_frame.t_first + offset * h.CORE_PS > $realtime) #(host_frame.t_first + offset * h.CORE_PS - $realtime);
    h.core_reset_begin();
`ifdef GATE_LEVEL
    h.fail("the core PLL lock is forced through the RTL hierarchy");
`else
    force `SIG_CORE_LOCK = 1'b0;
    #(0.5e6);
    force `SIG_CORE_LOCK = 1'b1;
    release `SIG_CORE_LOCK;
`endif
    h.core_reset_end();
    h.hold_scrub_end();
    h.wait_status(32'h1, 32'h0, 100.0e6, {what, ": scrub"});
    h.drain(15.0e6);
    h.loss_finish();
    came_through = h.delivered[0] - delivered[0] == 1 && h.delivered[1] - delivered[1] == 1;

    // new epoch for group A; the peer moves a window on past frames that may or may not have committed
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));
    resync_send_counter(GROUP_A);
    h.install_key(GROUP_A, 0, KEY_A0);
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.write(REG_CONTROL, 32'h1);
    repeat (WINDOW + 1) void'(h.line_frame(open_a, 20));

    // traffic after the reset, exactly
    snapshot(forwarded, engine_before, model_before);
    delivered = h.delivered;
    lost = '{h.lost[0] + h.bad_out[0], h.lost[1] + h.bad_out[1]};
    host_send(seal_a, 256, 2);
    if (planted("reset_sweep")) begin
      tb_frame f = h.host_frame(clear_h, payload_for(60));
      f.expect_drop = 19;
      h.host.send(f);
      hosts_sent++;
    end else host_send(clear_h, 60);
    line_send(open_a, 256, 2);
    line_send(clear_l, 60, 1, 1'b0);
    h.drain();
    if (h.delivered[0] - delivered[0] != 3 || h.delivered[1] - delivered[1] != 3)
      h.fail($sformatf("%s: %0d and %0d frames delivered after the reset, 3 and 3 sent", what,
                       h.delivered[0] - delivered[0], h.delivered[1] - delivered[1]));
    if (h.lost[0] + h.bad_out[0] != lost[0] || h.lost[1] + h.bad_out[1] != lost[1])
      h.fail($sformatf("%s: frames lost after the reset", what));
    check_moved(what, forwarded, engine_before, model_before);
    $display("[%s] %s: %0d and %0d frames lost to the resets so far%s", h.scenario, what, h.lost[0], h.lost[1],
             came_through ? ", both came through" : "");
  endtask

  // From offset first in steps of step cycles, then of wide_step from
  // offset narrow_end, until both frames have come through three resets
  // running.
  task automatic sweep(int bytes, int first, int step, int narrow_end, int wide_step, int last);
    int through = 0;
    int offset = first;
    while (through < 3 && offset <= last) begin
      bit came_through;
      sweep_reset(bytes, offset, came_through);
      through = came_through ? through + 1 : 0;
      offset += offset < narrow_end ? step : wide_step;
    end
    if (through < 3) h.fail($sformatf("%0d-byte frames still met the reset at cycle %0d", bytes, last));
  endtask

  // every cycle of two minimum frames (17 words, about 11 core cycles each), then every 8 cycles of their passage
  task automatic reset_sweep_min();
    sweep(60, 0, 1, 24, 8, 400);
  endtask

  // a 256-byte frame's 41 cycles on the link and its passage through the core, every 10 cycles
  task automatic reset_sweep_256();
    sweep(256, 0, 10, 0, 10, 500);
  endtask

  // ------------------------------------------------------------------
  // P9: classifier tables reloaded under traffic

  bit reload_traffic;
  tb_flow reload_host[$];
  tb_flow reload_line[$];
  bit     reload_line_sealed[$];

  // frames of the listed flows in turn while reload_traffic is set
  initial forever begin
    #(150000.0);
    if (reload_traffic && reload_host.size() > 0 && h.host.tx_backlog() < 3)
      host_send(reload_host[hosts_sent % reload_host.size()], 128 + 32 * (hosts_sent % 5));
  end

  initial forever begin
    #(150000.0);
    if (reload_traffic && reload_line.size() > 0 && h.line.tx_backlog() < 3)
      line_send(reload_line[lines_sent % reload_line.size()], 160 + 32 * (lines_sent % 5), 1,
                reload_line_sealed[lines_sent % reload_line.size()]);
  end

  // A row is removed and written again with the same entry, as the host
  // reloads it, while frames of its flow and of the others pass. The model
  // sees neither write, so for it every frame takes the entry.
  task automatic reload_row(int side, tb_flow f, logic [1:0] action, int group, int row, int times);
    bit [103:0] key = f.lookup_key(5'h1F);
    for (int i = 0; i < 4; i++) h.write(REG_CT_KEY + 16'(i), 32'(key >> (32 * i)));
    repeat (times) begin
      h.write(REG_CT_ACTION, {19'd0, 1'b0, action, 10'(group)}, 1'b0);
      h.write(REG_CT_CMD, {CT_WRITE, 11'd0, 1'(side), 7'd0, 9'(row)}, 1'b0);
      h.write(REG_CT_ACTION, {19'd0, 1'b1, planted("table_reload") && side == 0 ? ACT_CLEAR : action, 10'(group)},
              1'b0);
      h.write(REG_CT_CMD, {CT_WRITE, 11'd0, 1'(side), 7'd0, 9'(row)}, 1'b0);
      #(3.0e6);
    end
    h.model_write(REG_CT_ACTION, {19'd0, 1'b1, action, 10'(group)});
  endtask

  // a flow whose first candidate row is the given one, so that it sits in its free second row
  function automatic tb_flow row_neighbour(int side, bit [31:0] src, bit [31:0] dst, int row);
    for (int port = 10000; port < 60000; port++) begin
      tb_flow f = flow(src, dst, 16'(port), 16'd6000);
      int unsigned crc = tb_lib::crc32_key(f.lookup_key(5'h1F));
      if (int'(crc[8:0]) == row && int'(crc[24:16]) != row && !h.row_used[side][crc[24:16]]) return f;
    end
    h.fail($sformatf("no flow has row %0d as its first candidate", row));
    return null;
  endfunction

  // engine and model totals of a set of counters and how the forwarded count differs
  task automatic check_reload(string what, int direction, input int drop_counters[], int forward_counter,
                              input int engine_before[], input int model_before[], int lost_before);
    int indices[] = new[drop_counters.size() + 1];
    int engine_after[], model_after[];
    int engine_total = 0, model_total = 0;
    int lost = h.lost[direction] - lost_before;
    int forward_at;
    foreach (drop_counters[i]) indices[i] = drop_counters[i];
    forward_at = drop_counters.size();
    indices[forward_at] = forward_counter;
    snapshot(indices, engine_after, model_after);
    foreach (indices[i]) begin
      engine_total += engine_after[i] - engine_before[i];
      model_total += model_after[i] - model_before[i];
    end
    $display("[%s] %s: %0d frames dropped by the reload, %0d counted", h.scenario, what, lost,
             (model_after[forward_at] - model_before[forward_at]) - (engine_after[forward_at] - engine_before[forward_at]));
    if (engine_total != model_total)
      h.fail($sformatf("%s: counters %p moved by %0d in all, model %0d", what, indices, engine_total, model_total));
    if ((model_after[forward_at] - model_before[forward_at]) - (engine_after[forward_at] - engine_before[forward_at]) != lost)
      h.fail($sformatf("%s: counter %0d moved by %0d, model %0d, with %0d frames missing", what, forward_counter,
                       engine_after[forward_at] - engine_before[forward_at], model_after[forward_at] - model_before[forward_at],
                       lost));

    // the scoreboard's exact counter check is given the engine's split
    foreach (indices[i])
      h.extra_count[indices[i]] += (engine_after[i] - engine_before[i]) - (model_after[i] - model_before[i]);
  endtask

  task automatic table_reload();
    int seal_drops[] = '{19, 22};
    int open_drops[] = '{35, 40, 43};
    int clear_drops[] = '{19};
    int policy_drops[] = '{43};
    int seal_indices[] = '{19, 22, COUNT_SEAL_CLEAR};
    int open_indices[] = '{35, 40, 43, COUNT_OPEN_CLEAR};
    int engine_before[], model_before[];
    int open_engine_before[], open_model_before[];
    int clear_forward[] = '{19, COUNT_SEAL_CLEAR};
    int open_forward[] = '{43, COUNT_OPENED};
    int lost_before[2];
    int row_a, row_b, row_clear, row_open_a, row_open_b, row_clear_l;
    tb_flow near_clear, near_open;

    table_row_of(0, seal_a, row_a);
    table_row_of(0, seal_b, row_b);
    table_row_of(0, clear_h, row_clear);
    table_row_of(1, open_a, row_open_a);
    table_row_of(1, open_b, row_open_b);
    table_row_of(1, clear_l, row_clear_l);

    // Misses go clear before the reset, which must return them to drop: a
    // sealed flow whose row is being reloaded must never leave in clear.
    h.write(REG_SEAL_DEFAULT + 16'd3, {20'd0, ACT_CLEAR, 10'd0});
    h.write(REG_OPEN_DEFAULT + 16'd3, {20'd0, ACT_CLEAR, 10'd0});
    reset_engine(1.0e6);
    wait_ready();
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));

    // the rows reloaded under traffic with no epoch installed, so every sealed flow drops
    reload_host = '{seal_a, seal_b, clear_h};
    reload_line = '{open_a, open_b, clear_l};
    reload_line_sealed = '{1'b1, 1'b1, 1'b0};
    h.loss_margin = 4.0e6;
    snapshot(seal_indices, engine_before, model_before);
    snapshot(open_indices, open_engine_before, open_model_before);
    lost_before = h.lost;
    h.loss_begin();
    reload_traffic = 1'b1;
    #(10.0e6);
    reload_row(0, seal_a, ACT_SEAL, GROUP_A, row_a, 3);
    reload_row(0, seal_b, ACT_SEAL, GROUP_B, row_b, 3);
    reload_row(0, clear_h, ACT_CLEAR, 0, row_clear, 3);
    reload_row(1, open_a, ACT_SEAL, GROUP_A, row_open_a, 3);
    reload_row(1, clear_l, ACT_CLEAR, 0, row_clear_l, 3);
    #(10.0e6);
    reload_traffic = 1'b0;
    h.drain();
    h.loss_finish();
    check_reload("seal table after a reset", 0, seal_drops, COUNT_SEAL_CLEAR, engine_before, model_before, lost_before[0]);
    check_reload("open table after a reset", 1, open_drops, COUNT_OPEN_CLEAR, open_engine_before, open_model_before,
                 lost_before[1]);

    // new epochs, then the clear rows reloaded under sealed traffic, beside
    // sealed flows placed in their second rows behind the rows reloaded
    resync_send_counter(GROUP_A);
    resync_send_counter(GROUP_B);
    h.install_key(GROUP_A, 0, KEY_A0);
    h.install_key(GROUP_B, 0, KEY_B0);
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.epoch_command(EPOCH_SET_TX, GROUP_B, 0);
    h.write(REG_CONTROL, 32'h1);
    repeat (WINDOW + 1) void'(h.line_frame(open_a, 20));
    repeat (WINDOW + 1) void'(h.line_frame(open_b, 20));

    near_clear = row_neighbour(0, 32'h0A00_0011, 32'h0A00_0111, row_clear);
    h.add_rule(0, near_clear, ACT_SEAL, GROUP_A);
    near_open = row_neighbour(1, 32'h0A00_0112, 32'h0A00_0012, row_open_b);
    h.add_rule(1, near_open, ACT_SEAL, GROUP_A);
    h.peer_rule(near_open, GROUP_A);

    reload_host = '{seal_a, near_clear, clear_h, seal_b};
    reload_line = '{open_a, near_open, open_b, clear_l};
    reload_line_sealed = '{1'b1, 1'b1, 1'b1, 1'b0};
    snapshot(clear_forward, engine_before, model_before);
    lost_before = h.lost;
    h.loss_begin();
    reload_traffic = 1'b1;
    #(10.0e6);
    reload_row(0, clear_h, ACT_CLEAR, 0, row_clear, 6);
    #(10.0e6);
    reload_traffic = 1'b0;
    h.drain();
    h.loss_finish();
    check_reload("clear row of the seal table under traffic", 0, clear_drops, COUNT_SEAL_CLEAR,
                 engine_before, model_before, lost_before[0]);

    snapshot(open_forward, engine_before, model_before);
    lost_before = h.lost;
    h.loss_begin();
    reload_traffic = 1'b1;
    #(10.0e6);
    reload_row(1, open_b, ACT_SEAL, GROUP_B, row_open_b, 6);
    #(10.0e6);
    reload_traffic = 1'b0;
    h.drain();
    h.loss_finish();
    check_reload("sealed row of the open table under traffic", 1, policy_drops, COUNT_OPENED,
                 engine_before, model_before, lost_before[1]);

    // Only the reloaded flows may lose frames. The statistics of group A,
    // whose flows sit beside the reloaded rows, and the sealed side of
    // group B must match the model exactly.
    h.write(REG_STAT_SELECT, {21'd0, 1'b0, 10'(GROUP_A)});
    compare_reg(REG_STAT_LO);
    h.write(REG_STAT_SELECT, {21'd0, 1'b1, 10'(GROUP_A)});
    compare_reg(REG_STAT_LO);
    h.write(REG_STAT_SELECT, {21'd0, 1'b0, 10'(GROUP_B)});
    compare_reg(REG_STAT_LO);
  endtask
