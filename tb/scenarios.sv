// Top-level scenarios, selected with +scenario=NAME
`timescale 1ps / 1fs

module tb_top;
  import tb_pkg::*;

  // Simulation settings. LOCK_DWELL shortens lane training to 16 words per
  // DELAYF setting (the specification's 256 in hardware). The partners' clocks
  // are offset from the reference and wander slowly, and each lane of the
  // partners' transmitters has its own skew (data 0 to 7, framing, clock).
  parameter int WINDOW = 64;
  localparam int  LOCK_DWELL = 16;
  localparam real REF_PPM = 20.0;
  localparam real HOST_PPM = 85.0;
  localparam real LINE_PPM = -95.0;
  localparam real WANDER_PPM = 10.0;
  localparam real WANDER_PERIOD_NS = 40000.0;
  localparam real HOST_SKEW_PS[10] = '{0.0, 150.0, 300.0, 450.0, 600.0, 750.0, 900.0, 1050.0, 400.0, 200.0};
  localparam real LINE_SKEW_PS[10] = '{1300.0, 1100.0, 900.0, 700.0, 500.0, 300.0, 100.0, 1550.0, 800.0, 0.0};
  localparam int  XOFF_DELAY_WORDS = 30;
  localparam real SCENARIO_LIMIT_US = 4000.0;
  localparam real LOCK_LIMIT_US = 600.0;

  tb_harness #(.WINDOW(WINDOW), .LOCK_DWELL(LOCK_DWELL)) h ();

  // flows: host to line sealed under groups 5 and 6, and one clear flow
  localparam int GROUP_A = 5;
  localparam int GROUP_B = 6;
  localparam int ENTRY_A = 7;
  localparam int ENTRY_B = 8;
  localparam bit [255:0] KEY_A0 = 256'h1f1e1d1c1b1a19181716151413121110_0f0e0d0c0b0a09080706050403020100;
  localparam bit [255:0] KEY_A1 = 256'hc0ffee00c0ffee01c0ffee02c0ffee03_c0ffee04c0ffee05c0ffee06c0ffee07;
  localparam bit [255:0] KEY_B0 = 256'h0123456789abcdef0123456789abcdef_fedcba9876543210fedcba9876543210;

  tb_flow seal_a, seal_b, clear_h, open_a, open_b, clear_l;

  int lines_sent;
  int hosts_sent;

  function automatic tb_flow flow(bit [31:0] src, bit [31:0] dst, bit [15:0] sport, bit [15:0] dport);
    tb_flow f = new(src, dst, sport, dport);
    return f;
  endfunction

  initial begin
    seal_a = flow(32'h0A00_0001, 32'h0A00_0101, 16'd4000, 16'd5000);
    seal_b = flow(32'h0A00_0002, 32'h0A00_0102, 16'd4001, 16'd5001);
    clear_h = flow(32'h0A00_0003, 32'h0A00_0103, 16'd4002, 16'd5002);
    open_a = flow(32'h0A00_0101, 32'h0A00_0001, 16'd5000, 16'd4000);
    open_b = flow(32'h0A00_0102, 32'h0A00_0002, 16'd5001, 16'd4001);
    clear_l = flow(32'h0A00_0103, 32'h0A00_0003, 16'd5002, 16'd4002);
  end

  // ------------------------------------------------------------------
  // common steps

  task automatic reset_engine(realtime length = 2.0e6);
    h.rst_n = 1'b0;
    h.model_core_reset();
    #(length);
    h.rst_n = 1'b1;
  endtask

  task automatic bring_up();
    h.ref_ppm = REF_PPM;
    h.host.ppm = HOST_PPM;
    h.line.ppm = LINE_PPM;
    h.host.wander_ppm = WANDER_PPM;
    h.line.wander_ppm = -WANDER_PPM;
    h.host.wander_period_ns = WANDER_PERIOD_NS;
    h.line.wander_period_ns = WANDER_PERIOD_NS * 1.3;
    if (!$test$plusargs("no_skew")) begin
      foreach (HOST_SKEW_PS[j]) h.host.skew_ps[j] = HOST_SKEW_PS[j];
      foreach (LINE_SKEW_PS[j]) h.line.skew_ps[j] = LINE_SKEW_PS[j];
    end
    h.host.xoff_delay_words = XOFF_DELAY_WORDS;
    h.line.xoff_delay_words = XOFF_DELAY_WORDS;
    #(1.0e6);
    h.rst_n = 1'b1;
    wait_ready();
    h.expect_reg(REG_ID, ENGINE_ID);
    h.expect_reg(REG_CONFIG, {16'd0, 8'd1, 8'(WINDOW)}, 32'h0000_FFFF);
  endtask

  task automatic wait_ready();
    h.wait_status(32'h1F, 32'h1E, LOCK_LIMIT_US * 1.0e6, "links locked and scrub done");
    if (!h.host.rx_locked || !h.line.rx_locked) h.fail("a partner receiver is not locked");
  endtask

  task automatic configure();
    h.set_sender(h.engine_sender);
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));

    h.add_rule(0, seal_a, ACT_SEAL, GROUP_A);
    h.add_rule(0, seal_b, ACT_SEAL, GROUP_B);
    h.add_rule(0, clear_h, ACT_CLEAR, 0);
    h.add_rule(1, seal_a, ACT_SEAL, GROUP_A);
    h.add_rule(1, seal_b, ACT_SEAL, GROUP_B);
    h.add_rule(1, open_a, ACT_SEAL, GROUP_A);
    h.add_rule(1, open_b, ACT_SEAL, GROUP_B);
    h.add_rule(1, clear_l, ACT_CLEAR, 0);

    h.replay_init(ENTRY_A, GROUP_A, h.peer_sender, 48'd0);
    h.replay_init(ENTRY_B, GROUP_B, h.peer_sender, 48'd0);
    h.install_key(GROUP_A, 0, KEY_A0);
    h.install_key(GROUP_B, 0, KEY_B0);
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.epoch_command(EPOCH_SET_TX, GROUP_B, 0);
    h.write(REG_CONTROL, 32'h1);
    h.expect_reg(REG_STATUS, 32'h0000_00E0, 32'h0000_00E1);

    h.peer_setup();
    h.peer_rule(open_a, GROUP_A);
    h.peer_rule(open_b, GROUP_B);
    h.peer_counter(GROUP_A, 48'd0, ENTRY_A);
    h.peer_counter(GROUP_B, 48'd0, ENTRY_B);
    h.peer_key(GROUP_A, 0, KEY_A0);
    h.peer_key(GROUP_B, 0, KEY_B0);
    h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b0, 10'(GROUP_A)});
    h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b0, 10'(GROUP_B)});
    h.peer_write(REG_CONTROL, 32'h1);
  endtask

  // Frame sizes below are whole Ethernet frames without FCS: a UDP payload
  // of n bytes makes a frame of n + 42 bytes.
  function automatic int payload_for(int frame_bytes);
    return frame_bytes - 42;
  endfunction

  task automatic host_send(tb_flow f, int frame_bytes, int count = 1);
    repeat (count) begin
      h.host.send(h.host_frame(f, payload_for(frame_bytes)));
      hosts_sent++;
    end
  endtask

  task automatic line_send(tb_flow f, int frame_bytes, int count = 1, bit sealed = 1'b1);
    repeat (count) begin
      h.line.send(h.line_frame(f, payload_for(frame_bytes), sealed));
      lines_sent++;
    end
  endtask

  task automatic finish_checks();
    h.drain();
    h.check_counters();
    h.check_error_register();
  endtask

  // ------------------------------------------------------------------
  // scenarios

  task automatic smoke();
    host_send(seal_a, 256, 3);
    host_send(seal_b, 256, 2);
    host_send(clear_h, 256, 2);
    line_send(open_a, 256, 3);
    line_send(open_b, 256, 2);
    line_send(clear_l, 256, 2, 1'b0);
    begin
      tb_frame f = h.host_frame(seal_a, payload_for(256));
      f.idle_every = 5;
      h.host.send(f);
    end
    h.drain();
    if (h.delivered[0] != 8 || h.delivered[1] != 7)
      h.fail($sformatf("smoke: %0d and %0d frames delivered, 8 and 7 sent", h.delivered[0], h.delivered[1]));
    if (h.sealed_seen != 6) h.fail($sformatf("smoke: %0d sealed frames seen on the line, 6 sent", h.sealed_seen));
  endtask

  task automatic seal_sizes();
    int sizes[5] = '{60, 256, 1500, 4096, 61};
    h.check_latency = 1'b1;
    foreach (sizes[i]) begin
      host_send(seal_a, sizes[i]);
      h.drain();
    end
    // 60-byte frame whose IPv4 datagram ends before the padding
    h.host.send(h.host_frame(seal_b, 4));
    h.drain();
    host_send(seal_a, 1500, 4);
    h.drain();
    $display("[seal_sizes] longest seal latency %0.1f ns", h.latency_max[0] / 1000.0);
    if (h.delivered[0] != 10) h.fail($sformatf("seal_sizes: %0d frames delivered of 10", h.delivered[0]));
  endtask

  task automatic open_sizes();
    int sizes[5] = '{60, 256, 1500, 4096, 61};
    h.check_latency = 1'b1;
    foreach (sizes[i]) begin
      line_send(open_a, sizes[i]);
      h.drain();
    end
    h.line.send(h.line_frame(open_b, 4));
    h.drain();
    line_send(open_a, 1500, 4);
    h.drain();
    $display("[open_sizes] longest open latency %0.1f ns", h.latency_max[1] / 1000.0);
    if (h.delivered[1] != 10) h.fail($sformatf("open_sizes: %0d frames delivered of 10", h.delivered[1]));
  endtask

  // one bit flipped in a sealed frame; the line partner sends a correct CRC
  task automatic send_flipped(int byte_offset, int bit_index, bit from_end = 1'b0);
    tb_frame f = h.line_frame(open_a, payload_for(256));
    int at = from_end ? f.length() - 1 - byte_offset : byte_offset;
    f.data[at][bit_index] = ~f.data[at][bit_index];
    h.line.send(f);
    lines_sent++;
  endtask

  task automatic bit_flips();
    // IPv4 header, UDP header, security header and AAD bytes of a sealed frame
    int header_bytes[12] = '{15, 17, 23, 26, 30, 33, 35, 39, 42, 43, 48, 60};
    int flipped = 0;
    line_send(open_a, 256, 2);
    foreach (header_bytes[i]) begin
      send_flipped(header_bytes[i], i % 8);
      flipped++;
    end
    for (int i = 0; i < 6; i++) begin
      send_flipped(70 + 29 * i, (3 * i) % 8);
      flipped++;
    end
    for (int i = 0; i < 6; i++) begin
      send_flipped(2 * i + 1, (5 * i) % 8, 1'b1);
      flipped++;
    end
    for (int i = 0; i < 4; i++) begin
      tb_frame f = h.line_frame(open_a, payload_for(256));
      f.crc_bad = 1'b1;
      h.line.send(f);
      lines_sent++;
      flipped++;
    end
    line_send(open_a, 256, 2);
    h.drain();
    if (h.delivered[1] != 4)
      h.fail($sformatf("bit_flips: %0d frames delivered, only the 4 unflipped expected (%0d flipped)",
                       h.delivered[1], flipped));
  endtask

  task automatic replay();
    tb_frame frames[$];
    int order[$];
    int accepted = 0;
    int count = WINDOW + 30;
    for (int i = 0; i < count; i++) frames.push_back(h.line_frame(open_a, payload_for(256)));

    // pairs swapped, sequence 1 to 20
    for (int i = 0; i < 20; i += 2) begin
      order.push_back(i + 1);
      order.push_back(i);
    end
    accepted += 20;
    // duplicates of accepted frames
    order.push_back(3);
    order.push_back(0);
    order.push_back(19);
    // 20 is held back while the window moves more than its width past it
    for (int i = 21; i < count; i++) order.push_back(i);
    accepted += count - 21;
    order.push_back(20);
    // within the window but reordered far back, then duplicated
    order.push_back(count - 1);
    foreach (order[i]) begin
      tb_frame copy = new;
      copy.data = frames[order[i]].data;
      copy.tag = frames[order[i]].tag;
      h.line.send(copy);
    end
    h.drain();
    if (h.delivered[1] != accepted)
      h.fail($sformatf("replay: %0d frames delivered, %0d expected", h.delivered[1], accepted));
  endtask

  // continuous traffic from both partners until stopped
  bit traffic_on;
  bit line_traffic_on;
  int traffic_size = 256;
  tb_flow traffic_host = null;
  tb_flow traffic_line = null;

  task automatic traffic();
    traffic_on = 1'b1;
    line_traffic_on = 1'b1;
  endtask

  initial forever begin
    #(200000.0);
    if (traffic_on && h.host.tx_backlog() < 4) host_send(traffic_host == null ? seal_a : traffic_host, traffic_size);
  end

  initial forever begin
    #(200000.0);
    if (traffic_on && line_traffic_on && h.line.tx_backlog() < 4)
      line_send(traffic_line == null ? open_a : traffic_line, traffic_size, 1, traffic_line != clear_l);
  end

  task automatic key_roll();
    realtime in_flight = 30.0e6;
    traffic();
    #(20.0e6);

    // install the next epoch everywhere
    h.install_key(GROUP_A, 1, KEY_A1);
    h.peer_key(GROUP_A, 1, KEY_A1);
    #(10.0e6);

    // switch our transmit slot; the frames around the switch may take either key
    h.sync_model();
    h.primary_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b1, 10'(GROUP_A)});
    #(in_flight);
    h.write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b1, 10'(GROUP_A)}, 1'b0);
    h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b1, 10'(GROUP_A)});
    #(in_flight);
    h.sync_model();
    h.shadow_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b1, 10'(GROUP_A)});
    if (!h.switched[0]) h.fail("key_roll: no frame came out under the new transmit slot");

    // retire the old slot once no frame under it can be in flight
    line_traffic_on = 1'b0;
    #(in_flight);
    h.epoch_command(EPOCH_RETIRE, GROUP_A, 0);
    h.peer_write(REG_EPOCH_CMD, {EPOCH_RETIRE, 17'd0, 1'b0, 10'(GROUP_A)});
    line_traffic_on = 1'b1;
    #(20.0e6);
    traffic_on = 1'b0;
    h.drain();
    if (h.lost[0] + h.lost[1] != 0) h.fail("key_roll: frames lost");
  endtask

  task automatic min_frames();
    for (int i = 0; i < 24; i++) begin
      h.host.send(h.host_frame(i % 2 ? seal_a : seal_b, i % 3 == 0 ? 0 : 18));
      h.line.send(h.line_frame(i % 2 ? open_a : open_b, i % 3 == 0 ? 0 : 18));
    end
    line_send(clear_l, 60, 4, 1'b0);
    host_send(clear_h, 60, 4);
    h.drain();
    if (h.delivered[0] != 28 || h.delivered[1] != 28)
      h.fail($sformatf("min_frames: %0d and %0d delivered of 28 each", h.delivered[0], h.delivered[1]));
  endtask

  task automatic classify();
    tb_flow vlan_a = flow(seal_a.src_ip, seal_a.dst_ip, seal_a.src_port, seal_a.dst_port);
    tb_flow options_a = flow(seal_a.src_ip, seal_a.dst_ip, seal_a.src_port, seal_a.dst_port);
    tb_flow fragment = flow(seal_a.src_ip, seal_a.dst_ip, seal_a.src_port, seal_a.dst_port);
    tb_flow offset = flow(seal_a.src_ip, seal_a.dst_ip, seal_a.src_port, seal_a.dst_port);
    tb_flow non_ip = flow(seal_a.src_ip, seal_a.dst_ip, seal_a.src_port, seal_a.dst_port);
    tb_flow tcp = flow(32'h0A00_0004, 32'h0A00_0104, 16'd80, 16'd8080);
    tb_flow miss = flow(32'h0A00_0099, 32'h0A00_0199, 16'd1, 16'd2);
    tb_flow masked = flow(32'h0A00_0005, 32'h0A00_0105, 16'd7777, 16'd6000);
    tb_flow bad_sum = flow(open_a.src_ip, open_a.dst_ip, open_a.src_port, open_a.dst_port);
    tb_flow line_vlan = flow(open_a.src_ip, open_a.dst_ip, open_a.src_port, open_a.dst_port);
    vlan_a.vlan = 1'b1;
    options_a.ihl = 8;
    fragment.more_fragments = 1'b1;
    offset.fragment_offset = 13'd185;
    non_ip.ethertype = 16'h86DD;
    tcp.protocol = 8'd6;
    bad_sum.bad_ip_checksum = 1'b1;
    line_vlan.vlan = 1'b1;

    // defaults: non-IPv4 clear, malformed drop, fragment clear, miss drop
    h.write(REG_SEAL_DEFAULT + 0, {20'd0, ACT_CLEAR, 10'd0});
    h.write(REG_SEAL_DEFAULT + 2, {20'd0, ACT_CLEAR, 10'd0});
    h.write(REG_OPEN_DEFAULT + 0, {20'd0, ACT_CLEAR, 10'd0});
    h.add_rule(0, tcp, ACT_SEAL, GROUP_A);
    h.peer_rule(line_vlan, GROUP_A);

    host_send(vlan_a, 256);
    host_send(options_a, 256);
    host_send(fragment, 256);
    host_send(offset, 256);
    host_send(non_ip, 256);
    host_send(tcp, 256);
    host_send(miss, 256);
    begin
      // IPv4 total length past the end of the frame
      tb_frame f = h.host_frame(seal_a, payload_for(256));
      tb_lib::put16(f.data, 16, 16'd900);
      h.host.send(f);
    end
    h.drain();

    // seal rule on source address and protocol only
    h.write(REG_SEAL_MASK, 32'h05);
    h.add_rule(0, masked, ACT_SEAL, GROUP_B, 5'h05);
    host_send(masked, 256);
    host_send(seal_a, 256);
    h.drain();
    h.write(REG_SEAL_MASK, 32'h1F);

    // open side: VLAN, clear frame on a sealed flow, bad checksum, non-IPv4, clear
    line_send(line_vlan, 256);
    line_send(open_a, 256, 1, 1'b0);
    line_send(bad_sum, 256, 1, 1'b0);
    line_send(non_ip, 256, 1, 1'b0);
    line_send(clear_l, 256, 1, 1'b0);
    line_send(miss, 256, 1, 1'b0);
  endtask

  task automatic xoff();

    // The MAC drains at half rate and the transport at a quarter, and each
    // asks us to pause above 3 KB. The line sends more than the hold buffer
    // can take at that rate, so the engine must pause it too.
    h.line.drain_bytes_per_word = 2.0;
    h.line.xoff_threshold = 3072;
    h.host.drain_bytes_per_word = 1.0;
    h.host.xoff_threshold = 3072;
    host_send(seal_a, 1024, 40);
    host_send(seal_b, 256, 40);
    line_send(open_a, 1024, 48);
    line_send(open_b, 256, 30);
    h.drain();
    if (h.line.xoff_words_sent == 0) h.fail("xoff: the line partner never asserted XOFF");
    if (h.host.xoff_words_seen == 0) h.fail("xoff: the engine never asserted XOFF towards the host");
    if (h.line.xoff_words_seen == 0) h.fail("xoff: the engine never asserted XOFF towards the line");
    $display("[xoff] XOFF words: line partner sent %0d, engine sent %0d to the host and %0d to the line",
             h.line.xoff_words_sent, h.host.xoff_words_seen, h.line.xoff_words_seen);
  endtask

  bit [47:0] max_sequence_before;

  task automatic resync_send_counter(int group);
    logic [31:0] low, high, index;
    logic [31:0] model_low, model_high;
    h.write(REG_SEQ_CMD, {SEQ_READ, 18'd0, 10'(group)});
    h.read(REG_SEQ_READ_LO, low);
    h.read(REG_SEQ_READ_HI, high);
    h.read(REG_SEQ_READ_INDEX, index);
    h.sync_model();
    model_low = h.model_read(REG_SEQ_READ_LO);
    model_high = h.model_read(REG_SEQ_READ_HI);
    if ({high[15:0], low} > {model_high[15:0], model_low})
      h.fail($sformatf("send counter of group %0d is %0d after reset, past the %0d frames taken",
                       group, {high[15:0], low}, {model_high[15:0], model_low}));
    if ({high[15:0], low} == 0 && {model_high[15:0], model_low} != 0)
      h.fail($sformatf("send counter of group %0d was cleared by the reset", group));
    // frames lost before they took a sequence number leave the model ahead
    h.model_write(REG_SEQ_LO, low);
    h.model_write(REG_SEQ_HI, high);
    h.model_write(REG_SEQ_INDEX, index & 32'hFFF);
    h.model_write(REG_SEQ_CMD, {SEQ_SET, 18'd0, 10'(group)});
  endtask

  task automatic reset_core();
    logic [31:0] data;
    logic [7:0]  status;
    traffic_size = 1024;
    traffic();
    #(30.0e6);

    // board reset in mid-traffic with full buffers
    h.loss_begin();
    h.board_reset_begin();
    #(1.0e6);
    h.board_reset_end();
    h.raw_read(REG_STATUS, status, data);
    if (status[7] && !data[0]) h.fail($sformatf("reset_core: first read after reset not busy (status 0x%02h)", status));
    wait_ready();
    #(20.0e6);
    traffic_on = 1'b0;
    #(h.loss_margin);
    h.drain();
    h.loss_finish();

    // nothing sealed or accepted before the new epoch
    h.expect_reg(REG_STATUS, 32'h0, 32'hC0);
    host_send(seal_a, 256, 2);
    line_send(open_a, 256, 2);
    h.drain();

    // configuration came back at its reset values; tables, counters and identifier stayed
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));
    h.expect_reg(REG_SENDER_LO, h.engine_sender[31:0]);
    resync_send_counter(GROUP_A);
    resync_send_counter(GROUP_B);
    // the same key again, so a counter that went backwards repeats nonces
    h.install_key(GROUP_A, 0, KEY_A0);
    h.install_key(GROUP_B, 0, KEY_B0);
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.epoch_command(EPOCH_SET_TX, GROUP_B, 0);
    h.write(REG_CONTROL, 32'h1);
    // the peer moves a whole window on, past frames that may or may not have committed
    repeat (WINDOW + 1) void'(h.line_frame(open_a, 20));
    host_send(seal_a, 256, 4);
    line_send(open_a, 256, 4);
    h.drain();
    if (h.delivered[0] < 4 || h.delivered[1] < 4) h.fail("reset_core: traffic did not resume");
  endtask

  task automatic reset_tx();
    traffic_size = 1024;
    traffic();
    #(30.0e6);
    h.loss_begin();
`ifdef TSE_LINE_TX_LOCK
    force `TSE_LINE_TX_LOCK = 1'b0;
    #(2.0e6);
    // the simulator (Verilator 5.046) keeps the forced value after a release on this net,
    // because the PLL model drives LOCK only once, so force it high first
    force `TSE_LINE_TX_LOCK = 1'b1;
    release `TSE_LINE_TX_LOCK;
`else
    h.fail("reset_tx: no PLL lock to force (define TSE_LINE_TX_LOCK)");
