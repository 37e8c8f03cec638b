// Replay tracker with and without the split decision copies, side by side on one input stream
`timescale 1ns / 1ps

module replay_compare_tb;
  import tse_pkg::*;

  parameter int WINDOW = 64;
  parameter int CYCLES = 2_000_000;
  parameter int RESET_ODDS = 3000;
  parameter int FLIP_ODDS = 1000;

  localparam int WORDS = (107 + WINDOW + 63) / 64;
  localparam int DATA  = 64 * WORDS;
  localparam int CODE  = 72 * WORDS;
  localparam int USED  = 107 + WINDOW - 64 * (WORDS - 1);

  logic clk = 1'b0;
  logic rst = 1'b0;
  always #5 clk = ~clk;

  // shared inputs
  logic        chk_valid = 1'b0;
  logic [11:0] chk_index = '0;
  logic [9:0]  chk_group = '0;
  logic [47:0] chk_sender = '0;
  logic [47:0] chk_sequence = '0;
  logic        host_valid = 1'b0;
  logic [3:0]  host_op = '0;
  logic [11:0] host_index = '0;
  logic [9:0]  host_group = '0;
  logic [47:0] host_sender = '0;
  logic [47:0] host_mark = '0;

  // Outputs of each instance
  // These are plain variables, because Verilator leaves a register that drives a member of a
  // struct or array at zero instead of giving it a random start value.
  logic         single_chk_ready;
  logic         single_host_ready;
  logic         single_rsp_valid;
  logic [2:0]   single_rsp_verdict;
  logic         single_host_done;
  logic         single_host_rd_valid;
  logic         single_host_rd_uncorrectable;
  logic [9:0]   single_host_rd_group;
  logic [47:0]  single_host_rd_sender;
  logic [47:0]  single_host_rd_mark;
  logic [127:0] single_host_rd_bitmap;
  logic         single_ecc_corrected;
  logic         split_chk_ready;
  logic         split_host_ready;
  logic         split_rsp_valid;
  logic [2:0]   split_rsp_verdict;
  logic         split_host_done;
  logic         split_host_rd_valid;
  logic         split_host_rd_uncorrectable;
  logic [9:0]   split_host_rd_group;
  logic [47:0]  split_host_rd_sender;
  logic [47:0]  split_host_rd_mark;
  logic [127:0] split_host_rd_bitmap;
  logic         split_ecc_corrected;

  replay_tracker #(.WINDOW(WINDOW), .SPLIT_FANOUT(1'b0)) u_single (
    .clk, .rst,
    .chk_valid, .chk_ready (single_chk_ready), .chk_index, .chk_group, .chk_sender, .chk_sequence,
    .rsp_valid (single_rsp_valid), .rsp_verdict (single_rsp_verdict),
    .host_valid, .host_ready (single_host_ready), .host_op, .host_index, .host_group, .host_sender,
    .host_mark, .host_done (single_host_done), .host_rd_valid (single_host_rd_valid),
    .host_rd_uncorrectable (single_host_rd_uncorrectable), .host_rd_group (single_host_rd_group),
    .host_rd_sender (single_host_rd_sender), .host_rd_mark (single_host_rd_mark),
    .host_rd_bitmap (single_host_rd_bitmap), .ecc_corrected (single_ecc_corrected)
  );

  replay_tracker #(.WINDOW(WINDOW), .SPLIT_FANOUT(1'b1)) u_split (
    .clk, .rst,
    .chk_valid, .chk_ready (split_chk_ready), .chk_index, .chk_group, .chk_sender, .chk_sequence,
    .rsp_valid (split_rsp_valid), .rsp_verdict (split_rsp_verdict),
    .host_valid, .host_ready (split_host_ready), .host_op, .host_index, .host_group, .host_sender,
    .host_mark, .host_done (split_host_done), .host_rd_valid (split_host_rd_valid),
    .host_rd_uncorrectable (split_host_rd_uncorrectable), .host_rd_group (split_host_rd_group),
    .host_rd_sender (split_host_rd_sender), .host_rd_mark (split_host_rd_mark),
    .host_rd_bitmap (split_host_rd_bitmap), .ecc_corrected (split_ecc_corrected)
  );

  // Table access
  function automatic logic [CODE-1:0] stored_code(logic [11:0] index);
    if (index[11]) return u_single.g_bank[1].u_entries.mem[index[10:0]];
    return u_single.g_bank[0].u_entries.mem[index[10:0]];
  endfunction

  function automatic logic [DATA-1:0] stored_data(logic [11:0] index);
    logic [CODE-1:0] code;
    logic [DATA-1:0] data;
    code = stored_code(index);
    for (int w = 0; w < WORDS; w++) data[64*w +: 64] = code[72*w +: 64];
    return data;
  endfunction

  task automatic flip_both(logic [11:0] index, logic [CODE-1:0] mask);
    if (index[11]) begin
      u_single.g_bank[1].u_entries.flip_bits(index[10:0], mask);
      u_split.g_bank[1].u_entries.flip_bits(index[10:0], mask);
    end else begin
      u_single.g_bank[0].u_entries.flip_bits(index[10:0], mask);
      u_split.g_bank[0].u_entries.flip_bits(index[10:0], mask);
    end
  endtask

  // Stimulus
  // A few entries in both banks, with the same low address bits, take most of the traffic so
  // that requests meet on one entry and its ECC damage is read back.
  logic [11:0] hot [8] = '{12'd0, 12'd1, 12'd2, 12'd2047, 12'd2048, 12'd2049, 12'd4094, 12'd4095};

  function automatic logic [11:0] pick_index();
    if ($urandom_range(19) == 0) return 12'($urandom);
    return hot[$urandom_range(7)];
  endfunction

  function automatic logic [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  // distance from the mark, chosen so that the window edges, both wraps and the far cases all
  // come up often
  function automatic logic [47:0] sequence_offset();
    case ($urandom_range(11))
      0:       return '0;
      1, 2:    return -48'($urandom_range(WINDOW - 1, 1));
      3:       return -48'($urandom_range(WINDOW + 1, WINDOW - 1));
      4:       return $urandom_range(1) ? -48'($urandom_range(1 << 20, WINDOW + 2)) : random48();
      5, 6:    return 48'($urandom_range(WINDOW - 1, 1));
      7:       return 48'($urandom_range(WINDOW + 1, WINDOW - 1));
      8:       return 48'($urandom_range(1 << 20, WINDOW + 2));
      9:       return 48'(8 * $urandom_range(WINDOW / 8 - 1, 1));
      10:      return {1'b1, 47'(0)} + 48'($urandom_range(2 * WINDOW)) - 48'(WINDOW);
      default: return random48();
    endcase
  endfunction

  function automatic logic [47:0] host_mark_value();
    logic [DATA-1:0] data;
    data = stored_data(host_index);
    case ($urandom_range(5))
      0:       return 48'($urandom_range(3 * WINDOW));
      1:       return -48'($urandom_range(3 * WINDOW, 1));
      2:       return 48'(WINDOW) + 48'($urandom_range(2)) - 48'd1;
      3:       return data[47:0] + 48'($urandom_range(2 * WINDOW)) - 48'(WINDOW);
      default: return random48();
    endcase
  endfunction

  task automatic draw_check();
    logic [DATA-1:0] data;
    int              choice;
    chk_valid = $urandom_range(99) < 60;
    chk_index = pick_index();
    data = stored_data(chk_index);
    chk_sender = data[95:48];
    chk_group = data[105:96];
    choice = $urandom_range(99);
    if (choice < 4) chk_sender = chk_sender ^ (48'(1) << $urandom_range(47));
    else if (choice < 8) chk_group = chk_group ^ (10'(1) << $urandom_range(9));
    else if (choice < 10) begin
      chk_sender = random48();
      chk_group = 10'($urandom);
    end
    chk_sequence = data[47:0] + sequence_offset();
  endtask

  logic [47:0] senders [4] = '{48'd5, 48'd6, 48'hFFFF_FFFF_FFFF, 48'h8000_0000_0000};
  logic [9:0]  groups [4] = '{10'd0, 10'd1, 10'd1023, 10'd512};

  task automatic draw_host();
    int choice;
    host_valid = $urandom_range(99) < 40;
    host_index = pick_index();
    choice = $urandom_range(99);
    if (choice < 30) host_op = RP_INIT;
    else if (choice < 40) host_op = RP_INVALIDATE;
    else if (choice < 90) host_op = RP_READ;
    else host_op = 4'($urandom);
    host_sender = $urandom_range(9) == 0 ? random48() : senders[$urandom_range(3)];
    host_group = $urandom_range(9) == 0 ? 10'($urandom) : groups[$urandom_range(3)];
    host_mark = host_mark_value();
  endtask

  // one, two or three stored columns of one entry; two in one word are uncorrectable
  function automatic int stored_column(int word);
    int column;
    do column = $urandom_range(71); while (word == WORDS - 1 && column >= USED && column < 64);
    return 72 * word + column;
  endfunction

  int flips_single = 0;
  int flips_double = 0;
  int flips_spread = 0;
  int flips_triple = 0;

  task automatic inject();
    logic [CODE-1:0] mask;
    int              word;
    int              first;
    int              second;
    int              kind;
    word = $urandom_range(WORDS - 1);
    first = stored_column(word);
    mask = CODE'(1) << first;
    kind = $urandom_range(5);
    if (kind >= 3) begin
      do second = stored_column(kind == 4 ? $urandom_range(WORDS - 1) : word);
      while (second == first);
      mask = mask | (CODE'(1) << second);
    end
    if (kind == 5) begin
      do first = stored_column(word); while (mask[first]);
      mask = mask | (CODE'(1) << first);
    end
    case (kind)
      0, 1, 2: flips_single++;
      3:       flips_double++;
      4:       flips_spread++;
      default: flips_triple++;
    endcase
    flip_both(pick_index(), mask);
  endtask

  int  cycle = 0;
  int  reset_left = 3;
  int  resets = 0;
  bit  chk_taken = 1'b0;
  bit  host_taken = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (reset_left != 0) reset_left--;
    else if ($urandom_range(RESET_ODDS - 1) == 0) begin
      reset_left = $urandom_range(4, 1);
      resets++;
    end
    rst = reset_left != 0;

    // a request stays presented until taken, mostly
    if (!chk_valid || chk_taken || $urandom_range(7) == 0) draw_check();
    if (!host_valid || host_taken || $urandom_range(7) == 0) draw_host();
    if ($urandom_range(FLIP_ODDS - 1) == 0) inject();
  end

  // Compare
  // Both instances start from independent random register contents, so the verdict and the
  // read-back fields, which have no reset, are compared from the answer that first loads them.
  bit          armed = 1'b0;
  bit          verdict_loaded = 1'b0;
  bit          read_loaded = 1'b0;
  bit          read_taken = 1'b0;
  logic [3:0]  host_op_taken = '0;
  int          errors = 0;
  int          compared = 0;
  int          writes = 0;

  task automatic fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 20) finish();
  endtask

  task automatic same(string name, logic [CODE-1:0] single, logic [CODE-1:0] split);
    if (single != split) fail($sformatf("%s %0h against %0h", name, single, split));
  endtask

  task automatic compare();
    bit verdict_defined;
    bit read_defined;
    verdict_defined = verdict_loaded || single_rsp_valid || single_host_done;
    read_defined = read_loaded || (single_host_done && read_taken);

    same("chk_ready", single_chk_ready, split_chk_ready);
    same("host_ready", single_host_ready, split_host_ready);
    same("rsp_valid", single_rsp_valid, split_rsp_valid);
    same("host_done", single_host_done, split_host_done);
    same("ecc_corrected", single_ecc_corrected, split_ecc_corrected);
    if (verdict_defined) same("rsp_verdict", single_rsp_verdict, split_rsp_verdict);
    if (read_defined) begin
      same("host_rd_valid", single_host_rd_valid, split_host_rd_valid);
      same("host_rd_uncorrectable", single_host_rd_uncorrectable,
           split_host_rd_uncorrectable);
      same("host_rd_group", single_host_rd_group, split_host_rd_group);
      same("host_rd_sender", single_host_rd_sender, split_host_rd_sender);
      same("host_rd_mark", single_host_rd_mark, split_host_rd_mark);
      same("host_rd_bitmap", single_host_rd_bitmap, split_host_rd_bitmap);
    end

    // table write port, whose address and data count only with the enable
    same("bank 0 write enable", u_single.g_bank[0].u_entries.we, u_split.g_bank[0].u_entries.we);
    same("bank 1 write enable", u_single.g_bank[1].u_entries.we, u_split.g_bank[1].u_entries.we);
    same("write_enable", u_single.write_enable, u_split.write_enable);
    if (u_single.write_enable) begin
      same("write index", u_single.index, u_split.index);
      same("write_code", u_single.write_code, u_split.write_code);
    end
    if (u_single.g_bank[0].u_entries.we || u_single.g_bank[1].u_entries.we) writes++;
    compared++;
  endtask

  // coverage of the decision, taken from the single instance at step 6
  int accepted_inside = 0;
  int accepted_ahead = 0;
  int accepted_far = 0;
  int edge_ahead = 0;
  int edge_behind = 0;
  int wrapped = 0;
  int verdicts [5] = '{default: 0};
  int host_ops [4] = '{default: 0};
  int corrected = 0;
  int reads_uncorrectable = 0;
  int reset_steps [9] = '{default: 0};
  bit reset_before = 1'b0;

  task automatic cover_decision();
    logic [47:0] ahead;
    logic [47:0] behind;
    ahead = u_single.number - u_single.mark_q;
    behind = u_single.mark_q - u_single.number;
    if (u_single.op != 2'd0 || u_single.uncorrectable_q || !u_single.match_q) return;
    if (ahead == 48'(WINDOW - 1) || ahead == 48'(WINDOW) || ahead == 48'(WINDOW + 1)) edge_ahead++;
    if (behind == 48'(WINDOW - 1) || behind == 48'(WINDOW) || behind == 48'(WINDOW + 1)) edge_behind++;
    if (!u_single.ahead_q && ahead < 48'(WINDOW) && ahead != 0) wrapped++;
    if (u_single.ahead_q && u_single.far_ahead_q) accepted_far++;
    else if (u_single.ahead_q) accepted_ahead++;
    else if (!u_single.far_behind_q && !u_single.seen) accepted_inside++;
  endtask

  always @(posedge clk) begin
    if (armed) compare();
    if (armed && (single_rsp_valid || single_host_done)) verdict_loaded = 1'b1;
    if (armed && single_host_done && read_taken) read_loaded = 1'b1;
    if (rst) armed = 1'b1;
    if (!rst && armed) begin
      if (single_rsp_valid) verdicts[single_rsp_verdict]++;
      if (single_host_done)
        host_ops[host_op_taken == RP_INIT ? 0 : host_op_taken == RP_INVALIDATE ? 1 :
                 host_op_taken == RP_READ ? 2 : 3]++;
      if (single_host_done && read_taken && single_host_rd_uncorrectable)
        reads_uncorrectable++;
      if (single_ecc_corrected) corrected++;
      if (u_single.step == 4'd6) cover_decision();
    end
    if (rst && !reset_before && armed && u_single.step <= 4'd8) reset_steps[u_single.step]++;
    reset_before = rst;
    chk_taken = chk_valid && single_chk_ready;
    host_taken = host_valid && single_host_ready;
    if (host_taken) host_op_taken = host_op;
    if (chk_taken || host_taken) read_taken = host_taken && host_op != RP_INIT && host_op != RP_INVALIDATE;
  end

  // Summary
  int table_differences = 0;

  task automatic require(string name, int count, int least);
    if (count < least) fail($sformatf("%s came up %0d times, at least %0d needed", name, count, least));
  endtask

  task automatic finish();
    for (int i = 0; i < 2048; i++) begin
      if (u_single.g_bank[0].u_entries.mem[i] != u_split.g_bank[0].u_entries.mem[i]) table_differences++;
      if (u_single.g_bank[1].u_entries.mem[i] != u_split.g_bank[1].u_entries.mem[i]) table_differences++;
    end
    if (table_differences != 0 && errors < 20) begin
      errors++;
      $display("ERROR %0d table entries differ at the end", table_differences);
    end
    if (errors < 20) begin
      require("accept inside the window", accepted_inside, CYCLES / 400);
      require("accept ahead", accepted_ahead, CYCLES / 400);
      require("accept far ahead", accepted_far, CYCLES / 400);
      require("window edge ahead", edge_ahead, CYCLES / 2000);
      require("window edge behind", edge_behind, CYCLES / 2000);
      require("wrapped number", wrapped, CYCLES / 20000);
      require("mismatch", verdicts[1], CYCLES / 400);
      require("behind", verdicts[2], CYCLES / 400);
      require("duplicate", verdicts[3], CYCLES / 400);
      require("uncorrectable check", verdicts[4], CYCLES / 4000);
      require("uncorrectable read", reads_uncorrectable, CYCLES / 40000);
      require("corrected read", corrected, CYCLES / 4000);
      require("INIT", host_ops[0], CYCLES / 1000);
      require("INVALIDATE", host_ops[1], CYCLES / 2000);
      require("READ", host_ops[2], CYCLES / 1000);
      require("other host code", host_ops[3], CYCLES / 20000);
      require("reset", resets, CYCLES / (4 * RESET_ODDS));
      foreach (reset_steps[i]) require($sformatf("reset at step %0d", i), reset_steps[i], CYCLES / 400_000);
    end
    $display("replay_compare_tb: window %0d, %0d cycles compared, %0d writes, %0d checks (%0d accept: %0d inside, %0d ahead, %0d far ahead; %0d mismatch, %0d behind, %0d duplicate, %0d uncorrectable), %0d edge ahead, %0d edge behind, %0d wrapped, host %0d INIT %0d INVALIDATE %0d READ %0d other (%0d uncorrectable), %0d corrected, flips %0d single %0d double %0d spread %0d triple, %0d resets",
             WINDOW, compared, writes, verdicts[0] + verdicts[1] + verdicts[2] + verdicts[3] + verdicts[4],
             verdicts[0], accepted_inside, accepted_ahead, accepted_far, verdicts[1], verdicts[2],
             verdicts[3], verdicts[4], edge_ahead, edge_behind, wrapped, host_ops[0], host_ops[1],
             host_ops[2], host_ops[3], reads_uncorrectable, corrected, flips_single, flips_double,
             flips_spread, flips_triple, resets);
    if (errors == 0) $display("PASS replay_compare_tb");
    else begin
      $display("FAIL replay_compare_tb: %0d errors", errors);
      $fatal(1, "replay_compare_tb failed");
    end
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    wait (compared == CYCLES);
    finish();
  end

endmodule
