// Engine, link partners, SPI master, reference model and scoreboards
`timescale 1ps / 1fs

module tb_harness #(
  parameter int WINDOW = 64,
  parameter int LOCK_DWELL = 256
);
  import tb_pkg::*;

  `include "tse_model.svh"

  localparam real WORD_PS = 4.0e6 / 600.0;
  localparam int  HOST = 0;      // frames from the host, out on the line
  localparam int  LINE = 1;      // frames from the line, out to the host
  localparam int  DPI_BYTES = 16384;

  // ------------------------------------------------------------------
  // board, engine and partners

  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  real  ref_ppm = 0.0;

  logic       spi_sck, spi_cs_n, spi_mosi, spi_miso, irq_n;
  logic       host_rx_clk, host_rx_frame, host_tx_clk, host_tx_frame;
  logic [7:0] host_rx_data, host_tx_data;
  logic       line_rx_clk, line_rx_frame, line_tx_clk, line_tx_frame;
  logic [7:0] line_rx_data, line_tx_data;

  always #(20000.0 * (1.0 + ref_ppm * 1.0e-6)) ref_clk = ~ref_clk;

  tse_top #(
    .WINDOW(WINDOW),
    .LOCK_DWELL(LOCK_DWELL)
  ) dut (
    .ref_clk,
    .rst_n,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .irq_n,
    .host_rx_clk,
    .host_rx_data,
    .host_rx_frame,
    .host_tx_clk,
    .host_tx_data,
    .host_tx_frame,
    .line_rx_clk,
    .line_rx_data,
    .line_rx_frame,
    .line_tx_clk,
    .line_tx_data,
    .line_tx_frame
  );

  link_partner #(.NAME("host")) host (
    .rx_clk(host_tx_clk), .rx_data(host_tx_data), .rx_frame(host_tx_frame),
    .tx_clk(host_rx_clk), .tx_data(host_rx_data), .tx_frame(host_rx_frame)
  );

  link_partner #(.NAME("line")) line (
    .rx_clk(line_tx_clk), .rx_data(line_tx_data), .rx_frame(line_tx_frame),
    .tx_clk(line_rx_clk), .tx_data(line_rx_data), .tx_frame(line_rx_frame)
  );

  spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // progress report with +heartbeat
  initial if ($test$plusargs("heartbeat")) forever begin
    #(10.0e6);
    $display("[%s] %0.0f us: host %0d%0d%0d backlog %0d, line %0d%0d%0d backlog %0d, errors %0d", scenario,
             $realtime / 1.0e6, host.rx_locked, host.partner_seen, host.engine_xoff, host.tx_backlog(),
             line.rx_locked, line.partner_seen, line.engine_xoff, line.tx_backlog(), total_errors());
  end

  // irq_n from configuration, before any core clock edge
  initial begin
    #1;
    if (irq_n !== 1'b1) $display("ERROR [configuration] irq_n is %b before the first core clock edge", irq_n);
    if (irq_n !== 1'b1) $fatal(1, "irq_n not high after configuration");
  end

  // ------------------------------------------------------------------
  // errors

  int    errors;
  string scenario = "none";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%s] %0t: %s", scenario, $realtime, message);
    if (errors == 40) $display("ERROR [%s] further errors are counted only", scenario);
  endfunction

  function automatic int total_errors();
    return errors + host.errors + line.errors;
  endfunction

  // ------------------------------------------------------------------
  // reference models: the primary, a shadow for ambiguous transmit-slot
  // switches, and a peer engine that seals the frames sent from the line

  chandle model;
  chandle shadow;
  chandle peer;
  byte unsigned dpi_in[DPI_BYTES];
  byte unsigned dpi_out[DPI_BYTES];
  byte unsigned dpi_alt[DPI_BYTES];

  initial begin
    model = tse_model_new(WINDOW);
    shadow = tse_model_new(WINDOW);
    peer = tse_model_new(WINDOW);
  end

  bit          shadow_pending;
  logic [15:0] shadow_address;
  logic [31:0] shadow_data;

  // Register writes reach the models through a queue, in time order with the
  // frames, so that a frame sent before a write is modelled before it.
  realtime     write_time[$];
  logic [15:0] write_address[$];
  logic [31:0] write_data[$];
  int          write_target[$];     // 1 primary, 2 shadow, 3 both, 4 core reset

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    queue_write(address, data, 3);
  endfunction

  function automatic void primary_write(logic [15:0] address, logic [31:0] data);
    queue_write(address, data, 1);
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    queue_write(address, data, 2);
  endfunction

  function automatic void queue_write(logic [15:0] address, logic [31:0] data, int target);
    write_time.push_back($realtime);
    write_address.push_back(address);
    write_data.push_back(data);
    write_target.push_back(target);
  endfunction

  function automatic void apply_write();
    int target = write_target.pop_front();
    logic [15:0] address = write_address.pop_front();
    logic [31:0] data = write_data.pop_front();
    void'(write_time.pop_front());
    if (target == 4) begin
      tse_model_core_reset(model);
      tse_model_core_reset(shadow);
    end else begin
      if (target[0]) tse_model_reg_write(model, 32'(address), data);
      if (target[1]) tse_model_reg_write(shadow, 32'(address), data);
    end
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] address);
    return tse_model_reg_read(model, 32'(address));
  endfunction

  function automatic void peer_write(logic [15:0] address, logic [31:0] data);
    tse_model_reg_write(peer, 32'(address), data);
  endfunction

  function automatic void model_core_reset();
    queue_write('0, '0, 4);
  endfunction

  // ------------------------------------------------------------------
  // expectations and loss windows

  class tb_expect;
    int           tag;
    byte unsigned data[];
    byte unsigned alt[];
    bit           has_alt;
    bit           bad_ok;       // an injected error must end it bad on the link
    int           bad_counter;
    realtime      t_first;
    realtime      t_done;
  endclass

  class tb_expect_queue;
    tb_expect items[$];
  endclass

  tb_expect_queue expected[2];

  initial begin
    expected[0] = new;
    expected[1] = new;
  end
  int       offered[2];
  int       delivered[2];
  int       lost[2];
  int       bad_out[2];
  int       unseen[2];          // sent while the receive domain was in reset
  int       injected_bad[2];    // ended bad by an injected error, as predicted
  int       partner_dropped[2]; // of those, the ones that only the partner's CRC check counts
  int       extra_count[64];    // counts that the model cannot make (ECC), added to its own
  int       extra_slack[64];    // by how much an engine count may exceed that
  logic [31:0] extra_error;     // ERROR bits that the model cannot set
  bit       switched[2];
  realtime  loss_start[$];
  realtime  loss_end[$];
  realtime  loss_margin = 40.0e6;
  realtime  latency_max[2];
  realtime  latency_last[2];
  bit       check_latency;
  int       sealed_seen;

  function automatic void loss_begin();
    loss_start.push_back($realtime);
    loss_end.push_back(1.0e18);
  endfunction

  function automatic void loss_finish();
    loss_end[loss_end.size() - 1] = $realtime;
  endfunction

  // Receive-domain resets. A frame sent wholly inside one reaches no logic,
  // so it is neither offered nor given to the model.
  realtime rx_reset_start[$];
  realtime rx_reset_end[$];
  int      rx_reset_direction[$];

  function automatic void rx_reset_window(int direction, realtime start, realtime finish);
    rx_reset_start.push_back(start);
    rx_reset_end.push_back(finish);
    rx_reset_direction.push_back(direction);
  endfunction

  function automatic bit in_rx_reset(int direction, realtime first, realtime done);
    foreach (rx_reset_start[i])
      if (rx_reset_direction[i] == direction && first >= rx_reset_start[i] && done <= rx_reset_end[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // The board reset holds both receive domains in reset from rst_n falling
  // to at least 10 us after it rises. It falls at an instant where no frame
  // starts or ends on either link within 45 words, so that every frame is
  // either seen in part (and counted) or wholly inside the reset. Note that
  // the engine's forwarded clocks stop in the board reset, so the partners
  // unlock at once and cut the frame in progress.
  realtime board_reset_start;

  // Short frames leave no such instant in the middle of a frame, so new
  // frames are held for 2 us, which lets one come between two frames.
  task automatic board_reset_begin();
    hold_starts($realtime, $realtime + 2.0e6);
    wait_quiet();
    hold_starts($realtime, $realtime + 45.0 * WORD_PS);
    rst_n = 1'b0;
    model_core_reset();
    board_reset_start = $realtime;
  endtask

  task automatic board_reset_end();
    rst_n = 1'b1;
    rx_reset_window(HOST, board_reset_start + 200.0e3, $realtime + 10.0e6);
    rx_reset_window(LINE, board_reset_start + 200.0e3, $realtime + 10.0e6);
  endtask

  task automatic wait_quiet();
    while (!host.quiet_for(45) || !line.quiet_for(45)) #(WORD_PS);
  endtask

  function automatic void hold_starts(realtime first, realtime last);
    host.hold_from = first;
    host.hold_until = last;
    line.hold_from = first;
    line.hold_until = last;
  endfunction

  // A core reset alone discards every frame in flight and drops the frames
  // that arrive during it as flushed. The receive ports then drop the frames
  // that start during the scrub (1,024 core cycles) as scrub drops. No frame
  // starts within 100 words of either end of the reset or of the scrub, so
  // each frame falls clearly into one class.
  localparam real CORE_PS = 1.0e6 / 93.75;
  localparam real EDGE_WORDS = 100.0;
  realtime core_reset_from = 1.0e30;
  realtime core_reset_to = 1.0e30;
  realtime scrub_to = 1.0e30;

  // the scenario holds frame starts from before the reset to its end
  task automatic core_reset_begin();
    model_core_reset();
    core_reset_from = $realtime;
    core_reset_to = 1.0e30;
    scrub_to = 1.0e30;
  endtask

  function automatic void core_reset_end();
    core_reset_to = $realtime;
    scrub_to = $realtime + 1024.0 * CORE_PS;
    hold_starts(core_reset_from, $realtime + EDGE_WORDS * WORD_PS);
  endfunction

  // the second hold, around the end of the scrub
  task automatic hold_scrub_end();
    while ($realtime < core_reset_to + EDGE_WORDS * WORD_PS) #(WORD_PS);
    hold_starts(scrub_to - EDGE_WORDS * WORD_PS, scrub_to + EDGE_WORDS * WORD_PS);
  endtask

  function automatic int core_reset_drop(int direction, realtime first, realtime done);
    if (done <= core_reset_from || first >= scrub_to) return -1;
    return link_index(direction, first < core_reset_to ? 4 : 5);
  endfunction

  function automatic bit in_loss(realtime first, realtime done);
    foreach (loss_start[i])
      if (done >= loss_start[i] - loss_margin && first <= loss_end[i] + loss_margin) return 1'b1;
    return 1'b0;
  endfunction

  // drop kind of a link, as a counter index
  function automatic int link_index(int direction, int kind);
    return (direction == HOST ? 0 : 8) + kind;
  endfunction

  // ------------------------------------------------------------------
  // feeding sent frames to the model in the order they left the partners

  tb_frame merge_head[2];

  function automatic void feed_frame(int direction, tb_frame frame);
    int limit = direction == HOST ? HOST_MAX_BYTES : LINE_MAX_BYTES;
    int drop = -1;
    int length;
    int result, result_alt, out_length, alt_length;
    tb_frame head = merge_head[direction];
    byte unsigned bytes[];

    // a frame without LAST and CRC joins the next one
    if (frame.omit_end && !frame.cut) begin
      if (head == null) merge_head[direction] = frame;
      else begin
        head.data = {head.data, frame.data};
        merge_head[direction] = head;
      end
      return;
    end
    if (head != null) begin
      bytes = new[4 * ((head.length() + 3) / 4) + frame.length()];
      foreach (bytes[i]) bytes[i] = 0;
      foreach (head.data[i]) bytes[i] = head.data[i];
      foreach (frame.data[i]) bytes[4 * ((head.length() + 3) / 4) + i] = frame.data[i];
      merge_head[direction] = null;
      if (frame.abort_at >= 0) drop = link_index(direction, 1);
      else if (bytes.size() > limit) drop = link_index(direction, 2);
      else drop = link_index(direction, 0);
    end else begin
      bytes = frame.data;
      if (frame.cut) drop = link_index(direction, 4);
      else if (frame.abort_at >= 0 && 4 * frame.abort_at < limit) drop = link_index(direction, 1);
      else if (bytes.size() > limit) drop = link_index(direction, 2);
      else if (frame.omit_crc) drop = link_index(direction, 1);
      else if (frame.crc_bad) drop = link_index(direction, 0);
    end
    if (head != null && frame.cut) drop = link_index(direction, 4);
    if (drop < 0 && frame.expect_drop >= 0) drop = frame.expect_drop;
    if (drop < 0) drop = core_reset_drop(direction, head != null ? head.t_first : frame.t_first, frame.t_done);
    if (in_rx_reset(direction, head != null ? head.t_first : frame.t_first, frame.t_done)) begin
      unseen[direction]++;
      return;
    end
    offered[direction]++;

    length = bytes.size() < DPI_BYTES ? bytes.size() : DPI_BYTES;
    for (int i = 0; i < length; i++) dpi_in[i] = bytes[i];
    if (direction == HOST) begin
      result = tse_model_host_frame(model, dpi_in, length, drop, dpi_out, out_length);
      result_alt = tse_model_host_frame(shadow, dpi_in, length, drop, dpi_alt, alt_length);
    end else begin
      result = tse_model_line_frame(model, dpi_in, length, drop, dpi_out, out_length);
      result_alt = tse_model_line_frame(shadow, dpi_in, length, drop, dpi_alt, alt_length);
    end
    if (result != result_alt) fail($sformatf("model and shadow disagree on frame tag %0d (%0d, %0d)",
                                             frame.tag, result, result_alt));

    if (result == -1) begin
      tb_expect entry = new;
      entry.tag = tb_lib::frame_tag(frame.data);
      if (head != null) entry.tag = tb_lib::frame_tag(bytes);
      entry.data = new[out_length];
      for (int i = 0; i < out_length; i++) entry.data[i] = dpi_out[i];
      entry.has_alt = alt_length != out_length;
      for (int i = 0; i < out_length && !entry.has_alt; i++) entry.has_alt = dpi_alt[i] != dpi_out[i];
      if (entry.has_alt) begin
        entry.alt = new[alt_length];
        for (int i = 0; i < alt_length; i++) entry.alt[i] = dpi_alt[i];
      end
      entry.bad_ok = frame.expect_bad;
      entry.bad_counter = frame.bad_counter;
      entry.t_first = head != null ? head.t_first : frame.t_first;
      entry.t_done = frame.t_done;
      expected[direction].items.push_back(entry);
    end
  endfunction

  function automatic void feed_pending();
    forever begin
      realtime host_time = host.sent_q.size() > 0 ? host.sent_q[0].t_done : 1.0e30;
      realtime line_time = line.sent_q.size() > 0 ? line.sent_q[0].t_done : 1.0e30;
      realtime next_write = write_time.size() > 0 ? write_time[0] : 1.0e30;
      if (host_time >= 1.0e30 && line_time >= 1.0e30 && next_write >= 1.0e30) break;
      if (next_write < host_time && next_write < line_time) apply_write();
      else if (host_time <= line_time) feed_frame(HOST, host.sent_q.pop_front());
      else feed_frame(LINE, line.sent_q.pop_front());
    end
  endfunction

  // ------------------------------------------------------------------
  // key and nonce monitor on the line output

  bit [15:0]  sealed_port = 16'd4791;
  bit [255:0] installed_key[int];
  int         key_serial[int];
  int         seen_pair[string];

  function automatic void monitor_nonce(tb_frame frame);
    int offset = tb_lib::security_header_offset(frame.data, sealed_port);
    int group, slot;
    string pair;
    if (offset < 0) return;
    slot = frame.data[offset + 1][7];
    group = int'(tb_lib::get16(frame.data, offset + 2));
    sealed_seen++;
    if (!installed_key.exists(2 * group + slot)) begin
      fail($sformatf("sealed frame under group %0d slot %0d, which has no installed key", group, slot));
      return;
    end
    pair = $sformatf("%h/%s", installed_key[2 * group + slot], tb_lib::hex_bytes(frame.data, offset + 12, 12));
    if (seen_pair.exists(pair))
      fail($sformatf("key and nonce repeated: group %0d slot %0d nonce %s (first seen on frame %0d)",
                     group, slot, tb_lib::hex_bytes(frame.data, offset + 12, 12), seen_pair[pair]));
    else seen_pair[pair] = sealed_seen;
  endfunction

  // ------------------------------------------------------------------
  // replay monitor on the host output

  // A scenario that names sealed line frames by key and nonce (key/nonce in
  // hex, as in seen_pair) has every opened frame of those names checked
  // against the ones accepted before. Frames without a name are not checked.
  string accept_name[int];
  int    accepted_seen[string];
  int    accepted_count;

  function automatic void monitor_accept(tb_frame frame);
    string name;
    if (!accept_name.exists(frame.tag)) return;
    name = accept_name[frame.tag];
    accepted_count++;
    if (accepted_seen.exists(name))
      fail($sformatf("frame tag %0d accepted again: key and nonce %s (first accepted as number %0d, 0 for an earlier image)",
                     frame.tag, name, accepted_seen[name]));
    else accepted_seen[name] = accepted_count;
  endfunction

  // ------------------------------------------------------------------
  // checker state carried across configurations, one record a line

  function automatic void save_checks(ref string lines[$]);
    foreach (seen_pair[pair]) lines.push_back({"pair ", pair});
    foreach (accepted_seen[name]) lines.push_back({"accepted ", name});
  endfunction

  // 256-bit key, a slash and the 96-bit nonce, in lowercase hex
  function automatic bit pair_name(string text);
    if (text.len() != 89 || text[64] != 8'h2F) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (i != 64 && !(text[i] inside {[8'h30:8'h39], [8'h61:8'h66]})) return 1'b0;
    return 1'b1;
  endfunction

  // one record, refused when its kind is not a checker's or its name is malformed
  function automatic bit load_check(string kind, string value);
    if (!pair_name(value)) return 1'b0;
    if (kind == "pair") seen_pair[value] = 0;
    else if (kind == "accepted") accepted_seen[value] = 0;
    else return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // scoreboards, one per direction, matched by tag and in order

  // line output in arrival order, for a scenario that checks it against its own list
  bit      keep_line_output;
  tb_frame line_output[$];

  function automatic void match_output(int direction, tb_frame frame);
    int found = -1;
    tb_expect entry;
    bit same, same_alt;
    string side = direction == HOST ? "line" : "host";

    if (direction == HOST && keep_line_output) line_output.push_back(frame);
    if (direction == HOST) monitor_nonce(frame);
    if (frame.bad) begin
      // the data of a frame ended bad by an uncorrectable word is not to be trusted, tag included
      foreach (expected[direction].items[i])
        if (expected[direction].items[i].bad_ok) begin
          found = i;
          break;
        end
      if (found >= 0) begin
        entry = expected[direction].items[found];
        expected[direction].items.delete(found);
        injected_bad[direction]++;
        if (entry.bad_counter >= 0) begin
          extra_count[entry.bad_counter]++;
          extra_count[direction == HOST ? 14 : 6]++;
          // the seal side counts a frame as sealed only when it leaves the seal pipeline good
          if (direction == HOST) extra_count[COUNT_SEALED]--;
        end else begin
          partner_dropped[direction]++;
        end
        return;
      end
      if (in_loss(frame.t_first, frame.t_done)) bad_out[direction]++;
      else fail($sformatf("%s output: bad frame (%s), %0d bytes, tag %0d", side, frame.reason,
                          frame.length(), frame.tag));
      return;
    end

    foreach (expected[direction].items[i])
      if (expected[direction].items[i].tag == frame.tag) begin
        found = i;
        break;
      end
    if (direction == LINE) monitor_accept(frame);
    if (found < 0) begin
      fail($sformatf("%s output: unexpected frame, %0d bytes, tag %0d: %s", side, frame.length(),
                     frame.tag, tb_lib::hex_bytes(frame.data, 0, 48)));
      return;
    end
    for (int i = 0; i < found; i++) begin
      tb_expect skipped = expected[direction].items.pop_front();
      if (in_loss(skipped.t_first, skipped.t_done)) lost[direction]++;
      else fail($sformatf("%s output: frame tag %0d missing, tag %0d came first", side, skipped.tag, frame.tag));
    end

    entry = expected[direction].items.pop_front();
    if (entry.bad_ok)
      fail($sformatf("%s output: frame tag %0d came out good, but its injected error must end it bad",
                     side, frame.tag));
    same = frame.data == entry.data;
    same_alt = entry.has_alt && frame.data == entry.alt;
    if (same && entry.has_alt) switched[direction] = 1'b1;
    if (!same && !(same_alt && !switched[direction])) begin
      int at = 0;
      while (at < frame.length() && at < entry.data.size() && frame.data[at] == entry.data[at]) at++;
      fail($sformatf("%s output: frame tag %0d differs from the model at byte %0d (%0d bytes, model %0d)%s\n  engine %s\n  model  %s",
                     side, frame.tag, at, frame.length(), entry.data.size(),
                     same_alt ? ", old transmit slot after the new one" : "",
                     tb_lib::hex_bytes(frame.data, at & ~15, 32), tb_lib::hex_bytes(entry.data, at & ~15, 32)));
    end
    delivered[direction]++;

    if (check_latency) begin
      realtime latency = frame.t_first - (entry.t_done + WORD_PS);
      latency_last[direction] = latency;
      if (latency > latency_max[direction]) latency_max[direction] = latency;
      if (latency > 2.0e6)
        fail($sformatf("%s output: frame tag %0d left %0.1f ns after its last bit arrived", side,
                       frame.tag, latency / 1000.0));
    end
  endfunction

  initial begin
    forever begin
      #(WORD_PS);
      feed_pending();
      while (line.rx_q.size() > 0) match_output(HOST, line.rx_q.pop_front());
      while (host.rx_q.size() > 0) match_output(LINE, host.rx_q.pop_front());
    end
  end

  // Long checks run in one service process and are only requested from the
  // scenarios, which keeps the scenarios' inlined code small.
  int          job_kind;
  realtime     job_limit;
  logic [31:0] job_mask;

  initial forever begin
    #(1000.0);
    case (job_kind)
      1: drain_now(job_limit);
      2: check_counters_now();
      3: check_error_register_now(job_mask);
      default: ;
    endcase
    job_kind = 0;
  end

  task automatic run_job(int kind);
    job_kind = kind;
    while (job_kind != 0) #(1000.0);
  endtask

  task automatic drain(realtime limit = 200.0e6);
    job_limit = limit;
    run_job(1);
  endtask

  task automatic check_counters();
    run_job(2);
  endtask

  task automatic check_error_register(logic [31:0] ignore = 32'h1);
    job_mask = ignore;
    run_job(3);
  endtask

  // the feeder has taken every frame and write up to now
  task automatic sync_model();
    #(2.0 * WORD_PS);
  endtask

  function automatic int outstanding();
    return host.tx_backlog() + line.tx_backlog() + expected[HOST].items.size() + expected[LINE].items.size();
  endfunction

  // Waits until every sent frame has come out or been dropped, then
  // settles what is left.
  task automatic drain_now(realtime limit);
    realtime since = $realtime;
    int last = outstanding();
    while (outstanding() > 0 && $realtime - since < limit) begin
      #(1.0e6);
      if (outstanding() != last) begin
        last = outstanding();
        since = $realtime;
      end
      if (host.tx_backlog() == 0 && line.tx_backlog() == 0 && lossy_only() && $realtime - since > 50.0e6) break;
    end
    #(2.0e6);
    for (int direction = 0; direction < 2; direction++)
      while (expected[direction].items.size() > 0) begin
        tb_expect entry = expected[direction].items.pop_front();
        if (in_loss(entry.t_first, entry.t_done)) lost[direction]++;
        else fail($sformatf("%s output: frame tag %0d never came out", direction == HOST ? "line" : "host",
                            entry.tag));
      end
    if (host.tx_backlog() || line.tx_backlog())
      fail($sformatf("partners could not send every frame (host %0d, line %0d left)",
                     host.tx_backlog(), line.tx_backlog()));
  endtask

  function automatic bit lossy_only();
    for (int direction = 0; direction < 2; direction++)
      foreach (expected[direction].items[i])
        if (!in_loss(expected[direction].items[i].t_first, expected[direction].items[i].t_done)) return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // register access, mirrored into the model

  bit [7:0] last_status;

  // One process drives the SPI master, so that its tasks are elaborated once.
  bit          request_valid;
  bit          request_read;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [7:0]  response_status;
  logic [31:0] response_data;
  int          request_cut;     // bits sent before CS_n rises, 0 for a whole transaction

  initial forever begin
    #(1000.0);
    if (request_valid) begin
      if (request_cut > 0) begin
        logic [71:0] bits = request_read ? {8'h03, request_address, 8'h00, 40'h0}
                                         : {16'h0, 8'h02, request_address, request_data};
        logic [71:0] unused;
        int length = request_read ? 72 : 56;
        spi.transfer(bits >> (length - request_cut), request_cut, unused);
      end else if (request_read) spi.read(request_address, response_status, response_data);
      else spi.write(request_address, request_data);
      request_valid = 1'b0;
    end
  end

  // a transaction that CS_n ends after its first bits
  task automatic cut_access(bit is_read, logic [15:0] address, logic [31:0] data, int bits);
    logic [7:0]  status;
    logic [31:0] value;
    request_cut = bits;
    access(is_read, address, data, status, value);
    request_cut = 0;
  endtask

  task automatic access(bit is_read, logic [15:0] address, logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] value);
    while (request_valid) #(1000.0);
    request_read = is_read;
    request_address = address;
    request_data = data;
    request_valid = 1'b1;
    while (request_valid) #(1000.0);
    status = response_status;
    value = response_data;
  endtask

  task automatic raw_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    access(1'b1, address, '0, status, data);
  endtask

  task automatic raw_write(logic [15:0] address, logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] value;
    access(1'b0, address, data, status, value);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, bit mirror = 1'b1);
    raw_write(address, data);
    if (mirror) model_write(address, data);
  endtask

  // A read that is not valid (during a reset or the scrub) is repeated for up
  // to 100 us before it counts as an error.
  task automatic read(logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    realtime start = $realtime;
    forever begin
      raw_read(address, status, data);
      last_status = status;
      if (status[7]) break;
      if ($realtime - start > 100.0e6) begin
        fail($sformatf("read of 0x%04h not valid, status 0x%02h", address, status));
        break;
      end
      #(2.0e6);
    end
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, realtime limit, string what);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      logic [7:0] status;
      raw_read(REG_STATUS, status, data);
      if (status[7] && (data & mask) == value) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: STATUS 0x%08h after %0.1f us", what, data, limit / 1.0e6));
        break;
      end
      #(2.0e6);
    end
  endtask

  // ------------------------------------------------------------------
  // configuration helpers

  bit [47:0] engine_sender = 48'h02AB_CD00_0001;
  bit [47:0] peer_sender   = 48'h02AB_CD00_0002;
  bit        row_used[2][512];
  bit        peer_row_used[512];

  function automatic int table_row(bit [103:0] key, ref bit used[512]);
    int unsigned crc = tb_lib::crc32_key(key);
    int row = int'(crc[8:0]);
    if (used[row]) row = int'(crc[24:16]);
    used[row] = 1'b1;
    return row;
  endfunction

  // side 0 seal table, 1 open table
  task automatic add_rule(int side, tb_flow flow, logic [1:0] action, int group, logic [4:0] mask = 5'h1F);
    bit [103:0] key = flow.lookup_key(mask);
    int row = table_row(key, row_used[side]);
    for (int i = 0; i < 4; i++) write(REG_CT_KEY + 16'(i), 32'(key >> (32 * i)));
    write(REG_CT_ACTION, {19'd0, 1'b1, action, 10'(group)});
    write(REG_CT_CMD, {CT_WRITE, 11'd0, 1'(side), 7'd0, 9'(row)});
  endtask

  task automatic install_key(int group, int slot, bit [255:0] key);
    bit [127:0] subkey = tb_lib::aes256_encrypt(key, '0);
    for (int i = 0; i < 8; i++) write(REG_KEY_STAGE + 16'(i), key[32*i +: 32]);
    for (int i = 0; i < 4; i++) write(REG_KEY_STAGE + 16'(8 + i), subkey[32*i +: 32]);
    write(REG_EPOCH_CMD, {EPOCH_INSTALL, 17'd0, 1'(slot), 10'(group)});
    installed_key[2 * group + slot] = key;
  endtask

  task automatic epoch_command(logic [3:0] command, int group, int slot);
    write(REG_EPOCH_CMD, {command, 17'd0, 1'(slot), 10'(group)});
  endtask

  task automatic replay_init(int index, int group, bit [47:0] sender, bit [47:0] mark);
    write(REG_RP_MARK_LO, mark[31:0]);
    write(REG_RP_MARK_HI, {16'd0, mark[47:32]});
    write(REG_RP_SENDER_LO, sender[31:0]);
    write(REG_RP_SENDER_HI, {16'd0, sender[47:32]});
    write(REG_RP_GROUP, 32'(group));
    write(REG_RP_CMD, {RP_INIT, 16'd0, 12'(index)});
  endtask

  task automatic set_sender(bit [47:0] sender);
    write(REG_SENDER_LO, sender[31:0]);
    write(REG_SENDER_HI, {16'd0, sender[47:32]});
    engine_sender = sender;
  endtask

  // peer engine, which seals what the line partner sends
  function automatic void peer_rule(tb_flow flow, int group);
    bit [103:0] key = flow.lookup_key(5'h1F);
    int row = table_row(key, peer_row_used);
    for (int i = 0; i < 4; i++) peer_write(REG_CT_KEY + 16'(i), 32'(key >> (32 * i)));
    peer_write(REG_CT_ACTION, {19'd0, 1'b1, ACT_SEAL, 10'(group)});
    peer_write(REG_CT_CMD, {CT_WRITE, 11'd0, 1'b0, 7'd0, 9'(row)});
  endfunction

  function automatic void peer_key(int group, int slot, bit [255:0] key);
    bit [127:0] subkey = tb_lib::aes256_encrypt(key, '0);
    for (int i = 0; i < 8; i++) peer_write(REG_KEY_STAGE + 16'(i), key[32*i +: 32]);
    for (int i = 0; i < 4; i++) peer_write(REG_KEY_STAGE + 16'(8 + i), subkey[32*i +: 32]);
    peer_write(REG_EPOCH_CMD, {EPOCH_INSTALL, 17'd0, 1'(slot), 10'(group)});
  endfunction

  function automatic void peer_counter(int group, bit [47:0] value, int index);
    peer_write(REG_SEQ_LO, value[31:0]);
    peer_write(REG_SEQ_HI, {16'd0, value[47:32]});
    peer_write(REG_SEQ_INDEX, 32'(index));
    peer_write(REG_SEQ_CMD, {SEQ_SET, 18'd0, 10'(group)});
  endfunction

  function automatic void peer_setup();
    peer_write(REG_SENDER_LO, peer_sender[31:0]);
    peer_write(REG_SENDER_HI, {16'd0, peer_sender[47:32]});
    peer_write(REG_SEALED_PORT, 32'(sealed_port));
  endfunction

  // ------------------------------------------------------------------
  // frames

  int next_tag = 1;

  function automatic tb_frame host_frame(tb_flow flow, int payload);
    tb_frame frame = new;
    frame.tag = next_tag;
    frame.data = tb_lib::build_frame(flow, payload, next_tag);
    next_tag = (next_tag + 1) % 65536;
    return frame;
  endfunction

  // a frame of the flow as the peer engine seals it for our line input
  function automatic tb_frame line_frame(tb_flow flow, int payload, bit sealed = 1'b1);
    tb_frame frame = host_frame(flow, payload);
    int out_length;
    int result;
    if (!sealed) return frame;
    for (int i = 0; i < frame.length(); i++) dpi_in[i] = frame.data[i];
    result = tse_model_host_frame(peer, dpi_in, frame.length(), -1, dpi_out, out_length);
    if (result != -1) begin
      fail($sformatf("peer engine did not seal frame tag %0d (counter %0d)", frame.tag, result));
      return frame;
    end
    frame.data = new[out_length];
    for (int i = 0; i < out_length; i++) frame.data[i] = dpi_out[i];
    return frame;
  endfunction

  // ------------------------------------------------------------------
  // counter scoreboard

  localparam int DIRECTION_OF[64] = '{
    0, 0, 0, 0, 0, 0, 1, 1,  1, 1, 1, 1, 1, 1, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0,  0, 0, -1, -1, -1, -1, -1, -1,
    1, 1, 1, 1, 1, 1, 1, 1,  1, 1, 1, 1, 1, 1, 1, 1,
    -1, -1, -1, -1, -1, -1, -1, -1,  -1, -1, -1, -1, -1, -1, -1, -1
  };

  function automatic bit documented(int index);
    return index <= 25 || (index >= 32 && index <= 52);
  endfunction

  // counters whose value depends on when a reset or a lost clock hit
  function automatic bit timing_dependent(int index);
    return index inside {1, 3, 4, 5, 6, 7, 9, 11, 12, 13, 14, 15, 22, 40, 49, 50, 51, 52};
  endfunction

  task automatic check_counters_now();
    logic [31:0] engine_count[64];
    logic [31:0] model_count[64];
    int drops[2];
    string reached = "";
    bit lossy = loss_start.size() > 0;

    sync_model();
    for (int index = 0; index < 64; index++) begin
      if (!documented(index)) continue;
      read(REG_COUNTER + 16'(index), engine_count[index]);
      model_count[index] = tse_model_reg_read(model, 32'(REG_COUNTER) + 32'(index)) + 32'(extra_count[index]);
      if (DIRECTION_OF[index] >= 0) drops[DIRECTION_OF[index]] += int'(engine_count[index]);
      if ((engine_count[index] < model_count[index] || engine_count[index] > model_count[index] + 32'(extra_slack[index]))
          && !(lossy && timing_dependent(index)))
        fail($sformatf("counter %0d is %0d, model %0d%s", index, engine_count[index], model_count[index],
                       extra_slack[index] > 0 ? $sformatf(" to %0d", model_count[index] + 32'(extra_slack[index])) : ""));
      if (engine_count[index] != 0) reached = {reached, $sformatf(" %0d:%0d", index, engine_count[index])};
    end
    $display("[%s] counters reached:%s", scenario, reached);

    // A frame that the core ends bad is counted by its drop counter and again
    // by the transmit abort counter, and a frame spoilt in a transmit FIFO
    // only by the partner's CRC check.
    drops[HOST] += partner_dropped[HOST] - int'(engine_count[25]);
    drops[LINE] += partner_dropped[LINE] - int'(engine_count[47]);

    // every frame offered is delivered or counted by exactly one drop counter
    for (int direction = 0; direction < 2; direction++)
      if (drops[direction] + delivered[direction] != offered[direction])
        fail($sformatf("%s direction: %0d offered, %0d delivered, %0d counted as dropped",
                       direction == HOST ? "seal" : "open", offered[direction], delivered[direction],
                       drops[direction]));

    // forwarded counts lie between what arrived and what left
    begin
      int seal_forwarded = int'(engine_count[COUNT_SEALED] + engine_count[COUNT_SEAL_CLEAR]);
      int open_forwarded = int'(engine_count[COUNT_OPENED] + engine_count[COUNT_OPEN_CLEAR]);
      if (seal_forwarded < delivered[HOST]
          || seal_forwarded > delivered[HOST] + partner_dropped[HOST] + int'(engine_count[14] + engine_count[15]))
        fail($sformatf("seal side forwarded %0d frames, %0d delivered", seal_forwarded, delivered[HOST]));
      if (open_forwarded < delivered[LINE]
          || open_forwarded > delivered[LINE] + partner_dropped[LINE] + int'(engine_count[6] + engine_count[7]))
        fail($sformatf("open side forwarded %0d frames, %0d delivered", open_forwarded, delivered[LINE]));
    end

    $display("[%s] counters: seal %0d offered, %0d delivered, %0d lost, %0d ended bad by injection, %0d unseen; open %0d offered, %0d delivered, %0d lost, %0d ended bad by injection, %0d unseen",
             scenario, offered[HOST], delivered[HOST], lost[HOST] + bad_out[HOST], injected_bad[HOST], unseen[HOST],
             offered[LINE], delivered[LINE], lost[LINE] + bad_out[LINE], injected_bad[LINE], unseen[LINE]);
  endtask

  task automatic check_error_register_now(logic [31:0] ignore);
    logic [31:0] data;
    logic [31:0] predicted;
    read(REG_ERROR, data);
    sync_model();
    predicted = model_read(REG_ERROR) | extra_error;
    if ((data & ~ignore) != (predicted & ~ignore))
      fail($sformatf("ERROR register 0x%08h, model 0x%08h", data, predicted));
  endtask

endmodule