`endif
    #(40.0e6);
`ifdef TSE_HOST_TX_LOCK
    force `TSE_HOST_TX_LOCK = 1'b0;
    #(2.0e6);
    // the simulator (Verilator 5.046) keeps the forced value after a release on this net,
    // because the PLL model drives LOCK only once, so force it high first
    force `TSE_HOST_TX_LOCK = 1'b1;
    release `TSE_HOST_TX_LOCK;
`else
    h.fail("reset_tx: no PLL lock to force (define TSE_HOST_TX_LOCK)");
`endif
    #(40.0e6);
    traffic_on = 1'b0;
    h.drain();
    h.loss_finish();
    wait_ready();
    host_send(seal_a, 256, 3);
    line_send(open_a, 256, 3);
  endtask

  task automatic reset_rx();
    // clear frames while the link may lose them, so that no sequence number depends on timing
    traffic_host = clear_h;
    traffic_line = clear_l;
    traffic_size = 1024;
    traffic();
    #(30.0e6);
    h.loss_begin();
    h.host.stop_clock(3.0e6);
    #(60.0e6);
    h.line.stop_clock(3.0e6);
    #(60.0e6);
    traffic_on = 1'b0;
    h.drain();
    h.loss_finish();
    wait_ready();
    host_send(seal_a, 256, 3);
    line_send(open_a, 256, 3);
    h.drain();
    if (h.host.engine_retrains == 0 || h.line.engine_retrains == 0)
      h.fail("reset_rx: the engine did not retrain both links");
  endtask

  task automatic lost_clock();
    tb_frame earlier;
    host_send(seal_a, 256, 4);
    earlier = h.line_frame(open_a, payload_for(256));
    h.line.send(earlier);
    line_send(open_a, 256, 3);
    h.drain();

    // each forwarded clock stops for 5 us, well past the monitor's 1 us
    h.host.stop_clock(5.0e6);
    h.line.stop_clock(5.0e6);
    #(8.0e6);
    wait_ready();
    if (h.host.engine_retrains == 0 || h.line.engine_retrains == 0)
      h.fail("lost_clock: the engine did not go back to training on both links");

    // keys, counters and windows are intact: sequence numbers go on, the old frame is a duplicate
    host_send(seal_a, 256, 4);
    begin
      tb_frame again = new;
      again.data = earlier.data;
      again.tag = earlier.tag;
      h.line.send(again);
    end
    line_send(open_a, 256, 3);
    h.drain();
    if (h.delivered[0] != 8 || h.delivered[1] != 7)
      h.fail($sformatf("lost_clock: %0d and %0d delivered, 8 and 7 expected", h.delivered[0], h.delivered[1]));
  endtask

  task automatic spi_timing();
    logic [31:0] data;
    logic [7:0]  status;

    // the last write of each transaction is read back at once
    h.write(REG_SEALED_PORT, 32'h0000_A55A);
    h.expect_reg(REG_SEALED_PORT, 32'h0000_A55A);
    h.write(REG_SEAL_MASK, 32'h0000_0015);
    h.write(REG_IRQ_ENABLE, 32'h0000_0100);
    h.expect_reg(REG_IRQ_ENABLE, 32'h0000_0100);
    h.expect_reg(REG_SEAL_MASK, 32'h0000_0015);
    for (int i = 0; i < 4; i++) h.write(REG_SEAL_DEFAULT + 16'(i), 32'h400 + 32'(i));
    for (int i = 0; i < 4; i++) h.expect_reg(REG_SEAL_DEFAULT + 16'(i), 32'h400 + 32'(i));
    h.expect_reg(16'h00F0, 32'h0);

    // writes during the scrub are refused and flagged
    reset_engine(1.0e6);
    h.raw_read(REG_STATUS, status, data);
    if (!status[5]) h.fail($sformatf("spi_timing: status byte 0x%02h not busy right after reset", status));
    h.raw_write(REG_IRQ_ENABLE, 32'h1);
    h.raw_read(REG_IRQ_ENABLE, status, data);
    if (!status[6]) h.fail($sformatf("spi_timing: status byte 0x%02h does not flag the refused write", status));
    h.wait_status(32'h1, 32'h0, 100.0e6, "scrub after core reset");
    h.expect_reg(REG_IRQ_ENABLE, 32'h0);
    h.expect_reg(REG_ERROR, 32'h1, 32'h1);
    h.check_error_register(32'h0000_0000 | (1 << ERR_BUSY_WRITE));

    // irq_n follows ERROR and IRQ_ENABLE
    h.write(REG_IRQ_ENABLE, 32'h1);
    #(1.0e6);
    if (h.irq_n !== 1'b0) h.fail("spi_timing: irq_n not low with BUSY_WRITE enabled");
    h.write(REG_ERROR, 32'h1, 1'b0);
    h.model_write(REG_ERROR, 32'h1);
    #(1.0e6);
    if (h.irq_n !== 1'b1) h.fail("spi_timing: irq_n still low after ERROR was cleared");
    h.expect_reg(REG_ERROR, 32'h0, 32'h1);
    h.check_counters();
  endtask

  task automatic sender_id();
    bit [47:0] second = 48'h02AB_CD00_0777;
    h.expect_reg(REG_STATUS, 32'h0, 32'h60);

    // transmit cannot be enabled before the identifier is written
    h.write(REG_CONTROL, 32'h1);
    h.expect_reg(REG_STATUS, 32'h0, 32'h40);
    h.expect_reg(REG_ERROR, 32'h20, 32'h20);
    h.write(REG_SENDER_LO, h.engine_sender[31:0]);
    h.expect_reg(REG_STATUS, 32'h0, 32'h20);
    h.write(REG_SENDER_HI, {16'd0, h.engine_sender[47:32]});
    h.expect_reg(REG_STATUS, 32'h20, 32'h20);
    h.expect_reg(REG_SENDER_LO, h.engine_sender[31:0]);
    h.expect_reg(REG_SENDER_HI, {16'd0, h.engine_sender[47:32]});

    // refused while a slot is valid
    configure();
    h.write(REG_SENDER_LO, second[31:0]);
    h.write(REG_SENDER_HI, {16'd0, second[47:32]});
    h.expect_reg(REG_ERROR, 32'h10, 32'h10);
    h.expect_reg(REG_SENDER_HI, {16'd0, h.engine_sender[47:32]});
    host_send(seal_a, 256, 2);
    h.drain();

    // kept through a core reset, and writable again once every slot is invalid
    reset_engine();
    wait_ready();
    h.expect_reg(REG_STATUS, 32'h20, 32'hE0);
    h.expect_reg(REG_SENDER_LO, h.engine_sender[31:0]);
    h.set_sender(second);
    h.expect_reg(REG_SENDER_LO, second[31:0]);
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));
    resync_send_counter(GROUP_A);
    h.install_key(GROUP_A, 0, KEY_A0);
    h.epoch_command(EPOCH_SET_TX, GROUP_A, 0);
    h.write(REG_CONTROL, 32'h1);
    host_send(seal_a, 256, 2);
    h.drain();
    if (h.delivered[0] != 4) h.fail($sformatf("sender_id: %0d sealed frames delivered of 4", h.delivered[0]));
  endtask

  task automatic oversize();
    tb_frame f;

    // host link: too long, two merged by a lost end, a missing CRC, an ABORT
    host_send(seal_a, 5000);
    f = h.host_frame(seal_a, 3000 - 42);
    f.omit_end = 1'b1;
    h.host.send(f);
    host_send(seal_a, 3000);
    f = h.host_frame(seal_a, 200 - 42);
    f.omit_end = 1'b1;
    h.host.send(f);
    host_send(seal_a, 256);
    f = h.host_frame(seal_a, 256 - 42);
    f.omit_crc = 1'b1;
    h.host.send(f);
    f = h.host_frame(seal_a, 256 - 42);
    f.abort_at = 20;
    h.host.send(f);
    host_send(seal_a, 256, 3);

    // line link: the same past its own limit
    line_send(clear_l, 4200, 1, 1'b0);
    f = h.line_frame(open_a, 2400 - 42);
    f.omit_end = 1'b1;
    h.line.send(f);
    line_send(open_a, 2400);
    f = h.line_frame(open_a, 256 - 42);
    f.omit_crc = 1'b1;
    h.line.send(f);
    line_send(open_a, 256, 3);
    h.drain();
    if (h.delivered[0] != 3 || h.delivered[1] != 3)
      h.fail($sformatf("oversize: %0d and %0d delivered, 3 and 3 expected", h.delivered[0], h.delivered[1]));
  endtask

  `include "scenarios_signoff.svh"
  `include "scenarios_rate.svh"
  `include "scenarios_review.svh"
  `include "scenarios_upgrade.svh"
  `include "scenarios_images.svh"
  `include "scenarios_open.svh"
  `include "scenarios_store.svh"

  // ------------------------------------------------------------------
  // selection and verdict

  task automatic run(string name);
    bit configured = !(name inside {"spi_timing", "sender_id", "registers", "read_lag", "images"});
    bring_up();
    if (configured) configure();
    case (name)
      "smoke":      smoke();
      "seal_sizes": seal_sizes();
      "open_sizes": open_sizes();
      "bit_flips":  bit_flips();
      "replay":     replay();
      "key_roll":   key_roll();
      "min_frames": min_frames();
      "classify":   classify();
      "xoff":       xoff();
      "reset_core": reset_core();
      "reset_tx":   reset_tx();
      "reset_rx":   reset_rx();
      "lost_clock": lost_clock();
      "spi_timing": spi_timing();
      "sender_id":  sender_id();
      "oversize":   oversize();
      "reset_core_alone":  reset_core_alone();
      "reset_spi":         reset_spi();
      "reset_board":       reset_board();
      "reset_tx_access":   reset_tx_access();
      "lost_clock_sealed": lost_clock_sealed();
      "counters":          counters();
      "overflow":          overflow();
      "ecc_state":         ecc_state();
      "ecc_buffers":       ecc_buffers();
      "registers":         registers();
      "min_back_to_back":  min_back_to_back();
      "read_lag":          read_lag();
      "staging":           staging();
      "reset_sweep_min":   reset_sweep_min();
      "reset_sweep_256":   reset_sweep_256();
      "table_reload":      table_reload();
      "split_sender":      split_sender();
      "images":            images();
      "open_total_length": open_total_length();
      "seal_total_length": seal_total_length();
      "open_total_length_rule": open_total_length_rule();
      "open_total_length_early": open_total_length_early();
      "open_runt":         open_runt();
      "open_checksum_after_short": open_checksum_after_short();
      "short_frames_xoff": short_frames_xoff();
      "rate_256":     rate_256();
      "rate_4k":      rate_4k();
      "rate_mix":     rate_mix();
      "rate_reorder": rate_reorder();
      "rate_replay":  rate_replay();
      "rate_roll":    rate_roll();
      "rate_latency": rate_latency();
      default:      h.fail($sformatf("unknown scenario %s", name));
    endcase
    // read_lag raises counts that no frame made, so the counters are not compared with the model
    if (!(name inside {"spi_timing", "read_lag"})) finish_checks();
  endtask

  string name;

  function automatic void verdict();
    if (name == "") $display("FAIL (no +scenario given)");
    else if (h.total_errors() == 0) $display("PASS %s", name);
    else $display("FAIL %s: %0d errors", name, h.total_errors());
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", name)) name = "";
    h.scenario = name;
    $display("[%s] WINDOW %0d, LOCK_DWELL %0d, host %0.0f ppm, line %0.0f ppm, wander %0.0f ppm",
             name, WINDOW, LOCK_DWELL, HOST_PPM, LINE_PPM, WANDER_PPM);
    run(name);
    verdict();
  end

  // +limit_us=N lengthens the time-out for the rate runs
  initial begin
    real limit_us = SCENARIO_LIMIT_US;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1.0e6);
    h.fail($sformatf("time-out after %0.0f us", limit_us));
    verdict();
  end

endmodule
