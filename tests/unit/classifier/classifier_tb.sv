// Unit testbench of the classifier, seal side and open side, against the cases of make_cases.py
`timescale 1ns / 1ps

class classifier_frame;
  string       name;
  int          length;
  bit          error;
  logic [177:0] want;
  logic [177:0] care;
  logic [63:0] beats[$];
endclass

module classifier_bench #(
  parameter bit OPEN_SIDE = 1'b0
) (
  input  logic clk,
  output logic finished,
  output int   failures
);
  import tse_pkg::*;

  localparam string SIDE = OPEN_SIDE ? "classifier_open" : "classifier_seal";
  localparam int REPORT_LIMIT = 6;
  localparam int RESULT_BEATS = 20;

  localparam int MODE_STALLS = 0;
  localparam int MODE_BACK_TO_BACK = 1;
  localparam int MODE_BACKPRESSURE = 2;
  localparam int MODE_RESET = 3;
  localparam int MODE_PAIRS = 4;

  logic             rst = 1'b1;
  logic             s_valid = 1'b0;
  logic             s_ready;
  logic [63:0]      s_data = '0;
  logic             s_last = 1'b0;
  logic [3:0]       s_bytes = '0;
  logic             s_error = 1'b0;
  logic             tap_ready;
  logic             sink_ready = 1'b1;
  logic [15:0]      sealed_port = '0;
  logic [4:0]       field_mask = '0;
  logic [3:0][11:0] default_action = '0;
  logic             tbl_valid = 1'b0;
  logic             tbl_write = 1'b0;
  logic [8:0]       tbl_row = '0;
  logic [103:0]     tbl_key = '0;
  logic [12:0]      tbl_entry = '0;
  logic             tbl_done;
  logic [103:0]     tbl_rd_key;
  logic [12:0]      tbl_rd_entry;
  logic             tbl_rd_uncorrectable;
  logic             res_valid;
  logic             res_ready = 1'b0;
  frame_desc_t      res;
  logic             ev_valid;
  logic [6:0]       ev_index;

  // the parent ANDs tap_ready into the ready of the stream it taps
  assign s_ready = sink_ready && tap_ready;

  classifier #(.OPEN_SIDE(OPEN_SIDE)) dut (
    .clk, .rst,
    .s_valid, .s_ready, .s_data, .s_last, .s_bytes, .s_error, .tap_ready,
    .sealed_port, .field_mask, .default_action,
    .tbl_valid, .tbl_write, .tbl_row, .tbl_key, .tbl_entry,
    .tbl_done, .tbl_rd_key, .tbl_rd_entry, .tbl_rd_uncorrectable,
    .res_valid, .res_ready, .res,
    .ev_valid, .ev_index
  );

  // descriptor members from the least significant up
  localparam int MEMBERS = 15;
  localparam string MEMBER_NAME[MEMBERS] = '{"sequence_number", "sender", "original_port", "replay_index",
    "header_group", "slot", "header_ok", "sealed", "ip_length", "ihl", "vlan", "group", "action",
    "drop_index", "drop"};
  localparam int MEMBER_WIDTH[MEMBERS] = '{48, 48, 16, 12, 10, 1, 1, 1, 16, 4, 1, 10, 2, 7, 1};

  function automatic string differences(logic [177:0] got, logic [177:0] want, logic [177:0] care);
    string text = "";
    int    low = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      logic [177:0] field = ((178'(1) << MEMBER_WIDTH[m]) - 178'(1)) << low;
      if (((got ^ want) & care & field) != '0)
        text = {text, $sformatf(" %s %0h (expected %0h)", MEMBER_NAME[m], (got & field) >> low, (want & field) >> low)};
      low += MEMBER_WIDTH[m];
    end
    return text;
  endfunction

  // a drop as IPv4 checksum where the expected result was none or another drop
  function automatic bit checksum_loss(frame_desc_t got, frame_desc_t want);
    return got.drop && got.drop_index == DROP_OPEN_IP_CHECKSUM && !(want.drop && want.drop_index == DROP_OPEN_IP_CHECKSUM);
  endfunction

  int  errors;
  int  table_errors;
  int  cycle;

  function automatic void error(string text);
    if (errors < REPORT_LIMIT) $display("  %s: %s", SIDE, text);
    errors++;
  endfunction

  // Reset: every ready and valid low during it and in the cycle after it
  logic after_reset = 1'b0;
  int   reset_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    after_reset <= rst;
    reset_cycle = rst ? reset_cycle + 1 : 0;
    if ((rst || after_reset) && (tap_ready || res_valid || tbl_done))
      error($sformatf("tap_ready %b res_valid %b tbl_done %b %s", tap_ready, res_valid, tbl_done,
                      rst ? $sformatf("in cycle %0d of reset", reset_cycle) : "in the cycle after reset"));
  end

  // Frames of the running phase and the monitors
  classifier_frame frames[$];
  int  mode;
  int  beat_frame, result_index;
  int  first_beat_cycle[$];
  int  arrival_cycle[$];
  bit  result_seen;
  bit  in_frame;
  int  keep_up_misses;
  int  checksum_losses;
  bit  tap_fell;
  int  worst_latency;
  int  beats_taken;
  bit  beat_took, done_seen;
  logic [103:0] read_key;
  logic [12:0]  read_entry;
  logic         read_uncorrectable;

  always @(posedge clk) begin
    beat_took = s_valid && s_ready;
    if (tbl_done) begin
      done_seen = 1'b1;
      read_key = tbl_rd_key;
      read_entry = tbl_rd_entry;
      read_uncorrectable = tbl_rd_uncorrectable;
    end
    if (!rst) begin
      if (s_valid && !tap_ready) begin
        keep_up_misses++;
        tap_fell = 1'b1;
      end
      if (beat_took) begin
        beats_taken++;
        if (!in_frame) first_beat_cycle.push_back(cycle);
        in_frame = !s_last;
      end

      if (res_valid && !result_seen) begin
        arrival_cycle.push_back(cycle);
        result_seen = 1'b1;
      end
      if (res_valid && res_ready) begin
        result_seen = 1'b0;
        if (result_index >= frames.size()) begin
          error("result with no frame");
        end else begin
          if (((res ^ frames[result_index].want) & frames[result_index].care) != '0)
            error($sformatf("frame %0d %s (%0d bytes):%s", result_index, frames[result_index].name,
                            frames[result_index].length,
                            differences(res, frames[result_index].want, frames[result_index].care)));
          if (checksum_loss(res, frames[result_index].want)) checksum_losses++;
        end
        result_index++;
      end
    end
  end

  // Table port: one-cycle request, then wait for done
  task automatic table_access(bit write, logic [8:0] row, logic [103:0] key, logic [12:0] entry);
    int waited = 0;
    @(negedge clk);
    done_seen = 1'b0;
    tbl_valid = 1'b1;
    tbl_write = write;
    tbl_row   = row;
    tbl_key   = key;
    tbl_entry = entry;
    @(negedge clk);
    tbl_valid = 1'b0;
    while (!done_seen && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!done_seen) begin
      table_errors++;
      $display("  %s: no tbl_done for row %0h", SIDE, row);
    end
  endtask

  // Stream driver and result sink
  int backpressure_until;

  always @(negedge clk) begin
    case (mode)
      MODE_STALLS: begin
        sink_ready = $urandom_range(99) < 80;
        res_ready  = $urandom_range(99) < 70;
      end
      MODE_BACKPRESSURE: begin
        sink_ready = 1'b1;
        res_ready  = (cycle > backpressure_until) && $urandom_range(99) < 50;
      end
      default: begin
        sink_ready = 1'b1;
        res_ready  = 1'b1;
      end
    endcase
  end

  task automatic pause(int cycles);
    repeat (cycles) begin
      s_valid = 1'b0;
      s_data  = {$urandom, $urandom};
      @(negedge clk);
    end
  endtask

  task automatic send_frames(int gap_percent);
    foreach (frames[i]) begin
      classifier_frame f;
      f = frames[i];
      foreach (f.beats[b]) begin
        // pauses inside the first frame of a pair; the second is offered in the cycle after the first ends
        if (mode == MODE_PAIRS) begin
          if (i % 2 == 0 && (b == 0 || $urandom_range(99) < 40)) pause($urandom_range(5, b == 0 ? 2 : 1));
        end else begin
          while ($urandom_range(99) < 32'(gap_percent)) pause(1);
        end
        s_valid = 1'b1;
        s_data  = f.beats[b];
        s_last  = (b == f.beats.size() - 1);
        s_bytes = s_last ? 4'(f.length - 8 * b) : 4'd8;
        s_error = s_last && f.error;
        do @(negedge clk); while (!beat_took);
      end
    end
    s_valid = 1'b0;
    s_last  = 1'b0;
    s_error = 1'b0;
  endtask

  task automatic run_phase(string name);
    int limit = 5000;
    int gap = (mode == MODE_STALLS) ? 20 : 0;
    string detail = "";
    foreach (frames[i]) limit += 4 * frames[i].beats.size() + 20;
    result_index = 0;
    beat_frame = 0;
    first_beat_cycle.delete();
    arrival_cycle.delete();
    result_seen = 1'b0;
    in_frame = 1'b0;
    keep_up_misses = 0;
    checksum_losses = 0;
    tap_fell = 1'b0;
    worst_latency = 0;
    backpressure_until = cycle + 400;
    beats_taken = 0;
    @(negedge clk);

    // reset half way through the beats; results before it are checked as they come
    if (mode == MODE_RESET) begin
      int total = 0;
      foreach (frames[i]) total += frames[i].beats.size();
      fork
        send_frames(0);
      join_none
      wait (beats_taken >= total / 2);
      @(negedge clk);
      rst = 1'b1;
      disable fork;
      s_valid = 1'b0;
      s_last  = 1'b0;
      s_error = 1'b0;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      detail = $sformatf(" (reset after %0d results of %0d frames)", result_index, frames.size());
      if (result_index == 0) error("no result before the reset");
      frames.delete();
      result_index = 0;
      in_frame = 1'b0;
      mode = MODE_BACK_TO_BACK;
      repeat (50) @(negedge clk);
      report(name, detail);
      return;
    end

    fork
      send_frames(gap);
      begin
        int waited = 0;
        while (result_index < frames.size() && waited < limit) begin
          @(negedge clk);
          waited++;
        end
      end
    join
    if (result_index < frames.size())
      error($sformatf("time-out with %0d of %0d results (%0d frames started)", result_index, frames.size(),
                      first_beat_cycle.size()));
    mode = MODE_BACK_TO_BACK;
    repeat (40) @(negedge clk);
    if (result_index != frames.size()) error($sformatf("%0d results for %0d frames", result_index, frames.size()));

    if (name.substr(0, 11) == "back_to_back") begin
      for (int i = 0; i < arrival_cycle.size() && i < first_beat_cycle.size(); i++)
        if (arrival_cycle[i] - first_beat_cycle[i] > worst_latency) worst_latency = arrival_cycle[i] - first_beat_cycle[i];
      if (worst_latency > RESULT_BEATS)
        error($sformatf("a result came %0d beats after the first beat of its frame", worst_latency));
      if (keep_up_misses != 0)
        error($sformatf("tap_ready low in %0d cycles of back-to-back frames", keep_up_misses));
      detail = $sformatf(" (%0d frames, worst result latency %0d beats, %0d cycles with tap_ready low)",
                         frames.size(), worst_latency, keep_up_misses);
    end else if (name == "short_then_ipv4") begin
      detail = $sformatf(" (%0d pairs, %0d frames dropped as IPv4 checksum)", frames.size() / 2, checksum_losses);
    end else if (name == "result_backpressure") begin
      if (!tap_fell) error("the result queue never pushed back on the stream");
      detail = $sformatf(" (%0d frames, %0d cycles with tap_ready low)", frames.size(), keep_up_misses);
    end else begin
      detail = $sformatf(" (%0d frames)", frames.size());
    end
    report(name, detail);
  endtask

  task automatic report(string name, string detail);
    if (errors == 0) $display("PASS %s_%s%s", SIDE, name, detail);
    else begin
      $display("FAIL %s_%s: %0d errors%s", SIDE, name, errors, detail);
      failures++;
    end
    errors = 0;
  endtask

  // Case file
  initial begin
    string path, keyword, name, phase_name;
    int    fd, got, length, flag, next_mode, reads;
    logic [15:0]  port;
    logic [7:0]   mask;
    logic [11:0]  defaults [4];
    logic [8:0]   row;
    logic [103:0] key;
    logic [15:0]  entry;
    logic [177:0] want, care;
    logic [63:0]  data;
    bit           ended = 1'b0;

    finished = 1'b0;
    failures = 0;
    errors = 0;
    table_errors = 0;
    reads = 0;
    mode = MODE_BACK_TO_BACK;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    report("reset", "");

    if (!$value$plusargs(OPEN_SIDE ? "open_cases=%s" : "seal_cases=%s", path)) begin
      error("no case file given");
      report("cases", "");
      finished = 1'b1;
    end else begin
      fd = $fopen(path, "r");
      if (fd == 0) error($sformatf("cannot open %s", path));
      while (fd != 0 && !ended) begin
        got = $fscanf(fd, " %s", keyword);
        if (got != 1) begin
          error("case file ends without its end line");
          break;
        end
        case (keyword)
          "phase": begin
            got = $fscanf(fd, " %s %d", phase_name, next_mode);
            frames.delete();
            mode = MODE_BACK_TO_BACK;
          end
          "config": begin
            got = $fscanf(fd, " %h %h %h %h %h %h", port, mask, defaults[0], defaults[1], defaults[2], defaults[3]);
            if (got != 6) error("unreadable config line");
            sealed_port = port;
            field_mask = mask[4:0];
            for (int i = 0; i < 4; i++) default_action[i] = defaults[i];
          end
          "write", "read": begin
            got = $fscanf(fd, " %h %h %h", row, key, entry);
            if (got != 3) error("unreadable table line");
            if (keyword == "write") begin
              table_access(1'b1, row, key, entry[12:0]);
            end else begin
              table_access(1'b0, row, '0, '0);
              reads++;
              if (read_key !== key || read_entry !== entry[12:0] || read_uncorrectable !== 1'b0) begin
                table_errors++;
                $display("  %s: row %0h read %h %h %b, expected %h %h", SIDE, row, read_key, read_entry,
                         read_uncorrectable, key, entry[12:0]);
              end
            end
          end
          "frame": begin
            classifier_frame f;
            f = new;
            got = $fscanf(fd, " %d %d %h %h %s", length, flag, want, care, name);
            if (got != 5) error("unreadable frame line");
            f.name = name;
            f.length = length;
            f.error = flag != 0;
            f.want = want;
            f.care = care;
            for (int b = 0; b < (length + 7) / 8; b++) begin
              got = $fscanf(fd, " %s %h", keyword, data);
              if (got != 2 || keyword != "beat") error("unreadable beat line");
              f.beats.push_back(data);
            end
            frames.push_back(f);
          end
          "run": begin
            mode = next_mode;
            run_phase(phase_name);
          end
          "end": ended = 1'b1;
          default: begin
            error($sformatf("unknown line '%s' in the case file", keyword));
            break;
          end
        endcase
      end
      if (!ended) report("cases", "");
      if (fd != 0) $fclose(fd);
      errors = table_errors;
      if (reads == 0) error("no table rows read back");
      report("table_readback", $sformatf(" (%0d rows)", reads));
      finished = 1'b1;
    end
  end

endmodule

module classifier_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic seal_finished, open_finished;
  int   seal_failures, open_failures;

  classifier_bench #(.OPEN_SIDE(1'b0)) seal (.clk, .finished(seal_finished), .failures(seal_failures));
  classifier_bench #(.OPEN_SIDE(1'b1)) open (.clk, .finished(open_finished), .failures(open_failures));

  initial begin
    int limit = 2_000_000;
    while (!(seal_finished && open_finished) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) $display("FAIL classifier_tb: simulation time-out");
    $display("classifier_tb: %0d failures", seal_failures + open_failures);
    $finish;
  end

endmodule
