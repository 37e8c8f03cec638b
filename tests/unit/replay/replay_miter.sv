// Equivalence miter of the replay tracker with and without the split decision copies
module replay_miter #(
  parameter int WINDOW = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        chk_valid,
  input  logic [11:0] chk_index,
  input  logic [9:0]  chk_group,
  input  logic [47:0] chk_sender,
  input  logic [47:0] chk_sequence,
  input  logic        host_valid,
  input  logic [3:0]  host_op,
  input  logic [11:0] host_index,
  input  logic [9:0]  host_group,
  input  logic [47:0] host_sender,
  input  logic [47:0] host_mark
);
  import tse_pkg::*;

  localparam int WORDS  = (107 + WINDOW + 63) / 64;
  localparam int GROUPS = (WINDOW + 48 + 31) / 32;

  typedef struct packed {
    logic         chk_ready;
    logic         host_ready;
    logic         rsp_valid;
    logic [2:0]   rsp_verdict;
    logic         host_done;
    logic         host_rd_valid;
    logic         host_rd_uncorrectable;
    logic [9:0]   host_rd_group;
    logic [47:0]  host_rd_sender;
    logic [47:0]  host_rd_mark;
    logic [127:0] host_rd_bitmap;
    logic         ecc_corrected;
  } outputs_t;

  outputs_t single_out;
  outputs_t split_out;

  replay_tracker #(.WINDOW(WINDOW), .SPLIT_FANOUT(1'b0)) u_single (
    .clk, .rst,
    .chk_valid, .chk_ready (single_out.chk_ready), .chk_index, .chk_group, .chk_sender,
    .chk_sequence, .rsp_valid (single_out.rsp_valid), .rsp_verdict (single_out.rsp_verdict),
    .host_valid, .host_ready (single_out.host_ready), .host_op, .host_index, .host_group,
    .host_sender, .host_mark, .host_done (single_out.host_done),
    .host_rd_valid (single_out.host_rd_valid),
    .host_rd_uncorrectable (single_out.host_rd_uncorrectable),
    .host_rd_group (single_out.host_rd_group), .host_rd_sender (single_out.host_rd_sender),
    .host_rd_mark (single_out.host_rd_mark), .host_rd_bitmap (single_out.host_rd_bitmap),
    .ecc_corrected (single_out.ecc_corrected)
  );

  replay_tracker #(.WINDOW(WINDOW), .SPLIT_FANOUT(1'b1)) u_split (
    .clk, .rst,
    .chk_valid, .chk_ready (split_out.chk_ready), .chk_index, .chk_group, .chk_sender,
    .chk_sequence, .rsp_valid (split_out.rsp_valid), .rsp_verdict (split_out.rsp_verdict),
    .host_valid, .host_ready (split_out.host_ready), .host_op, .host_index, .host_group,
    .host_sender, .host_mark, .host_done (split_out.host_done),
    .host_rd_valid (split_out.host_rd_valid),
    .host_rd_uncorrectable (split_out.host_rd_uncorrectable),
    .host_rd_group (split_out.host_rd_group), .host_rd_sender (split_out.host_rd_sender),
    .host_rd_mark (split_out.host_rd_mark), .host_rd_bitmap (split_out.host_rd_bitmap),
    .ecc_corrected (split_out.ecc_corrected)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (rst);

  // Table
  // Both instances get the same free read data, which is sound only while they read and write
  // alike, so both ports are compared below.
  always_comb begin
    assume (u_single.g_bank[0].u_entries.rdata == u_split.g_bank[0].u_entries.rdata);
    assume (u_single.g_bank[1].u_entries.rdata == u_split.g_bank[1].u_entries.rdata);
  end

  // Unreset outputs
  // The verdict and the read-back fields have no reset, so they are compared from the answer
  // that first loads them.
  logic verdict_loaded = 1'b0;
  logic read_loaded = 1'b0;
  logic read_taken = 1'b0;
  logic verdict_defined;
  logic read_defined;
  logic taken;

  assign taken = (chk_valid && single_out.chk_ready) || (host_valid && single_out.host_ready);

  assign verdict_defined = verdict_loaded || single_out.rsp_valid || single_out.host_done;
  assign read_defined    = read_loaded || (single_out.host_done && read_taken);

  always_ff @(posedge clk) begin
    if (started && verdict_defined) verdict_loaded <= 1'b1;
    if (started && read_defined) read_loaded <= 1'b1;
    if (taken) read_taken <= !chk_valid && host_op != RP_INIT && host_op != RP_INVALIDATE;
  end

  // Outputs and table ports
  always_comb begin
    if (started) begin
      assert (single_out.chk_ready == split_out.chk_ready);
      assert (single_out.host_ready == split_out.host_ready);
      assert (single_out.rsp_valid == split_out.rsp_valid);
      assert (single_out.host_done == split_out.host_done);
      assert (single_out.ecc_corrected == split_out.ecc_corrected);
      if (verdict_defined) assert (single_out.rsp_verdict == split_out.rsp_verdict);
      if (read_defined) begin
        assert (single_out.host_rd_valid == split_out.host_rd_valid);
        assert (single_out.host_rd_uncorrectable == split_out.host_rd_uncorrectable);
        assert (single_out.host_rd_group == split_out.host_rd_group);
        assert (single_out.host_rd_sender == split_out.host_rd_sender);
        assert (single_out.host_rd_mark == split_out.host_rd_mark);
        assert (single_out.host_rd_bitmap == split_out.host_rd_bitmap);
      end

      assert (u_single.g_bank[0].u_entries.we == u_split.g_bank[0].u_entries.we);
      assert (u_single.g_bank[1].u_entries.we == u_split.g_bank[1].u_entries.we);
      if (u_single.g_bank[0].u_entries.we) begin
        assert (u_single.g_bank[0].u_entries.waddr == u_split.g_bank[0].u_entries.waddr);
        assert (u_single.g_bank[0].u_entries.wdata == u_split.g_bank[0].u_entries.wdata);
      end
      if (u_single.g_bank[1].u_entries.we) begin
        assert (u_single.g_bank[1].u_entries.waddr == u_split.g_bank[1].u_entries.waddr);
        assert (u_single.g_bank[1].u_entries.wdata == u_split.g_bank[1].u_entries.wdata);
      end

      assert (u_single.g_bank[0].u_entries.re == u_split.g_bank[0].u_entries.re);
      assert (u_single.g_bank[1].u_entries.re == u_split.g_bank[1].u_entries.re);
      if (u_single.g_bank[0].u_entries.re) begin
        assert (u_single.g_bank[0].u_entries.raddr == u_split.g_bank[0].u_entries.raddr);
        assert (u_single.g_bank[1].u_entries.raddr == u_split.g_bank[1].u_entries.raddr);
      end
    end
  end

  // Pairing invariants
  // Each register of one instance equals its partner from the step that loads it to the end of
  // the operation, and each copy of the split instance equals its master. These are proved with
  // the rest and let the solvers cut the two cones apart.
  always_comb begin
    if (started) begin
      assert (u_single.live == u_split.live);
      assert (u_single.step == u_split.step);
      if (u_single.step != '0 || single_out.host_done || single_out.rsp_valid)
        assert (read_taken == (u_single.op == 2'd3));
      if (u_single.step != '0) begin
        assert (u_single.op == u_split.op);
        assert (u_single.index == u_split.index);
        assert (u_single.group == u_split.group);
        assert (u_single.sender == u_split.sender);
        assert (u_single.number == u_split.number);
      end
      if (u_single.step >= 4'd2) assert (u_single.bank_q == u_split.bank_q);
      if (u_single.step >= 4'd3) assert (u_single.selected_code == u_split.selected_code);
      if (u_single.step >= 4'd5) begin
        assert (u_single.mark_q == u_split.mark_q);
        assert (u_single.sender_q == u_split.sender_q);
        assert (u_single.group_q == u_split.group_q);
        assert (u_single.valid_q == u_split.valid_q);
        assert (u_single.bitmap_q == u_split.bitmap_q);
        assert (u_single.corrected_q == u_split.corrected_q);
        assert (u_single.uncorrectable_q == u_split.uncorrectable_q);
      end
      if (u_single.step >= 4'd6) begin
        assert (u_single.match_q == u_split.match_q);
        assert (u_single.ahead_q == u_split.ahead_q);
        assert (u_single.far_ahead_q == u_split.far_ahead_q);
        assert (u_single.far_behind_q == u_split.far_behind_q);
        assert (u_single.shift_high_q == u_split.shift_high_q);
        assert (u_single.shifted_low_q == u_split.shifted_low_q);
        assert (u_single.select_q == u_split.select_q);
      end
      if (u_single.step >= 4'd7) begin
        assert (u_single.verdict == u_split.verdict);
        assert (u_single.writes == u_split.writes);
        assert (u_single.next_valid == u_split.next_valid);
        assert (u_single.next_mark == u_split.next_mark);
        assert (u_single.next_bitmap == u_split.next_bitmap);
      end
      if (u_single.step == 4'd8) assert (u_single.write_code == u_split.write_code);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    always_comb begin
      if (started && u_single.step >= 4'd4) begin
        assert (u_single.g_decode[w].u_decode.syndrome == u_split.g_decode[w].u_decode.syndrome);
        assert (u_single.g_decode[w].u_decode.stored == u_split.g_decode[w].u_decode.stored);
        assert (u_single.g_decode[w].u_decode.parity == u_split.g_decode[w].u_decode.parity);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      if (started) begin
        assert (u_split.g_decide_split.g_group[g].at_decide == (u_split.step == 4'd6));
        if (u_split.step != '0) begin
          assert (u_split.g_decide_split.g_group[g].check == (u_split.op == 2'd0));
          assert (u_split.g_decide_split.g_group[g].init == (u_split.op == 2'd1));
        end
        if (u_split.step >= 4'd5)
          assert (u_split.g_decide_split.g_group[g].unusable == u_split.uncorrectable_q);
        if (u_split.step >= 4'd6) begin
          assert (u_split.g_decide_split.g_group[g].matched == u_split.match_q);
          assert (u_split.g_decide_split.g_group[g].ahead == u_split.ahead_q);
          assert (u_split.g_decide_split.g_group[g].far_ahead == u_split.far_ahead_q);
        end
      end
    end
  end

endmodule
