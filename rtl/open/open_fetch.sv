// Turns each classifier result into a job for the front stage. Sealed frames
// that pass the header check fetch their epoch state and key, and those with
// a usable key get their cipher command here, ahead of their data, so the
// fetch for one frame overlaps the streaming of the frame before it.
module open_fetch
  import tse_pkg::*;
  import open_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // classifier result and captured tuple of the same frame
  input  logic         res_valid,
  output logic         res_ready,
  input  frame_desc_t  res,
  input  logic         tuple_valid,
  output logic         tuple_pop,
  input  logic [127:0] tuple,

  // open side's malformed default
  input  logic [1:0]   malformed_action,

  // key_epoch open port
  output logic         open_req_valid,
  input  logic         open_req_ready,
  output logic [9:0]   open_req_group,
  output logic         open_req_slot,
  input  logic         open_rsp_valid,
  // The transmit enable and slot in the upper state bits belong to the seal side.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   open_rsp_state,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] open_rsp_key,
  input  logic [127:0] open_rsp_h,
  input  logic         open_rsp_uncorrectable,

  // gcm_core command
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [255:0] cmd_key,
  output logic [127:0] cmd_h,
  output logic [95:0]  cmd_iv,
  output logic [383:0] cmd_aad,
  output logic [12:0]  cmd_length,

  // job queue
  input  logic         job_full,
  output logic         job_push,
  output job_t         job
);

  typedef enum logic [2:0] {
    IDLE,
    ARITH,
    DECIDE,
    REQUEST,
    RESPONSE,
    COMMAND
  } state_t;

  state_t      state;
  frame_desc_t desc;
  logic [127:0] captured;

  logic [6:0]  udp_offset;
  logic [15:0] udp_length;
  logic [15:0] checksum_old;
  logic [16:0] checksum_sum;

  // layout sums, registered one cycle ahead of the job
  logic        lane6;
  logic [3:0]  header_last;
  logic [12:0] length;
  logic        length_ok;
  logic [13:0] out_length;
  logic [12:0] end_required;
  logic [16:0] datagram_end;
  logic [12:0] ip_end;
  logic [15:0] checksum_new;
  logic [15:0] ip_length_open;
  logic [15:0] udp_length_open;
  logic [13:0] out_padded;
  // kind and drop index are decided apart, in the job record below
  /* verilator lint_off UNUSEDSIGNAL */
  job_t        next_job;
  /* verilator lint_on UNUSEDSIGNAL */

  // layout arithmetic
  assign udp_offset   = 7'd14 + (desc.vlan ? 7'd4 : 7'd0) + {1'b0, desc.ihl, 2'b00};
  assign udp_length   = be16(captured[111:96]);

  // ~m + m' is the constant 0xFFD7 for m' = m - 40 (RFC 1624, eqn. 3)
  assign checksum_old = be16(captured[127:112]);
  assign checksum_sum = {1'b0, ~checksum_old} + 17'h0FFD7;

  // End of the IPv4 datagram in the frame. No frame is 8,191 bytes long,
  // so a larger end saturates there and still reads as short.
  assign datagram_end = 17'd14 + (desc.vlan ? 17'd4 : 17'd0) + 17'(desc.ip_length);

  always_ff @(posedge clk)
    if (state == ARITH) begin
      lane6           <= udp_offset[2];
      header_last     <= udp_offset[6:3] + 1'b1;
      length          <= 13'(udp_length - 16'd48);
      length_ok       <= udp_length >= 16'd48 && udp_length <= 16'(HOST_MAX_BYTES + 48);
      out_length      <= 14'(udp_offset) + 14'(udp_length) - 14'd40;
      end_required    <= 13'(udp_offset) + 13'(udp_length);
      ip_end          <= datagram_end[16:13] != '0 ? 13'h1FFF : datagram_end[12:0];
      checksum_new    <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
      ip_length_open  <= desc.ip_length - 16'(SEAL_OVERHEAD);
      udp_length_open <= udp_length - 16'(SEAL_OVERHEAD);
    end

  assign out_padded = out_length < 14'(MIN_FRAME_BYTES) ? 14'(MIN_FRAME_BYTES) : out_length;

  // A frame that the classifier answered before its end is checked against
  // its IPv4 total length when it ends, and then takes the malformed
  // default: a drop counts it as malformed, a seal as clear policy, a clear
  // passes it. A wrong checksum stays ahead of a seal default. A sealed
  // frame that is being opened cannot be passed in clear, so it is dropped
  // whatever the default. Under a clear default an early drop for fragment,
  // lookup or policy could still be overturned, so we carry that frame as a
  // held clear frame and drop it at its end only if it did not run short.
  logic malformed_drop;
  logic malformed_seal;
  logic checksum_drop;
  logic overturnable;
  logic held;

  assign malformed_drop = malformed_action != ACT_CLEAR && malformed_action != ACT_SEAL;
  assign malformed_seal = malformed_action == ACT_SEAL;
  assign checksum_drop  = desc.drop && desc.drop_index == DROP_OPEN_IP_CHECKSUM;
  assign overturnable   = desc.drop_index == DROP_OPEN_FRAGMENT || desc.drop_index == DROP_OPEN_MISS ||
                          desc.drop_index == DROP_OPEN_RULE || desc.drop_index == DROP_OPEN_CLEAR_POLICY;
  assign held           = desc.drop && overturnable && desc.ihl != '0 && malformed_action == ACT_CLEAR;

  always_comb begin
    next_job = '0;
    next_job.vlan           = desc.vlan;
    next_job.lane6          = lane6;
    next_job.header_last    = header_last;
    next_job.ip_length      = be16(ip_length_open);
    next_job.checksum       = be16(checksum_new);
    next_job.udp_length     = be16(udp_length_open);
    next_job.original_port  = be16(desc.original_port);
    next_job.words          = 10'((length + 13'd7) >> 3);
    next_job.tag_word       = length[12:3];
    next_job.tag_shift      = length[2:0];
    next_job.end_required   = desc.sealed ? end_required : ip_end;
    next_job.out_beats      = 10'((out_padded + 14'd7) >> 3);
    next_job.out_last_bytes = out_padded[2:0] - 3'd1;
    next_job.policy_ok      = desc.action == ACT_SEAL && desc.group == desc.header_group;
    next_job.short_drop     = desc.ihl != '0 &&
                              (malformed_drop || malformed_seal && !checksum_drop ||
                               desc.sealed && !desc.drop);
    next_job.short_refused  = malformed_seal;
    next_job.held           = held;
    next_job.replay_index   = desc.replay_index;
    next_job.group          = desc.header_group;
    next_job.sender         = desc.sender;
    next_job.sequence_number = desc.sequence_number;
  end

  assign res_ready = state == IDLE && res_valid && tuple_valid && !job_full && !job_push;
  assign tuple_pop = res_ready;

  // State flags for the wide captures, one copy per eighth of each. The
  // result and tuple are loaded in every idle cycle, so the last load is
  // the one taken by res_ready, and the ready itself enables nothing wide.
  // Every return to IDLE pushes a job, and res_ready waits for the push to
  // pass, so idle may rise a cycle late.
  localparam int COPIES = 8;

  logic [COPIES-1:0] idle;
  logic [COPIES-1:0] deciding;
  logic [COPIES-1:0] waiting;

  for (genvar q = 0; q < COPIES; q++) begin : g_capture
    localparam int DESC      = ($bits(frame_desc_t) + COPIES - 1) / COPIES;
    localparam int DESC_LOW  = q * DESC;
    localparam int DESC_HIGH = (q == COPIES - 1 ? $bits(frame_desc_t) : DESC_LOW + DESC) - 1;

    (* keep *) logic idle_copy;
    (* keep *) logic deciding_copy;
    (* keep *) logic waiting_copy;

    (* keep *) always_ff @(posedge clk)
      if (rst) begin
        idle_copy     <= 1'b1;
        deciding_copy <= 1'b0;
        waiting_copy  <= 1'b0;
      end else begin
        if (res_ready)     idle_copy <= 1'b0;
        else if (job_push) idle_copy <= 1'b1;
        deciding_copy <= state == ARITH;
        if (state == REQUEST && open_req_ready)  waiting_copy <= 1'b1;
        if (state == RESPONSE && open_rsp_valid) waiting_copy <= 1'b0;
      end

    assign idle[q]     = idle_copy;
    assign deciding[q] = deciding_copy;
    assign waiting[q]  = waiting_copy;

    always_ff @(posedge clk)
      if (idle[q]) begin
        desc[DESC_HIGH:DESC_LOW] <= res[DESC_HIGH:DESC_LOW];
        captured[16*q +: 16]     <= tuple[16*q +: 16];
      end

    // key copy and cipher command
    always_ff @(posedge clk)
      if (waiting[q] && open_rsp_valid) begin
        cmd_key[32*q +: 32] <= open_rsp_key[32*q +: 32];
        cmd_h[16*q +: 16]   <= open_rsp_h[16*q +: 16];
      end
  end

  // job record, without reset
  localparam int JOB_BODY = $bits(job_t) - 9;
  localparam int JOB_PART = (JOB_BODY + COPIES - 1) / COPIES;

  logic epoch_ok;

  assign epoch_ok = desc.slot ? open_rsp_state[1] : open_rsp_state[0];

  for (genvar q = 0; q < COPIES; q++) begin : g_job
    localparam int LOW  = q * JOB_PART;
    localparam int HIGH = (q == COPIES - 1 ? JOB_BODY : LOW + JOB_PART) - 1;

    always_ff @(posedge clk)
      if (deciding[q]) job[HIGH:LOW] <= next_job[HIGH:LOW];
  end

  always_ff @(posedge clk)
    if (deciding[0]) begin
      job.drop_index <= '0;
      if (desc.drop && !held) begin
        job.kind       <= JOB_DROP;
        job.drop_index <= desc.drop_index;
      end else if (!desc.sealed || held) begin
        job.kind       <= JOB_CLEAR;
        job.drop_index <= desc.drop_index;
      end else if (!desc.header_ok || !length_ok) begin
        job.kind       <= JOB_DROP;
        job.drop_index <= DROP_OPEN_BAD_HEADER;
      end else begin
        job.kind <= JOB_OPEN;
      end
    end else if (waiting[0] && open_rsp_valid) begin
      if (!epoch_ok) begin
        job.kind       <= JOB_DROP;
        job.drop_index <= DROP_OPEN_NO_EPOCH;
      end else if (open_rsp_uncorrectable) begin
        job.kind       <= JOB_DROP;
        job.drop_index <= DROP_OPEN_ECC;
      end
    end

  // per-frame sequence
  always_ff @(posedge clk)
    if (rst) begin
      state          <= IDLE;
      open_req_valid <= 1'b0;
      cmd_valid      <= 1'b0;
      job_push       <= 1'b0;
    end else begin
      job_push <= 1'b0;
      case (state)
        IDLE:
          if (res_ready) state <= ARITH;

        ARITH:
          state <= DECIDE;

        DECIDE:
          if (desc.drop || !desc.sealed || !desc.header_ok || !length_ok) begin
            job_push <= 1'b1;
            state    <= IDLE;
          end else begin
            open_req_valid <= 1'b1;
            state          <= REQUEST;
          end

        REQUEST:
          if (open_req_ready) begin
            open_req_valid <= 1'b0;
            state          <= RESPONSE;
          end

        RESPONSE:
          if (open_rsp_valid) begin
            if (!epoch_ok || open_rsp_uncorrectable) begin
              job_push <= 1'b1;
              state    <= IDLE;
            end else begin
              cmd_valid <= 1'b1;
              state     <= COMMAND;
            end
          end

        COMMAND:
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            job_push  <= 1'b1;
            state     <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  assign open_req_group = desc.header_group;
  assign open_req_slot  = desc.slot;
  assign cmd_iv         = {be48(desc.sequence_number), be48(desc.sender)};
  assign cmd_length     = length;
  assign cmd_aad = {
    72'd0,
    be48(desc.sequence_number), be48(desc.sender), 32'd0,
    be16(desc.original_port), be16({4'd0, desc.replay_index}), be16({6'd0, desc.header_group}),
    {desc.slot, 7'd0}, 8'h01,
    captured[111:64],
    8'd17,
    captured[63:0]
  };

endmodule
