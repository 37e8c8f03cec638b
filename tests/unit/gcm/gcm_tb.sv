// Unit testbench of gcm_core, the sealing and the opening core side by side
`timescale 1ns / 1ps

import "DPI-C" function void gcm_model_clear();
import "DPI-C" function void gcm_model_push(input longint unsigned word);
import "DPI-C" function void gcm_model_run(input int decrypt, input bit [255:0] key, input bit [127:0] h,
                                           input bit [95:0] iv, input bit [383:0] aad, input int length,
                                           output bit [127:0] tag);
import "DPI-C" function longint unsigned gcm_model_word(input int index);
import "DPI-C" function void gcm_model_subkey(input bit [255:0] key, output bit [127:0] h);

class gcm_frame;
  logic [255:0] key;
  logic [127:0] h;
  logic [95:0]  iv;
  logic [383:0] aad;
  int           length;
  logic [63:0]  in_words[];
  logic [63:0]  out_words[];
  logic [127:0] tag;

  function int words();
    return (length + 7) / 8;
  endfunction
endclass

module gcm_bench #(
  parameter bit DECRYPT = 0,
  parameter logic [14:1] SBOX_RAM = '0
) (
  input  logic clk,
  output logic finished,
  output int   failures
);

  localparam string SIDE = DECRYPT ? "gcm_open" : "gcm_seal";
  localparam int REPORT_LIMIT = 4;

  logic         rst = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [255:0] cmd_key = '0;
  logic [127:0] cmd_h = '0;
  logic [95:0]  cmd_iv = '0;
  logic [383:0] cmd_aad = '0;
  logic [12:0]  cmd_length = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [63:0]  out_data;
  logic         tag_valid;
  logic         tag_ready = 1'b0;
  logic [127:0] tag;

  gcm_core #(.DECRYPT(DECRYPT), .SBOX_RAM(SBOX_RAM)) dut (
    .clk, .rst,
    .cmd_valid, .cmd_ready, .cmd_key, .cmd_h, .cmd_iv, .cmd_aad, .cmd_length,
    .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data,
    .tag_valid, .tag_ready, .tag
  );

  // Frames of the running test
  gcm_frame frames[$];
  int       errors;
  int       out_frame, out_word, tag_frame;
  int       out_taken[];
  int       cycle;
  int       in_cycle[$];
  int       tag_cycle[$];
  int       in_stalls;
  int       stall_words[$];
  int       data_lead = 0;
  bit       count_stalls;
  int       out_stall_percent, tag_stall_percent;

  function automatic void error(string text);
    if (errors < REPORT_LIMIT) $display("  %s: %s", SIDE, text);
    errors++;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic gcm_frame random_frame(int length);
    gcm_frame f = new;
    logic [127:0] subkey;
    for (int i = 0; i < 8; i++) f.key[32*i +: 32] = $urandom;
    for (int i = 0; i < 3; i++) f.iv[32*i +: 32] = $urandom;
    for (int i = 0; i < 12; i++) f.aad[32*i +: 32] = $urandom;
    f.aad[383:312] = '0;
    f.length = length;
    gcm_model_subkey(f.key, subkey);
    f.h = subkey;
    f.in_words = new[f.words()];
    for (int w = 0; w < f.words(); w++) f.in_words[w] = random_word();
    return f;
  endfunction

  // expected output and tag from the reference model
  function automatic void model(gcm_frame f);
    logic [127:0] expected_tag;
    gcm_model_clear();
    for (int w = 0; w < f.words(); w++) gcm_model_push(f.in_words[w]);
    gcm_model_run(int'(DECRYPT), f.key, f.h, f.iv, f.aad, f.length, expected_tag);
    f.tag = expected_tag;
    f.out_words = new[f.words()];
    for (int w = 0; w < f.words(); w++) f.out_words[w] = gcm_model_word(w);
  endfunction

  // the core must ignore input bytes past the length, so they are filled at random
  function automatic void scramble_tail(gcm_frame f);
    int used = f.length % 8;
    if (used != 0) begin
      logic [63:0] keep = ~(64'hFFFF_FFFF_FFFF_FFFF << (8 * used));
      f.in_words[f.words() - 1] = (f.in_words[f.words() - 1] & keep) | (random_word() & ~keep);
    end
  endfunction

  // Handshakes seen at the clock edge, read by the drivers on the falling edge
  bit cmd_took, in_took;

  always @(posedge clk) begin
    cycle++;
    cmd_took = cmd_valid && cmd_ready;
    in_took  = in_valid && in_ready;
    if (in_took) in_cycle.push_back(cycle);
    if (count_stalls && in_valid && !in_ready) begin
      in_stalls++;
      stall_words.push_back(in_cycle.size());
    end
  end

  // Output and tag checks
  logic         out_waiting = 1'b0, tag_waiting = 1'b0;
  logic [63:0]  out_held;
  logic [127:0] tag_held;
  logic         after_reset = 1'b0;

  always @(posedge clk) begin
    after_reset <= rst;
    if ((rst || after_reset) && (cmd_ready || in_ready || out_valid || tag_valid))
      error($sformatf("ready or valid high during reset or in the cycle after it (cmd_ready %b in_ready %b out_valid %b tag_valid %b)",
                      cmd_ready, in_ready, out_valid, tag_valid));

    if (!rst && out_waiting && (!out_valid || out_data != out_held))
      error("out_valid fell or out_data changed before the word was taken");
    if (!rst && tag_waiting && (!tag_valid || tag != tag_held))
      error("tag_valid fell or tag changed before it was taken");
    out_waiting <= out_valid && !out_ready && !rst;
    tag_waiting <= tag_valid && !tag_ready && !rst;
    out_held    <= out_data;
    tag_held    <= tag;

    if (!rst && out_valid && out_ready) begin
      while (out_frame < frames.size() && out_word == frames[out_frame].words()) begin
        out_frame++;
        out_word = 0;
      end
      if (out_frame >= frames.size()) begin
        error($sformatf("output word %h with no frame left", out_data));
      end else begin
        if (out_data !== frames[out_frame].out_words[out_word])
          error($sformatf("frame %0d (length %0d) word %0d: got %h, expected %h", out_frame,
                          frames[out_frame].length, out_word, out_data, frames[out_frame].out_words[out_word]));
        out_taken[out_frame]++;
        out_word++;
      end
    end

    if (!rst && tag_valid && tag_ready) begin
      tag_cycle.push_back(cycle);
      if (tag_frame >= frames.size()) begin
        error($sformatf("tag %h with no frame left", tag));
      end else begin
        if (out_taken[tag_frame] != frames[tag_frame].words())
          error($sformatf("frame %0d: tag before the last output word (%0d of %0d taken)", tag_frame,
                          out_taken[tag_frame], frames[tag_frame].words()));
        if (tag !== frames[tag_frame].tag)
          error($sformatf("frame %0d (length %0d) tag: got %h, expected %h", tag_frame,
                          frames[tag_frame].length, tag, frames[tag_frame].tag));
        tag_frame++;
      end
    end
  end

  // Stalls on the output side
  always @(negedge clk) begin
    out_ready = ($urandom_range(99) >= 32'(out_stall_percent));
    tag_ready = ($urandom_range(99) >= 32'(tag_stall_percent));
  end

  // Drivers, changing inputs on the falling edge
  task automatic drive_commands(int gap_percent, int lead_cycles);
    repeat (lead_cycles) @(negedge clk);
    foreach (frames[i]) begin
      while ($urandom_range(99) < 32'(gap_percent)) @(negedge clk);
      cmd_valid  = 1'b1;
      cmd_key    = frames[i].key;
      cmd_h      = frames[i].h;
      cmd_iv     = frames[i].iv;
      cmd_aad    = frames[i].aad;
      cmd_length = 13'(frames[i].length);
      do @(negedge clk); while (!cmd_took);
      cmd_valid = 1'b0;
    end
  endtask

  task automatic drive_data(int stall_percent, int lead_cycles);
    repeat (lead_cycles) @(negedge clk);
    foreach (frames[i])
      for (int w = 0; w < frames[i].words(); w++) begin
        while ($urandom_range(99) < 32'(stall_percent)) begin
          in_valid = 1'b0;
          in_data  = random_word();
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_data  = frames[i].in_words[w];
        do @(negedge clk); while (!in_took);
      end
    in_valid = 1'b0;
  endtask

  // Runs the queued frames to their last tag
  task automatic run(int gap_percent, int in_stall_percent, int out_stall, int tag_stall,
                     int command_lead, int data_lead);
    int limit = 2000;
    foreach (frames[i]) limit += 8 * frames[i].words() + 40;
    out_frame = 0;
    out_word  = 0;
    tag_frame = 0;
    out_taken = new[frames.size()];
    in_cycle.delete();
    tag_cycle.delete();
    out_stall_percent = out_stall;
    tag_stall_percent = tag_stall;
    @(negedge clk);
    fork
      drive_commands(gap_percent, command_lead);
      drive_data(in_stall_percent, data_lead);
    join_none
    begin
      int waited = 0;
      while (tag_frame < frames.size() && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (tag_frame < frames.size())
        error($sformatf("time-out after %0d cycles: %0d of %0d tags, %0d words of frame %0d", waited,
                        tag_frame, frames.size(), out_word, out_frame));
    end
    disable fork;
    cmd_valid = 1'b0;
    in_valid  = 1'b0;
    out_stall_percent = 0;
    tag_stall_percent = 0;
    repeat (20) @(negedge clk);
    if (out_valid || tag_valid) error("output or tag left over after the last frame");

    // a failed test leaves frames inside, so the core is reset before the next one
    if (errors != 0) begin
      rst = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  // Runs the queued frames without stalls and counts input stalls from the first word to the last
  task automatic measure_burst(output int words, output int cycles);
    words = 0;
    foreach (frames[i]) words += frames[i].words();
    in_stalls = 0;
    stall_words.delete();
    count_stalls = 1'b0;
    in_cycle.delete();
    fork
      run(0, 0, 0, 0, 0, data_lead);
      begin
        wait (in_cycle.size() > 0);
        count_stalls = 1'b1;
        wait (in_cycle.size() == words);
        count_stalls = 1'b0;
      end
    join
    count_stalls = 1'b0;
    cycles = in_cycle.size() > 0 ? in_cycle[$] - in_cycle[0] + 1 : 0;
  endtask

  task automatic report(string name, string detail = "");
    if (errors == 0) $display("PASS %s_%s%s", SIDE, name, detail);
    else begin
      $display("FAIL %s_%s: %0d errors%s", SIDE, name, errors, detail);
      failures++;
    end
    errors = 0;
    frames.delete();
  endtask

  // Vector file of the cryptography package
  gcm_frame file_frames[$];

  task automatic load_vectors(string path);
    int     fd, got, length;
    string  keyword;
    logic [255:0] key;
    logic [127:0] h, file_tag;
    logic [95:0]  iv;
    logic [383:0] aad;
    logic [63:0]  plain, cipher;
    gcm_frame f;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open the vector file %s", path));
      return;
    end
    forever begin
      got = $fscanf(fd, " %s", keyword);
      if (got != 1) begin
        error("vector file ends without its end line");
        break;
      end
      if (keyword == "end") break;
      if (keyword == "frame") begin
        got = $fscanf(fd, " %d %h %h %h %h %h", length, key, h, iv, aad, file_tag);
        if (got != 6) begin
          error("unreadable frame line in the vector file");
          break;
        end
        f = new;
        f.key = key;
        f.h = h;
        f.iv = iv;
        f.aad = aad;
        f.length = length;
        f.tag = file_tag;
        f.in_words = new[f.words()];
        f.out_words = new[f.words()];
        for (int w = 0; w < f.words(); w++) begin
          got = $fscanf(fd, " %s %h %h", keyword, plain, cipher);
          if (got != 3 || keyword != "word") begin
            error("unreadable word line in the vector file");
            break;
          end
          f.in_words[w]  = DECRYPT ? cipher : plain;
          f.out_words[w] = DECRYPT ? plain : cipher;
        end
        file_frames.push_back(f);
      end else begin
        error($sformatf("unknown line '%s' in the vector file", keyword));
        break;
      end
    end
    $fclose(fd);
  endtask

  initial begin
    string path;
    int    lengths[] = '{0, 1, 15, 16, 17, 174, 4054, 4096};
    int    burst[]    = '{4096, 174, 0, 1, 15, 16, 17, 4054, 174, 4096};
    int    boundary[] = '{174, 4096, 174};
    int    steady_start, steady_cycles, latency, burst_words, burst_cycles, limit;
    int    latencies[$];
    string detail;

    finished = 1'b0;
    failures = 0;
    errors = 0;

    // Reset with a command and its first word already offered
    for (int i = 0; i < 3; i++) begin
      frames.push_back(random_frame(i == 0 ? 40 : 8 * i + 3));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    out_frame = 0;
    out_word  = 0;
    tag_frame = 0;
    out_taken = new[frames.size()];
    fork
      drive_commands(0, 0);
      drive_data(0, 0);
      begin
        repeat (6) @(negedge clk);
        rst = 1'b0;
      end
    join
    repeat (200) @(negedge clk);
    if (tag_frame != frames.size()) error($sformatf("%0d of %0d tags after reset", tag_frame, frames.size()));
    report("reset_first_cycle");

    // Reset in mid-traffic: nothing comes out afterwards, and new frames run clean
    for (int i = 0; i < 6; i++) begin
      frames.push_back(random_frame(300 + 50 * i));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    out_frame = 0;
    out_word  = 0;
    tag_frame = 0;
    out_taken = new[frames.size()];
    out_stall_percent = 20;
    fork
      drive_commands(0, 0);
      drive_data(10, 0);
    join_none
    repeat (150) @(negedge clk);
    rst = 1'b1;
    disable fork;
    cmd_valid = 1'b0;
    in_valid  = 1'b0;
    out_stall_percent = 0;
    if (tag_frame == 0 || tag_frame == frames.size()) error($sformatf("reset after %0d of %0d frames", tag_frame, frames.size()));
    frames.delete();
    out_frame = 0;
    out_word  = 0;
    tag_frame = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (200) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      frames.push_back(random_frame(8 * i + 100));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    run(10, 10, 10, 10, 0, 0);
    report("reset_mid_traffic");

    // Vectors of the cryptography package, checked against the model first
    if (!$value$plusargs("vectors=%s", path)) error("no +vectors= file given");
    else load_vectors(path);
    if (file_frames.size() == 0) error("no frames in the vector file");
    foreach (file_frames[i]) begin
      gcm_frame copy;
      copy = new;
      copy.key = file_frames[i].key;
      copy.h = file_frames[i].h;
      copy.iv = file_frames[i].iv;
      copy.aad = file_frames[i].aad;
      copy.length = file_frames[i].length;
      copy.in_words = file_frames[i].in_words;
      model(copy);
      if (copy.tag !== file_frames[i].tag)
        error($sformatf("vector frame %0d: model tag %h, file tag %h", i, copy.tag, file_frames[i].tag));
      foreach (copy.out_words[w])
        if (copy.out_words[w] !== file_frames[i].out_words[w]) begin
          error($sformatf("vector frame %0d word %0d: model %h, file %h", i, w, copy.out_words[w],
                          file_frames[i].out_words[w]));
          break;
        end
    end
    detail = $sformatf(" (%0d frames)", file_frames.size());
    report("model_matches_cryptography", detail);

    foreach (file_frames[i]) begin
      frames.push_back(file_frames[i]);
      scramble_tail(frames[i]);
    end
    run(30, 30, 30, 50, 0, 0);
    report("cryptography_vectors", detail);

    // Every listed length on its own, with stalls
    foreach (lengths[i]) begin
      frames.push_back(random_frame(lengths[i]));
      scramble_tail(frames[0]);
      model(frames[0]);
      run(0, 20, 20, 20, 0, 0);
      report($sformatf("length_%0d", lengths[i]));
    end

    // Random frames, commands ahead of their data
    for (int i = 0; i < 60; i++) begin
      int length;
      length = ($urandom_range(3) == 0) ? $urandom_range(4096) : $urandom_range(200);
      frames.push_back(random_frame(length));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    run(10, 25, 25, 40, 0, 40);
    report("random_stalls", " (60 frames)");

    // Data offered before the command
    for (int i = 0; i < 8; i++) begin
      frames.push_back(random_frame($urandom_range(64)));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    run(60, 0, 10, 10, 30, 0);
    report("data_before_command");

    // Back to back under different keys, within the core's buffering: no idle input cycle
    foreach (boundary[i]) begin
      frames.push_back(random_frame(boundary[i]));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    measure_burst(burst_words, burst_cycles);
    if (in_stalls != 0) begin
      string where;
      where = "";
      foreach (stall_words[i]) if (i < 8) where = {where, $sformatf(" %0d", stall_words[i])};
      error($sformatf("%0d input stall cycles inside the burst, waiting words:%s", in_stalls, where));
    end
    detail = $sformatf(" (%0d words in %0d cycles)", burst_words, burst_cycles);
    report("back_to_back", detail);

    // The same burst with the first command 40 cycles ahead of the data
    foreach (boundary[i]) begin
      frames.push_back(random_frame(boundary[i]));
      scramble_tail(frames[i]);
      model(frames[i]);
    end
    data_lead = 40;
    measure_burst(burst_words, burst_cycles);
    data_lead = 0;
    if (in_stalls != 0) error($sformatf("%0d input stall cycles inside the burst", in_stalls));
    detail = $sformatf(" (%0d words in %0d cycles)", burst_words, burst_cycles);
    report("back_to_back_command_lead", detail);

    // A longer mixed burst against one block every two cycles, GHASH being the longer path
    // with three AAD blocks and the length block in every frame
    limit = 0;
    foreach (burst[i]) begin
      frames.push_back(random_frame(burst[i]));
      scramble_tail(frames[i]);
      model(frames[i]);
      limit += 2 * ((burst[i] + 15) / 16 + 4);
    end
    measure_burst(burst_words, burst_cycles);
    if (burst_cycles > limit) error($sformatf("%0d words took %0d cycles, more than %0d", burst_words, burst_cycles, limit));
    detail = $sformatf(" (%0d words in %0d cycles with %0d stall cycles, limit %0d)", burst_words, burst_cycles,
                       in_stalls, limit);
    report("burst_rate", detail);

    // Sustained frames of 174 bytes, the payload of a 256-byte line frame: 15 GHASH blocks or
    // 30 cycles each, and 41.25 cycles of the line
    for (int i = 0; i < 24; i++) begin
      frames.push_back(random_frame(174));
      model(frames[i]);
    end
    run(0, 0, 0, 0, 0, 0);
    steady_start  = in_cycle.size() > 22 * 22 ? in_cycle[6 * 22] : 0;
    steady_cycles = in_cycle.size() > 22 * 22 ? in_cycle[22 * 22] - steady_start : 1_000_000;
    if (steady_cycles > 16 * 30)
      error($sformatf("16 frames of 174 bytes took %0d cycles, more than %0d", steady_cycles, 16 * 30));
    detail = $sformatf(" (%0d cycles for 16 frames of 174 bytes, limit %0d)", steady_cycles, 16 * 30);
    report("sustained_block_rate", detail);
    if (steady_cycles > 16 * 41)
      error($sformatf("16 frames of 174 bytes took %0d cycles, more than %0d", steady_cycles, 16 * 41));
    detail = $sformatf(" (%0d cycles for 16 frames of 174 bytes, limit %0d)", steady_cycles, 16 * 41);
    report("sustained_line_rate", detail);

    // Frames of 15 and 16 GHASH blocks in turn (174 and 190 bytes), back to back with no gap, so
    // that each frame follows one of the other parity
    for (int i = 0; i < 24; i++) begin
      frames.push_back(random_frame(i % 2 == 0 ? 174 : 190));
      model(frames[i]);
    end
    run(0, 0, 0, 0, 0, 0);
    steady_start  = in_cycle.size() > 22 * 24 ? in_cycle[6 * 23] : 0;
    steady_cycles = in_cycle.size() > 22 * 24 ? in_cycle[22 * 23] - steady_start : 1_000_000;
    if (steady_cycles > 16 * 41)
      error($sformatf("16 frames of 174 and 190 bytes took %0d cycles, more than %0d", steady_cycles, 16 * 41));
    detail = $sformatf(" (%0d cycles for 16 frames of 174 and 190 bytes, limit %0d)", steady_cycles, 16 * 41);
    report("odd_even_line_rate", detail);

    // Every GHASH block count from the empty payload (4 blocks) to the payload of a 4,136-byte line
    // frame (258 blocks), each frame under its own key, back to back with no gap
    for (int blocks = 0; blocks <= 254; blocks++) begin
      frames.push_back(random_frame(blocks == 0 ? 0 : 16 * (blocks - 1) + $urandom_range(1, 16)));
      scramble_tail(frames[blocks]);
      model(frames[blocks]);
    end
    detail = $sformatf(" (%0d frames)", frames.size());
    run(0, 0, 0, 0, 0, 0);
    report("every_block_count", detail);

    // Sustained 4,054-byte payloads, a 4,136-byte line frame each: 258 GHASH blocks, against the
    // line's 647.5 cycles
    for (int i = 0; i < 6; i++) begin
      frames.push_back(random_frame(4054));
      model(frames[i]);
    end
    run(0, 0, 0, 0, 0, 0);
    steady_start  = in_cycle.size() == 6 * 507 ? in_cycle[2 * 507] : 0;
    steady_cycles = in_cycle.size() == 6 * 507 ? in_cycle[5 * 507] - steady_start : 1_000_000;
    if (steady_cycles > 3 * 647)
      error($sformatf("3 frames of 4,054 bytes took %0d cycles, more than %0d", steady_cycles, 3 * 647));
    detail = $sformatf(" (%0d cycles for 3 frames of 4,054 bytes, limit %0d)", steady_cycles, 3 * 647);
    report("sustained_4k_rate", detail);

    // Tag latency after the last input word, command well ahead of the data
    foreach (lengths[i]) begin
      if (lengths[i] == 0) continue;
      frames.push_back(random_frame(lengths[i]));
      model(frames[0]);
      run(0, 0, 0, 0, 0, 100);
      latency = (tag_cycle.size() > 0 && in_cycle.size() > 0) ? tag_cycle[0] - in_cycle[$] : -1;
      latencies.push_back(latency);
      frames.delete();
    end
    detail = " (cycles:";
    foreach (latencies[i]) detail = {detail, $sformatf(" %0d", latencies[i])};
    detail = {detail, ")"};
    if (DECRYPT)
      foreach (latencies[i])
        if (latencies[i] != latencies[0]) begin
          error("the tag latency after the last input word is not fixed");
          break;
        end
    report(DECRYPT ? "tag_latency_fixed" : "tag_latency_measured", detail);

    finished = 1'b1;
  end

endmodule

module gcm_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic seal_finished, open_finished;
  int   seal_failures, open_failures;

  // Block-RAM S-boxes in the even rounds of the sealing core and in the odd rounds of the
  // opening core, so that every round runs in both forms (the image uses rounds 1 to 7, tse_top).
  gcm_bench #(.DECRYPT(1'b0), .SBOX_RAM(14'b10_1010_1010_1010)) seal (
    .clk, .finished(seal_finished), .failures(seal_failures));
  gcm_bench #(.DECRYPT(1'b1), .SBOX_RAM(14'b01_0101_0101_0101)) open (
    .clk, .finished(open_finished), .failures(open_failures));

  // the flag copies inside the cores, checked by tb/copy_checks.sv
  copy_census #(.EXPECTED("gcm_core=2 gcm_fifo=10 gcm_skid=4 ghash_core=2"), .ARMED_BY(1.0e6)) copy_census ();

  initial begin
    int limit = 2_000_000;
    while (!(seal_finished && open_finished) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) $display("FAIL gcm_tb: simulation time-out");
    $display("gcm_tb: %0d failures", seal_failures + open_failures);
    $finish;
  end

endmodule
