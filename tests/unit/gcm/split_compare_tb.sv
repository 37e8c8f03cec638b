// SPLIT_FANOUT 1 against 0 on the same random inputs, every output on every cycle
`timescale 1ns / 1ps

// Random stall percentage, drawn again for each stretch of traffic
function automatic int stall_percent();
  case ($urandom_range(5))
    0:       return 0;
    1:       return 5;
    2:       return 50;
    3:       return 90;
    default: return $urandom_range(99);
  endcase
endfunction

function automatic int random_length();
  int pick[] = '{0, 1, 15, 16, 17, 174, 4054, 4096};
  case ($urandom_range(3))
    0:       return $urandom_range(16);
    1:       return $urandom_range(17, 256);
    2:       return $urandom_range(4096);
    default: return pick[$urandom_range(pick.size() - 1)];
  endcase
endfunction

module gcm_split_pair #(
  parameter bit DECRYPT = 0,
  parameter logic [14:1] SBOX_RAM = '0
) (
  input  logic   clk,
  input  longint cycles,
  output logic   finished,
  output int     failures
);

  localparam string NAME = DECRYPT ? "gcm_split_compare_open" : "gcm_split_compare_seal";
  localparam int REPORT_LIMIT = 8;

  logic         rst = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [255:0] cmd_key = '0;
  logic [127:0] cmd_h = '0;
  logic [95:0]  cmd_iv = '0;
  logic [383:0] cmd_aad = '0;
  logic [12:0]  cmd_length = '0;
  logic         in_valid = 1'b0;
  logic [63:0]  in_data = '0;
  logic         out_ready = 1'b0;
  logic         tag_ready = 1'b0;

  // outputs of the single form [0] and the split form [1]
  logic         cmd_ready [2];
  logic         in_ready [2];
  logic         out_valid [2];
  logic [63:0]  out_data [2];
  logic         tag_valid [2];
  logic [127:0] tag [2];

  for (genvar s = 0; s < 2; s++) begin : g_core
    gcm_core #(.DECRYPT(DECRYPT), .SBOX_RAM(SBOX_RAM), .SPLIT_FANOUT(s == 1)) dut (
      .clk, .rst,
      .cmd_valid, .cmd_ready(cmd_ready[s]), .cmd_key, .cmd_h, .cmd_iv, .cmd_aad, .cmd_length,
      .in_valid, .in_ready(in_ready[s]), .in_data,
      .out_valid(out_valid[s]), .out_ready, .out_data(out_data[s]),
      .tag_valid(tag_valid[s]), .tag_ready, .tag(tag[s])
    );
  end

  // Every output compared from the first reset on
  longint cycle = 0;
  logic   reset_seen = 1'b0;
  int     mismatches = 0;
  longint frames = 0, words = 0, tags = 0, resets = 0;

  function automatic void mismatch(string signal, string single_value, string split_value);
    if (mismatches < REPORT_LIMIT)
      $display("  %s: cycle %0d: %s is %s with SPLIT_FANOUT 0 and %s with SPLIT_FANOUT 1", NAME, cycle, signal,
               single_value, split_value);
    mismatches++;
  endfunction

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen || rst) begin
      if (cmd_ready[0] !== cmd_ready[1]) mismatch("cmd_ready", $sformatf("%b", cmd_ready[0]), $sformatf("%b", cmd_ready[1]));
      if (in_ready[0] !== in_ready[1]) mismatch("in_ready", $sformatf("%b", in_ready[0]), $sformatf("%b", in_ready[1]));
      if (out_valid[0] !== out_valid[1]) mismatch("out_valid", $sformatf("%b", out_valid[0]), $sformatf("%b", out_valid[1]));
      if (out_data[0] !== out_data[1]) mismatch("out_data", $sformatf("%h", out_data[0]), $sformatf("%h", out_data[1]));
      if (tag_valid[0] !== tag_valid[1]) mismatch("tag_valid", $sformatf("%b", tag_valid[0]), $sformatf("%b", tag_valid[1]));
      if (tag[0] !== tag[1]) mismatch("tag", $sformatf("%h", tag[0]), $sformatf("%h", tag[1]));
    end
    cycle++;
  end

  // Handshakes of the single form, sampled at the edge and used by the drivers on the falling edge
  logic cmd_took, in_took;
  int   pending[$];
  int   command_percent, in_percent, out_percent, tag_percent, reset_cycles;
  longint stretch;

  always @(posedge clk) begin
    cmd_took = cmd_valid && cmd_ready[0];
    in_took  = in_valid && in_ready[0];
    if (!rst && out_valid[0] && out_ready) words++;
    if (!rst && tag_valid[0] && tag_ready) tags++;
  end

  initial begin
    finished = 1'b0;
    failures = 0;
    reset_cycles = 3;
    stretch = 0;
    #1;
    while (cycle < cycles) begin
      @(negedge clk);

      // new stall figures every few thousand cycles
      if (stretch == 0) begin
        command_percent = 100 - stall_percent();
        in_percent      = 100 - stall_percent();
        out_percent     = stall_percent();
        tag_percent     = stall_percent();
        stretch         = $urandom_range(500, 20000);
      end
      stretch--;

      // Reset pulses of one to four cycles, which drop every frame under way
      if (reset_cycles != 0) begin
        rst = 1'b1;
        reset_cycles--;
        cmd_valid = 1'b0;
        in_valid  = 1'b0;
        pending.delete();
        continue;
      end
      rst = 1'b0;
      if ($urandom_range(39_999) == 0) begin
        reset_cycles = $urandom_range(1, 4);
        resets++;
      end

      // Commands, held until taken
      if (cmd_took) begin
        pending.push_back((int'(cmd_length) + 7) / 8);
        frames++;
        cmd_valid = 1'b0;
      end
      if (!cmd_valid && $urandom_range(99) < 32'(command_percent)) begin
        cmd_valid = 1'b1;
        for (int i = 0; i < 8; i++) cmd_key[32*i +: 32] = $urandom;
        for (int i = 0; i < 4; i++) cmd_h[32*i +: 32] = $urandom;
        for (int i = 0; i < 3; i++) cmd_iv[32*i +: 32] = $urandom;
        for (int i = 0; i < 12; i++) cmd_aad[32*i +: 32] = $urandom;
        cmd_length = 13'(random_length());
      end

      // Words only for frames whose command was taken, each held until taken
      if (in_took) begin
        pending[0]--;
        in_valid = 1'b0;
      end
      while (pending.size() != 0 && pending[0] == 0) void'(pending.pop_front());
      if (!in_valid && pending.size() != 0 && $urandom_range(99) < 32'(in_percent)) begin
        in_valid = 1'b1;
        in_data  = {$urandom, $urandom};
      end

      out_ready = $urandom_range(99) >= 32'(out_percent);
      tag_ready = $urandom_range(99) >= 32'(tag_percent);
    end

    // A bench that moved no traffic proves nothing
    if (mismatches == 0 && tags > 1000 && resets > 4)
      $display("PASS %s (%0d cycles, %0d frames, %0d words, %0d tags, %0d resets)", NAME, cycle, frames, words, tags,
               resets);
    else begin
      $display("FAIL %s: %0d mismatches in %0d cycles (%0d frames, %0d words, %0d tags, %0d resets)", NAME, mismatches,
               cycle, frames, words, tags, resets);
      failures = 1;
    end
    finished = 1'b1;
  end

endmodule

module ghash_split_pair (
  input  logic   clk,
  input  longint cycles,
  output logic   finished,
  output int     failures
);

  localparam string NAME = "ghash_split_compare";
  localparam int REPORT_LIMIT = 8;

  logic         rst = 1'b1;
  logic         blk_valid = 1'b0;
  logic [127:0] blk_data = '0;
  logic [127:0] blk_h = '0;
  logic [127:0] blk_h_square = '0;
  logic         blk_last = 1'b0;

  logic         blk_ready [2];
  logic         res_valid [2];
  logic [127:0] res_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_core
    ghash_core #(.SPLIT_FANOUT(s == 1)) dut (
      .clk, .rst,
      .blk_valid, .blk_ready(blk_ready[s]), .blk_data, .blk_h, .blk_h_square, .blk_last,
      .res_valid(res_valid[s]), .res_data(res_data[s])
    );
  end

  longint cycle = 0;
  logic   reset_seen = 1'b0;
  int     mismatches = 0;
  longint blocks = 0, results = 0, resets = 0;

  function automatic void mismatch(string signal, string single_value, string split_value);
    if (mismatches < REPORT_LIMIT)
      $display("  %s: cycle %0d: %s is %s with SPLIT_FANOUT 0 and %s with SPLIT_FANOUT 1", NAME, cycle, signal,
               single_value, split_value);
    mismatches++;
  endfunction

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen || rst) begin
      if (blk_ready[0] !== blk_ready[1]) mismatch("blk_ready", $sformatf("%b", blk_ready[0]), $sformatf("%b", blk_ready[1]));
      if (res_valid[0] !== res_valid[1]) mismatch("res_valid", $sformatf("%b", res_valid[0]), $sformatf("%b", res_valid[1]));
      if (res_data[0] !== res_data[1]) mismatch("res_data", $sformatf("%h", res_data[0]), $sformatf("%h", res_data[1]));
    end
    cycle++;
  end

  logic   took;
  int     valid_percent, last_percent, reset_cycles;
  longint stretch;

  always @(posedge clk) begin
    took = blk_valid && blk_ready[0];
    if (!rst && res_valid[0]) results++;
  end

  initial begin
    finished = 1'b0;
    failures = 0;
    reset_cycles = 3;
    stretch = 0;
    #1;
    while (cycle < cycles) begin
      @(negedge clk);

      // frames of one block up to a few hundred, fed at full rate or with gaps
      if (stretch == 0) begin
        valid_percent = 100 - stall_percent();
        case ($urandom_range(3))
          0:       last_percent = 100;
          1:       last_percent = 50;
          2:       last_percent = 10;
          default: last_percent = 1;
        endcase
        stretch = $urandom_range(500, 20000);
      end
      stretch--;

      if (reset_cycles != 0) begin
        rst = 1'b1;
        reset_cycles--;
        blk_valid = 1'b0;
        continue;
      end
      rst = 1'b0;
      if ($urandom_range(99_999) == 0) begin
        reset_cycles = $urandom_range(1, 4);
        resets++;
      end

      // each block held until taken, with a new subkey after a frame's last block
      if (took) begin
        blocks++;
        blk_valid = 1'b0;
        if (blk_last)
          for (int i = 0; i < 4; i++) begin
            blk_h[32*i +: 32]        = $urandom;
            blk_h_square[32*i +: 32] = $urandom;
          end
      end
      if (!blk_valid && $urandom_range(99) < 32'(valid_percent)) begin
        blk_valid = 1'b1;
        for (int i = 0; i < 4; i++) blk_data[32*i +: 32] = $urandom;
        blk_last = $urandom_range(99) < 32'(last_percent);
      end
    end

    if (mismatches == 0 && results > 10000 && resets > 4)
      $display("PASS %s (%0d cycles, %0d blocks, %0d results, %0d resets)", NAME, cycle, blocks, results, resets);
    else begin
      $display("FAIL %s: %0d mismatches in %0d cycles (%0d blocks, %0d results, %0d resets)", NAME, mismatches, cycle,
               blocks, results, resets);
      failures = 1;
    end
    finished = 1'b1;
  end

endmodule

// The cipher pairs of both directions (UNIT "gcm") or the GHASH pair (UNIT "ghash"), each for
// +cycles= cycles
module split_compare_tb #(
  parameter string UNIT = "gcm"
);

  logic clk = 1'b0;
  always #5 clk = ~clk;

  longint cycles = 0;
  logic   seal_finished, open_finished, ghash_finished;
  int     seal_failures, open_failures, ghash_failures;

  if (UNIT == "gcm") begin : g_gcm
    // Every state S-box in block RAM, which simulates fastest. The copies sit outside the rounds,
    // and gcm_tb runs every round in both S-box forms.
    gcm_split_pair #(.DECRYPT(1'b0), .SBOX_RAM('1)) seal (
      .clk, .cycles, .finished(seal_finished), .failures(seal_failures));
    gcm_split_pair #(.DECRYPT(1'b1), .SBOX_RAM('1)) open (
      .clk, .cycles, .finished(open_finished), .failures(open_failures));
    assign ghash_finished = 1'b1;
    assign ghash_failures = 0;
  end else begin : g_ghash
    ghash_split_pair ghash (.clk, .cycles, .finished(ghash_finished), .failures(ghash_failures));
    assign seal_finished = 1'b1;
    assign open_finished = 1'b1;
    assign seal_failures = 0;
    assign open_failures = 0;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("FAIL split_compare_%s: no +cycles= given", UNIT);
      $finish;
    end
    wait (seal_finished && open_finished && ghash_finished);
    $display("split_compare_%s: %0d failures", UNIT, seal_failures + open_failures + ghash_failures);
    $finish;
  end

endmodule
