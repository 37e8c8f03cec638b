// Across images: the shipping image, the field upgrade and the fallback

  // Each image is a run of its own, with the testbench built at that image's
  // window, so the engine and every memory start from zeros as after a
  // configuration. What the host, the peer and the checkers must remember
  // across the configurations is carried in a state file:
  //   +images_phase=shipping|upgrade|fallback  +images_state=PATH
  // Group A takes key A0 again in every image and group B a key never
  // installed before, so the host keeps the specification's rules (After a
  // configuration) with a raised counter and mark for A and with nothing for B.

  localparam int IMAGES_KEEP = GROUP_A;
  localparam int IMAGES_FRESH = GROUP_B;
  localparam bit [255:0] IMAGES_FRESH_KEY[3] = '{
    256'h5eed0001_00000000_0badcafe_11111111_22222222_33333333_44444444_55555555,
    256'h5eed0002_00000000_0badcafe_66666666_77777777_88888888_99999999_aaaaaaaa,
    256'h5eed0003_00000000_0badcafe_bbbbbbbb_cccccccc_dddddddd_eeeeeeee_ffffffff
  };
  localparam int IMAGES_BYTES = 256;
  localparam int IMAGES_TRAFFIC = 24;
  localparam int IMAGES_KEPT_MAX = 40;
  // how far behind the newest accepted frame of group A the kept copies lie
  localparam int IMAGES_DISTANCE[10] = '{0, 1, 2, 5, 17, 40, 63, 70, 100, 127};

  string     images_phase;
  string     images_path;
  bit        images_installed[string];    // group/key of every key installed in any image
  bit [47:0] images_sent[string];         // our highest sequence number per group/key
  bit [47:0] images_peer_sent[string];    // the peer's, per group/key
  tb_frame   images_kept[$];              // accepted frames kept to be replayed later
  string     images_kept_name[$];
  tb_frame   images_made[$];              // frames the peer sealed in this image
  int        images_made_group[$];
  bit [47:0] images_made_sequence[$];
  int        images_replayed[2];          // kept frames sent again, group A and group B
  bit [47:0] images_mark;                 // group A's mark at INIT, zero for a fresh key

  function automatic int images_index(string phase);
    case (phase)
      "shipping": return 0;
      "upgrade":  return 1;
      "fallback": return 2;
      default:    return -1;
    endcase
  endfunction

  function automatic bit [255:0] images_key(int group);
    return group == IMAGES_KEEP ? KEY_A0 : IMAGES_FRESH_KEY[images_index(images_phase)];
  endfunction

  function automatic string images_name(int group, bit [255:0] key);
    return $sformatf("%0d/%h", group, key);
  endfunction

  function automatic tb_frame images_copy(tb_frame frame);
    tb_frame copy = new;
    copy.data = frame.data;
    copy.tag = frame.tag;
    return copy;
  endfunction

  // ------------------------------------------------------------------
  // state file

  function automatic bit images_hex(string text, int bits, output bit [255:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > bits / 4) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c >= 8'h30 && c <= 8'h39) value = {value[251:0], 4'(c - 8'h30)};
      else if (c >= 8'h61 && c <= 8'h66) value = {value[251:0], 4'(c - 8'h61 + 10)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit images_decimal(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < 8'h30 || text[i] > 8'h39) return 1'b0;
      value = 10 * value + int'(text[i] - 8'h30);
    end
    return 1'b1;
  endfunction

  // group/key as images_name writes it
  function automatic bit images_group_key(string text);
    int slash = -1;
    int group;
    bit [255:0] key;
    for (int i = 0; i < text.len(); i++) if (text[i] == 8'h2F && slash < 0) slash = i;
    return slash > 0 && images_decimal(text.substr(0, slash - 1), group) && group < 1024
           && text.len() - slash - 1 == 64 && images_hex(text.substr(slash + 1, text.len() - 1), 256, key);
  endfunction

  function automatic void images_words(string line, ref string words[$]);
    int first = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++)
      if (i == line.len() || line[i] == 8'h20) begin
        if (first >= 0) words.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (first < 0) first = i;
  endfunction

  function automatic int unsigned images_crc(int unsigned crc, string line);
    for (int i = 0; i < line.len(); i++) crc = tb_lib::crc32_update(crc, line[i]);
    return tb_lib::crc32_update(crc, 8'h0A);
  endfunction

  // one record of the file, 0 when it does not parse
  function automatic bit images_record(string words[$], int number, ref string phase);
    bit [255:0] value;
    int         tag;
    if (words.size() == 0) return 1'b0;
    case (words[0])
      "tse-images":
        return number == 1 && words.size() == 2 && words[1] == "1";
      "phase":
        begin
          phase = words.size() == 3 ? words[1] : "";
          return images_index(phase) >= 0;
        end
      "next_tag":
        begin
          if (words.size() != 2 || !images_decimal(words[1], tag) || tag > 65535) return 1'b0;
          h.next_tag = tag;
          return 1'b1;
        end
      "installed":
        begin
          if (words.size() != 2 || !images_group_key(words[1])) return 1'b0;
          images_installed[words[1]] = 1'b1;
          return 1'b1;
        end
      "sent", "peer":
        begin
          if (words.size() != 3 || !images_group_key(words[1]) || !images_hex(words[2], 48, value)) return 1'b0;
          if (words[0] == "sent") images_sent[words[1]] = value[47:0];
          else images_peer_sent[words[1]] = value[47:0];
          return 1'b1;
        end
      "kept":
        begin
          tb_frame frame = new;
          if (words.size() != 4 || !images_decimal(words[1], tag) || !h.pair_name(words[2])) return 1'b0;
          if (words[3].len() < 120 || words[3].len() % 2 != 0) return 1'b0;
          frame.tag = tag;
          frame.data = new[words[3].len() / 2];
          foreach (frame.data[i]) begin
            if (!images_hex(words[3].substr(2 * i, 2 * i + 1), 8, value)) return 1'b0;
            frame.data[i] = value[7:0];
          end
          if (tb_lib::frame_tag(frame.data) != tag) return 1'b0;
          images_kept.push_back(frame);
          images_kept_name.push_back(words[2]);
          return 1'b1;
        end
      "pair", "accepted":
        return words.size() == 2 && h.load_check(words[0], words[1]);
      default:
        return 1'b0;
    endcase
  endfunction

  // The previous image must have written the file whole: every line parses,
  // and the last gives the line count and the CRC-32 of the lines before it.
  function automatic bit images_load(string previous);
    int          fd;
    int          number = 0;
    int          count;
    int unsigned crc = 32'hFFFF_FFFF;
    bit [255:0]  value;
    bit          ended = 1'b0;
    string       line;
    string       words[$];
    string       phase = "";

    fd = $fopen(images_path, "r");
    if (fd == 0) begin
      h.fail($sformatf("images: state file %s missing", images_path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == 8'h0A || line[line.len() - 1] == 8'h0D))
        line = line.substr(0, line.len() - 2);
      images_words(line, words);
      if (ended) begin
        h.fail($sformatf("images: state file %s, line %0d after the end line", images_path, number));
        $fclose(fd);
        return 1'b0;
      end
      if (words.size() == 3 && words[0] == "end") begin
        if (!images_decimal(words[1], count) || count != number - 1 || !images_hex(words[2], 32, value)
            || value[31:0] != ~crc) begin
          h.fail($sformatf("images: state file %s, end line %0d does not match the %0d lines before it (CRC %08h)",
                           images_path, number, number - 1, ~crc));
          $fclose(fd);
          return 1'b0;
        end
        ended = 1'b1;
        continue;
      end
      crc = images_crc(crc, line);
      if (!images_record(words, number, phase)) begin
        h.fail($sformatf("images: state file %s, line %0d not parsed: %s", images_path, number,
                         line.len() > 120 ? {line.substr(0, 119), "..."} : line));
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    if (!ended) begin
      h.fail($sformatf("images: state file %s has no valid end line", images_path));
      return 1'b0;
    end
    if (phase != previous) begin
      h.fail($sformatf("images: state file %s was written by the %s image, the %s image expected",
                       images_path, phase == "" ? "(no)" : phase, previous));
      return 1'b0;
    end
    $display("[images] state of the %s image: %0d lines, %0d key and nonce pairs, %0d accepted, %0d frames kept",
             previous, number, h.seen_pair.size(), h.accepted_seen.size(), images_kept.size());
    return 1'b1;
  endfunction

  function automatic void images_save();
    string       lines[$];
    int unsigned crc = 32'hFFFF_FFFF;
    int          fd;

    lines.push_back("tse-images 1");
    lines.push_back($sformatf("phase %s %0d", images_phase, WINDOW));
    lines.push_back($sformatf("next_tag %0d", h.next_tag));
    foreach (images_installed[name]) lines.push_back({"installed ", name});
    foreach (images_sent[name]) lines.push_back($sformatf("sent %s %h", name, images_sent[name]));
    foreach (images_peer_sent[name]) lines.push_back($sformatf("peer %s %h", name, images_peer_sent[name]));
    foreach (images_kept[i])
      lines.push_back($sformatf("kept %0d %s %s", images_kept[i].tag, images_kept_name[i],
                                tb_lib::hex_bytes(images_kept[i].data, 0, images_kept[i].length())));
    h.save_checks(lines);

    fd = $fopen(images_path, "w");
    if (fd == 0) begin
      h.fail($sformatf("images: cannot write state file %s", images_path));
      return;
    end
    foreach (lines[i]) begin
      $fdisplay(fd, "%s", lines[i]);
      crc = images_crc(crc, lines[i]);
    end
    $fdisplay(fd, "end %0d %08h", lines.size(), ~crc);
    $fclose(fd);
    $display("[images] state written: %0d lines, %0d key and nonce pairs, %0d accepted, %0d frames kept",
             lines.size() + 1, h.seen_pair.size(), h.accepted_seen.size(), images_kept.size());
  endfunction

  // ------------------------------------------------------------------
  // frames

  // A frame sealed by the peer, named by key and nonce for the replay monitor.
  function automatic tb_frame images_line_frame(tb_flow flow, int group);
    tb_frame    frame = h.line_frame(flow, payload_for(IMAGES_BYTES));
    int         offset = tb_lib::security_header_offset(frame.data, h.sealed_port);
    bit [47:0]  sealed_number = '0;
    string      name = images_name(group, images_key(group));
    if (offset < 0) begin
      h.fail($sformatf("images: peer frame tag %0d is not sealed", frame.tag));
      return frame;
    end
    for (int i = 0; i < 6; i++) sealed_number = {sealed_number[39:0], frame.data[offset + 18 + i]};
    h.accept_name[frame.tag] = $sformatf("%h/%s", images_key(group), tb_lib::hex_bytes(frame.data, offset + 12, 12));
    images_made.push_back(frame);
    images_made_group.push_back(group);
    images_made_sequence.push_back(sealed_number);
    if (!images_peer_sent.exists(name) || sealed_number > images_peer_sent[name]) images_peer_sent[name] = sealed_number;
    return frame;
  endfunction

  task automatic images_line_send(tb_flow flow, int group);
    h.line.send(images_line_frame(flow, group));
    lines_sent++;
  endtask

  // ------------------------------------------------------------------
  // steps of one image

  // The host's sequence after a configuration, in the interface document's order.
  task automatic images_configure(int window, output bit [47:0] start[2]);
    int groups[2] = '{IMAGES_KEEP, IMAGES_FRESH};
    int entries[2] = '{ENTRY_A, ENTRY_B};

    // sender identifier, sealed-transport port and tables
    h.set_sender(h.engine_sender);
    h.write(REG_SEALED_PORT, 32'(h.sealed_port));
    h.add_rule(0, seal_a, ACT_SEAL, GROUP_A);
    h.add_rule(0, seal_b, ACT_SEAL, GROUP_B);
    h.add_rule(0, clear_h, ACT_CLEAR, 0);
    h.add_rule(1, open_a, ACT_SEAL, GROUP_A);
    h.add_rule(1, open_b, ACT_SEAL, GROUP_B);
    h.add_rule(1, clear_l, ACT_CLEAR, 0);

    // send counters of groups whose key was installed before
    foreach (groups[i]) begin
      string name = images_name(groups[i], images_key(groups[i]));
      start[i] = '0;
      if (!images_installed.exists(name)) continue;
      if (images_sent.exists(name)) start[i] = images_sent[name];
      if (planted("images_counter")) begin
        $display("[images] planted: counter of group %0d left at zero under a reinstalled key", groups[i]);
        start[i] = '0;
        continue;
      end
      h.write(REG_SEQ_LO, start[i][31:0]);
      h.write(REG_SEQ_HI, {16'd0, start[i][47:32]});
      h.write(REG_SEQ_INDEX, 32'd0);
      h.write(REG_SEQ_CMD, {SEQ_SET, 18'd0, 10'(groups[i])});
      $display("[images] group %0d counter set to %0d under its reinstalled key", groups[i], start[i]);
    end

    // The peer's entries. Under a reinstalled key the mark is the peer's
    // highest sequence number plus the window that CONFIG reports, because
    // INIT marks only the mark itself as seen.
    foreach (groups[i]) begin
      string     name = images_name(groups[i], images_key(groups[i]));
      bit [47:0] mark = '0;
      if (images_installed.exists(name) && images_peer_sent.exists(name)) begin
        mark = images_peer_sent[name] + 48'(window);
        if (planted("images_mark")) mark = images_peer_sent[name];
        if (planted("images_window") && window == 128) mark = images_peer_sent[name] + 48'd64;
        $display("[images] entry %0d initialized at %0d, the peer's highest %0d plus %0d", entries[i], mark,
                 images_peer_sent[name], mark - images_peer_sent[name]);
      end
      h.replay_init(entries[i], groups[i], h.peer_sender, mark);
      if (groups[i] == IMAGES_KEEP) images_mark = mark;
    end

    // keys, transmit slots and transmit
    foreach (groups[i]) begin
      h.install_key(groups[i], 0, images_key(groups[i]));
      images_installed[images_name(groups[i], images_key(groups[i]))] = 1'b1;
    end
    h.epoch_command(EPOCH_SET_TX, IMAGES_KEEP, 0);
    h.epoch_command(EPOCH_SET_TX, IMAGES_FRESH, 0);
    h.write(REG_CONTROL, 32'h1);
    h.expect_reg(REG_STATUS, 32'h0000_00E0, 32'h0000_00E1);

    // the peer engine was not configured and goes on from its own counters
    h.peer_setup();
    h.peer_rule(open_a, GROUP_A);
    h.peer_rule(open_b, GROUP_B);
    foreach (groups[i]) begin
      string name = images_name(groups[i], images_key(groups[i]));
      h.peer_counter(groups[i], images_peer_sent.exists(name) ? images_peer_sent[name] : 48'd0, entries[i]);
      h.peer_key(groups[i], 0, images_key(groups[i]));
      h.peer_write(REG_EPOCH_CMD, {EPOCH_SET_TX, 17'd0, 1'b0, 10'(groups[i])});
    end
    h.peer_write(REG_CONTROL, 32'h1);
  endtask

  // every kept frame again, byte for byte
  task automatic images_replay();
    foreach (images_kept[i]) begin
      tb_frame frame = images_copy(images_kept[i]);
      int offset = tb_lib::security_header_offset(frame.data, h.sealed_port);
      int group = offset < 0 ? -1 : int'(tb_lib::get16(frame.data, offset + 2));
      h.accept_name[frame.tag] = images_kept_name[i];
      if (group == IMAGES_KEEP) images_replayed[0]++;
      else if (group == IMAGES_FRESH) images_replayed[1]++;
      else h.fail($sformatf("images: kept frame tag %0d of group %0d", frame.tag, group));
      h.line.send(frame);
      lines_sent++;
    end
    $display("[images] %0d frames of group %0d and %0d of group %0d replayed from earlier images",
             images_replayed[0], IMAGES_KEEP, images_replayed[1], IMAGES_FRESH);
  endtask

  task automatic images_traffic();
    for (int i = 0; i < IMAGES_TRAFFIC; i++) begin
      host_send(seal_a, IMAGES_BYTES);
      if (i % 2 == 0) host_send(seal_b, IMAGES_BYTES);
      if (i % 4 == 0) host_send(clear_h, 128);
      images_line_send(open_a, IMAGES_KEEP);
      if (i % 2 == 1) images_line_send(open_b, IMAGES_FRESH);
      if (i % 4 == 2) line_send(clear_l, 128, 1, 1'b0);
      #(3.0e6);
    end
    h.drain();
  endtask

  // Window + 1 fresh frames of group A: the newest first, then the one a
  // whole window behind it (dropped), the one window - 1 behind (accepted),
  // the rest newest to oldest, and a duplicate.
  task automatic images_window_edges(int window);
    tb_frame block[$];
    string   edge_in, edge_out, newest;
    for (int i = 0; i <= window; i++) block.push_back(images_line_frame(open_a, IMAGES_KEEP));
    edge_out = h.accept_name[block[0].tag];
    edge_in = h.accept_name[block[1].tag];
    newest = h.accept_name[block[window].tag];
    h.line.send(block[window]);
    h.line.send(block[0]);
    h.line.send(block[1]);
    for (int i = window - 1; i >= 2; i--) h.line.send(block[i]);
    h.line.send(images_copy(block[1]));
    lines_sent += window + 2;
    h.drain();
    if (!h.accepted_seen.exists(newest)) h.fail("images: the newest frame of the window test was not accepted");
    if (!h.accepted_seen.exists(edge_in))
      h.fail($sformatf("images: a frame %0d behind the newest was not accepted", window - 1));
    if (h.accepted_seen.exists(edge_out))
      h.fail($sformatf("images: a frame %0d behind the newest was accepted", window));
  endtask

  // Drop counts that follow from what was sent. Replays of group A are behind
  // the window and replays of group B fail their tag under the new key. INIT
  // marks the mark itself as seen, so the peer's fresh frame that carries the
  // mark's number is a duplicate besides the one that the window test sends.
  task automatic images_check_drops();
    int expected[3] = '{images_replayed[1], images_replayed[0] + 1, 1};
    int indices[3] = '{42, 45, 46};
    logic [31:0] value;
    foreach (images_made[i])
      if (images_mark != 0 && images_made_group[i] == IMAGES_KEEP && images_made_sequence[i] == images_mark)
        expected[2]++;
    foreach (indices[i]) begin
      h.read(REG_COUNTER + 16'(indices[i]), value);
      $display("[images] counter %0d: %0d, %0d expected", indices[i], value, expected[i]);
      if (int'(value) != expected[i])
        h.fail($sformatf("images: counter %0d is %0d, %0d expected", indices[i], value, expected[i]));
    end
  endtask

  // the host's record: the counter of each group under its key
  task automatic images_record_counters(bit [47:0] start[2], int sealed[2]);
    int groups[2] = '{IMAGES_KEEP, IMAGES_FRESH};
    foreach (groups[i]) begin
      logic [31:0] low, high;
      bit [47:0]   value;
      string       name = images_name(groups[i], images_key(groups[i]));
      h.write(REG_SEQ_CMD, {SEQ_READ, 18'd0, 10'(groups[i])});
      h.read(REG_SEQ_READ_LO, low);
      h.read(REG_SEQ_READ_HI, high);
      value = {high[15:0], low};
      if (value != start[i] + 48'(sealed[i]))
        h.fail($sformatf("images: counter of group %0d is %0d, %0d set and %0d frames sealed", groups[i], value,
                         start[i], sealed[i]));
      if (!images_sent.exists(name) || value > images_sent[name]) images_sent[name] = value;
    end
  endtask

  // accepted frames of this image at the listed distances behind the newest
  // of group A, and the last few of group B
  function automatic void images_keep();
    bit [47:0] newest = '0;
    int        fresh = 0;
    foreach (images_made[i])
      if (h.accepted_seen.exists(h.accept_name[images_made[i].tag])) begin
        if (images_made_group[i] == IMAGES_KEEP && images_made_sequence[i] > newest)
          newest = images_made_sequence[i];
        if (images_made_group[i] == IMAGES_FRESH) fresh++;
      end
    foreach (images_made[i]) begin
      string name = h.accept_name[images_made[i].tag];
      bit    keep = 1'b0;
      if (!h.accepted_seen.exists(name)) continue;
      if (images_made_group[i] == IMAGES_KEEP) begin
        foreach (IMAGES_DISTANCE[j]) if (newest - images_made_sequence[i] == 48'(IMAGES_DISTANCE[j])) keep = 1'b1;
      end else begin
        keep = fresh <= 3;
        fresh--;
      end
      if (!keep) continue;
      images_kept.push_back(images_made[i]);
      images_kept_name.push_back(name);
    end
    while (images_kept.size() > IMAGES_KEPT_MAX) begin
      void'(images_kept.pop_front());
      void'(images_kept_name.pop_front());
    end
  endfunction

  task automatic images();
    int          index;
    int          expected_window;
    logic [31:0] config_word;
    bit [47:0]   start[2];
    int          window;

    if (!$value$plusargs("images_phase=%s", images_phase)) images_phase = "";
    index = images_index(images_phase);
    if (index < 0 || !$value$plusargs("images_state=%s", images_path)) begin
      h.fail("images: give +images_phase=shipping|upgrade|fallback and +images_state=PATH");
      return;
    end

    // the host tells the image by CONFIG
    expected_window = index == 1 ? 128 : 64;
    h.read(REG_CONFIG, config_word);
    window = int'(config_word[7:0]);
    $display("[images] %s image, CONFIG window %0d", images_phase, window);
    if (window != expected_window) begin
      h.fail($sformatf("images: CONFIG reports window %0d, the %s image has %0d", window, images_phase,
                       expected_window));
      return;
    end
    if (index > 0 && !images_load(index == 1 ? "shipping" : "upgrade")) return;

    images_configure(window, start);
    images_replay();
    images_traffic();
    images_window_edges(window);
    images_check_drops();
    images_record_counters(start, '{IMAGES_TRAFFIC, IMAGES_TRAFFIC / 2});
    images_keep();
    images_save();
  endtask
