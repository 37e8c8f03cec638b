// Steps through the received beats of one job at a time. Clear frames are
// copied to the header queue, dropped frames are drained, and sealed frames
// are split: the outer headers are patched and queued for the back stage,
// the security header is skipped, and the ciphertext is realigned to byte
// lane 0 for the cipher. After the last received beat we keep stepping with
// zero beats until the tag window is complete, so a short frame never leaves
// the cipher or the back stage waiting.
module open_front
  import tse_pkg::*;
  import open_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        job_valid,
  input  job_t        job_head,
  output logic        job_pop,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic [3:0]  beat_bytes,
  input  logic        beat_error,
  output logic        beat_pop,

  input  logic        header_full,
  output logic        header_push,
  output beat_t       header_beat,

  input  logic        layout_full,
  output logic        layout_push,
  output layout_t     layout,

  input  logic        verdict_full,
  output logic        verdict_push,
  output verdict_t    verdict,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,

  output logic        ev_valid,
  output logic [6:0]  ev_index
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    STEP
  } state_t;

  state_t       state;
  job_t         job;
  logic [9:0]   beat_index;
  logic [3:0]   early_beat;     // one-hot position of beats 0 to 3
  logic         ended;          // last received beat already taken
  logic         ended_bad;
  logic         ended_short;
  logic [63:16] carry;
  logic [63:0]  tag_first;
  logic [63:0]  tag_second;
  logic [55:0]  tag_third;

  // position inside a sealed frame, kept as counters to keep compares off
  // the step path
  logic [3:0]   header_left;
  logic [1:0]   skip_left;
  logic [9:0]   words_left;
  logic         words_done;
  logic [9:0]   tag_wait;
  logic         tag_reached;
  logic [1:0]   tag_left;
  logic         is_header;
  logic         is_skip;
  logic         is_word;
  logic         window_passed;
  logic         opened;
  logic         clear;

  logic [63:0]  data;
  logic         real_last;
  logic         to_cipher;
  logic         to_tag;
  logic         window_done;
  logic         finishing;
  logic         need_header;
  logic         need_verdict;
  logic         ready_others;
  logic         step;
  logic [63:0]  word;
  logic [63:0]  patched;
  logic [12:0]  end_position;
  logic         bad;
  logic         short;
  logic         patch_length;
  logic         patch_checksum;
  logic         patch_port;
  logic         patch_tail;

  // current beat, or a zero beat once the frame has ended
  assign data      = ended ? 64'd0 : beat_data;
  assign real_last = !ended && beat_last;

  assign to_cipher   = opened && is_word && !words_done;
  assign to_tag      = is_word && tag_reached;
  assign window_done = window_passed || to_tag && tag_left == 2'd1;

  assign finishing = (ended || beat_last) && (!opened || window_done);

  assign need_header  = clear || opened && is_header;
  assign need_verdict = finishing && !(job.kind == JOB_DROP);

  // Verdict space is reserved at the frame's start to keep it off this path.
  assign ready_others = state == STEP && (ended || beat_valid) &&
                        !(need_header && header_full);
  assign in_valid = ready_others && to_cipher;
  assign step     = ready_others && (!to_cipher || in_ready);
  assign beat_pop = step && !ended;
  assign job_pop  = state == IDLE && job_valid;

  // ciphertext realigned from the UDP header lane
  assign word    = job.lane6 ? {data[47:0], carry[63:48]} : {data[15:0], carry[63:16]};
  assign in_data = word;

  // Header patch: lengths less the overhead, checksum, restored port. The
  // four patches never meet, because the UDP header starts at byte 34 or later.
  assign patch_length   = opened && early_beat[2];
  assign patch_checksum = opened && early_beat[3];
  assign patch_port     = opened && header_left == 4'd2 && !job.lane6;
  assign patch_tail     = opened && header_left == 4'd1;

  always_comb begin
    patched = data;
    unique case (1'b1)
      patch_length:
        if (job.vlan) patched[47:32] = job.ip_length;
        else          patched[15:0]  = job.ip_length;
      patch_checksum:
        if (job.vlan) patched[47:32] = job.checksum;
        else          patched[15:0]  = job.checksum;
      patch_port:
        patched[63:32] = {job.udp_length, job.original_port};
      patch_tail:
        if (job.lane6) patched[47:0] = {16'd0, job.udp_length, job.original_port};
        else           patched[15:0] = 16'd0;
      default: ;
    endcase
  end

  assign header_push       = step && need_header;
  assign header_beat.data  = patched;
  assign header_beat.last  = clear && beat_last;
  assign header_beat.bytes = 3'(beat_bytes - 4'd1);

  // frame end facts
  assign end_position = {beat_index[9:0], 3'd0} + 13'(beat_bytes);
  assign bad   = ended ? ended_bad   : beat_error;
  assign short = ended ? ended_short : end_position < job.end_required;

  assign verdict_push           = step && need_verdict;
  assign verdict.opened         = opened;
  assign verdict.bad            = bad;
  assign verdict.truncated      = short && job.short_drop;
  assign verdict.refused        = job.short_refused;
  assign verdict.dropped        = job.held && !short;
  assign verdict.drop_index     = job.drop_index;
  assign verdict.policy_ok      = job.policy_ok;
  assign verdict.tag_shift      = job.tag_shift;
  // The tag starts at most seven bytes into its first word, so the last
  // byte of the third word is never compared.
  assign verdict.tag_window     = {to_tag ? word[55:0] : tag_third, tag_second, tag_first};
  assign verdict.replay_index   = job.replay_index;
  assign verdict.group          = job.group;
  assign verdict.sender         = job.sender;
  assign verdict.sequence_number = job.sequence_number;

  assign layout.opened         = opened;
  assign layout.lane6          = job.lane6;
  assign layout.header_last    = job.header_last;
  assign layout.words          = job.words;
  assign layout.out_beats      = job.out_beats;
  assign layout.out_last_bytes = job.out_last_bytes;
  assign layout_push = state == START && job.kind != JOB_DROP && !layout_full && !verdict_full;

  // job sequence
  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      beat_index  <= '0;
      early_beat  <= '0;
      ended       <= 1'b0;
      header_left <= '0;
      skip_left   <= '0;
      words_left  <= '0;
      words_done  <= 1'b1;
      tag_wait    <= '0;
      tag_reached <= 1'b1;
      tag_left    <= '0;
      is_header   <= 1'b0;
      is_skip     <= 1'b0;
      is_word     <= 1'b0;
      window_passed <= 1'b0;
      opened      <= 1'b0;
      clear       <= 1'b0;
      ev_valid    <= 1'b0;
    end else begin
      ev_valid <= 1'b0;
      case (state)
        IDLE:
          if (job_valid) begin
            opened <= job_head.kind == JOB_OPEN;
            clear  <= job_head.kind == JOB_CLEAR;
            state  <= START;
          end

        START:
          if (job.kind == JOB_DROP || !layout_full && !verdict_full) begin
            beat_index  <= '0;
            early_beat  <= 4'b0001;
            ended       <= 1'b0;
            header_left <= job.header_last + 1'b1;
            skip_left   <= 2'd3;
            words_left  <= job.words;
            words_done  <= job.words == '0;
            tag_wait    <= job.tag_word;
            tag_reached <= job.tag_word == '0;
            tag_left    <= 2'd3;
            is_header   <= 1'b1;
            is_skip     <= 1'b0;
            is_word     <= 1'b0;
            window_passed <= 1'b0;
            state       <= STEP;
          end

        STEP:
          if (step) begin
            beat_index <= beat_index + 1'b1;
            early_beat <= {early_beat[2:0], 1'b0};
            if (is_header) header_left <= header_left - 1'b1;
            if (is_skip) skip_left <= skip_left - 1'b1;
            if (is_header && header_left == 4'd1) begin
              is_header <= 1'b0;
              is_skip   <= 1'b1;
            end
            if (is_skip && skip_left == 2'd1) begin
              is_skip <= 1'b0;
              is_word <= 1'b1;
            end
            if (to_tag && tag_left == 2'd1) begin
              is_word       <= 1'b0;
              window_passed <= 1'b1;
            end
            if (to_cipher) begin
              words_left <= words_left - 1'b1;
              words_done <= words_left == 10'd1;
            end
            if (is_word && !tag_reached) begin
              tag_wait    <= tag_wait - 1'b1;
              tag_reached <= tag_wait == 10'd1;
            end
            if (to_tag) tag_left <= tag_left - 1'b1;
            if (real_last) ended <= 1'b1;
            // The position state is cleared at the job's end, so the
            // patch selects stay exclusive while the next job starts.
            if (finishing) begin
              ev_valid    <= job.kind == JOB_DROP && !bad;
              early_beat  <= '0;
              header_left <= '0;
              state       <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end

  // The job is copied in every idle cycle, a quarter per flag copy, so the
  // copy taken with job_pop stays and job_pop enables nothing wide.
  localparam int JOB_PART = ($bits(job_t) + 3) / 4;

  (* keep *) logic [3:0] idle;

  (* keep *) always_ff @(posedge clk)
    if (rst)                                     idle <= '1;
    else if (job_pop)                            idle <= '0;
    else if (state == STEP && step && finishing) idle <= '1;

  for (genvar q = 0; q < 4; q++) begin : g_job
    localparam int LOW  = q * JOB_PART;
    localparam int HIGH = (q == 3 ? $bits(job_t) : LOW + JOB_PART) - 1;

    always_ff @(posedge clk)
      if (idle[q]) job[HIGH:LOW] <= job_head[HIGH:LOW];
  end

  always_ff @(posedge clk) begin
    if (step) carry <= data[63:16];
    // Each tag word is captured in every cycle that its position is current,
    // not only on the step, so step drives none of these enables. The
    // capture in the step that leaves the position is the one that stays.
    if (to_tag)
      unique case (tag_left)
        2'd3:    tag_first  <= word;
        2'd2:    tag_second <= word;
        default: tag_third  <= word[55:0];
      endcase
    if (step && real_last) begin
      ended_bad   <= beat_error;
      ended_short <= end_position < job.end_required;
    end
    if (step && finishing)
      ev_index <= !(short && job.short_drop) ? job.drop_index :
                  job.short_refused ? DROP_OPEN_CLEAR_POLICY : DROP_OPEN_MALFORMED;
  end

endmodule
