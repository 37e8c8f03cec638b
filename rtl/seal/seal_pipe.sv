// Seal pipeline: turns the seal store's frames into line frames.
// A fetch unit takes each descriptor ahead of its beats and gets the epoch
// state, key and sequence number while the previous frame still streams. The
// input side rewrites the headers into a direct queue, builds the security
// header and the cipher command, and feeds the realigned payload to the
// cipher. The output side drains the direct queue, the ciphertext and the tag
// in frame order through a byte packer onto the line transmit stream.
module seal_pipe
  import tse_pkg::*;
#(
  // cipher rounds with their state S-boxes in block RAM (gcm_core SBOX_RAM)
  parameter logic [14:1] SBOX_RAM = '0
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          transmit_enable,
  input  logic [47:0]   sender_id,
  input  logic [15:0]   sealed_port,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  frame_desc_t   desc,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  input  logic [3:0]    in_bytes,
  input  logic          in_error,

  output logic          seal_req_valid,
  input  logic          seal_req_ready,
  output logic [9:0]    seal_req_group,
  input  logic          seal_rsp_valid,
  input  logic [3:0]    seal_rsp_state,
  input  logic [255:0]  seal_rsp_key,
  input  logic [127:0]  seal_rsp_h,
  input  logic          seal_rsp_uncorrectable,

  output logic          seq_req_valid,
  input  logic          seq_req_ready,
  output logic [9:0]    seq_req_group,
  input  logic          seq_rsp_valid,
  input  logic [47:0]   seq_rsp_sequence,
  input  logic [11:0]   seq_rsp_index,
  input  logic [1:0]    seq_rsp_status,

  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [63:0]   tx_data,
  output logic          tx_last,
  output logic [3:0]    tx_bytes,
  output logic          tx_error,

  output logic          stat_valid,
  output logic [10:0]   stat_word,

  output logic          ev_valid,
  output logic [6:0]    ev_index,
  output logic          ev2_valid,
  output logic [6:0]    ev2_index
);

  localparam logic [1:0] JOB_CLEAR = 2'd0;
  localparam logic [1:0] JOB_SEAL  = 2'd1;
  localparam logic [1:0] JOB_DROP  = 2'd2;

  function automatic logic [15:0] be16(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [47:0] be48(logic [47:0] value);
    logic [47:0] bytes;
    for (int i = 0; i < 6; i++) bytes[8*i +: 8] = value[8*(5-i) +: 8];
    return bytes;
  endfunction

  function automatic logic [63:0] byte_mask(logic [3:0] count);
    logic [63:0] mask = '0;
    for (int i = 0; i < 8; i++) if (4'(i) < count) mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  // Ready and valid outputs are gated with rst itself, because a registered
  // valid still holds its old value in the first cycle of a reset.
  logic rst_delayed;
  logic alive;

  always_ff @(posedge clk) rst_delayed <= rst;
  assign alive = !rst && !rst_delayed;

  // ---------------------------------------------------------------------
  // Fetch unit

  typedef enum logic [2:0] {
    F_IDLE, F_EPOCH_REQ, F_EPOCH_WAIT, F_SEQ_REQ, F_SEQ_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         job_valid;
  logic [1:0]   job_kind;
  logic         job_vlan;
  logic [3:0]   job_ihl;
  logic [15:0]  job_ip_length;
  logic [12:0]  job_length;
  logic [9:0]   job_group;
  logic         job_slot;
  logic [255:0] job_key;
  logic [127:0] job_h;
  logic [47:0]  job_sequence;
  logic [11:0]  job_index;
  logic [6:0]   job_reason;
  logic [95:0]  job_outer;
  logic         job_taken;
  logic         job_cmd_done;
  logic         job_take;
  logic         job_release;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         slot_valid;

  assign desc_ready     = alive && fetch_state == F_IDLE && !job_valid;
  assign seal_req_valid = alive && fetch_state == F_EPOCH_REQ;
  assign seal_req_group = job_group;
  assign seq_req_valid  = alive && fetch_state == F_SEQ_REQ;
  assign seq_req_group  = job_group;
  assign slot_valid     = seal_rsp_state[2] ? seal_rsp_state[1] : seal_rsp_state[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state  <= F_IDLE;
      job_valid    <= 1'b0;
      job_taken    <= 1'b0;
      job_cmd_done <= 1'b0;
    end else begin
      if (job_take)              job_taken    <= 1'b1;
      if (cmd_valid && cmd_ready) job_cmd_done <= 1'b1;
      if (job_release) begin
        job_valid    <= 1'b0;
        job_taken    <= 1'b0;
        job_cmd_done <= 1'b0;
      end
      case (fetch_state)
        F_IDLE: if (desc_valid && desc_ready) begin
          job_kind      <= JOB_CLEAR;
          job_vlan      <= desc.vlan;
          job_ihl       <= desc.ihl;
          job_ip_length <= desc.ip_length;
          job_length    <= 13'(desc.ip_length - {10'd0, desc.ihl, 2'b00} - 16'd8);
          job_group     <= desc.group;
          job_outer     <= {desc.sequence_number, desc.sender};
          if (desc.action == ACT_SEAL) fetch_state <= F_EPOCH_REQ;
          else                         job_valid   <= 1'b1;
        end
        F_EPOCH_REQ: if (seal_req_valid && seal_req_ready) fetch_state <= F_EPOCH_WAIT;
        F_EPOCH_WAIT: if (seal_rsp_valid) begin
          job_slot <= seal_rsp_state[2];
          if (!transmit_enable || !seal_rsp_state[3] || !slot_valid) begin
            job_reason  <= DROP_SEAL_NO_EPOCH;
            job_kind    <= JOB_DROP;
            job_valid   <= 1'b1;
            fetch_state <= F_IDLE;
          end else if (seal_rsp_uncorrectable) begin
            job_reason  <= DROP_SEAL_ECC;
            job_kind    <= JOB_DROP;
            job_valid   <= 1'b1;
            fetch_state <= F_IDLE;
          end else begin
            fetch_state <= F_SEQ_REQ;
          end
        end
        F_SEQ_REQ: if (seq_req_valid && seq_req_ready) fetch_state <= F_SEQ_WAIT;
        F_SEQ_WAIT: if (seq_rsp_valid) begin
          job_valid    <= 1'b1;
          fetch_state  <= F_IDLE;
          if (seq_rsp_status == 2'd0) begin
            job_kind <= JOB_SEAL;
          end else begin
            job_reason <= (seq_rsp_status == 2'd1) ? DROP_SEAL_EXHAUSTED : DROP_SEAL_ECC;
            job_kind   <= JOB_DROP;
          end
        end
        default: fetch_state <= F_IDLE;
      endcase
    end
  end

  // The key, hash subkey and sequence number load in every cycle of their
  // wait, the last time with the response, so that the response valid does
  // not reach their 444 enables. Each group of about 32 bits takes its
  // enable from its own copy of the waiting flag.
  logic epoch_wait_next, sequence_wait_next;

  assign epoch_wait_next    = (fetch_state == F_EPOCH_REQ && seal_req_valid && seal_req_ready) ||
                              (fetch_state == F_EPOCH_WAIT && !seal_rsp_valid);
  assign sequence_wait_next = (fetch_state == F_SEQ_REQ && seq_req_valid && seq_req_ready) ||
                              (fetch_state == F_SEQ_WAIT && !seq_rsp_valid);

  for (genvar g = 0; g < 12; g++) begin : g_key_group
    logic waiting;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) waiting <= 1'b0;
      else     waiting <= epoch_wait_next;
    end

    if (g < 8) begin : g_key
      always_ff @(posedge clk) if (waiting) job_key[32*g +: 32] <= seal_rsp_key[32*g +: 32];
    end else begin : g_h
      always_ff @(posedge clk) if (waiting) job_h[32*(g-8) +: 32] <= seal_rsp_h[32*(g-8) +: 32];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_sequence_group
    logic waiting;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) waiting <= 1'b0;
      else     waiting <= sequence_wait_next;
    end

    if (g == 0) begin : g_sequence
      always_ff @(posedge clk) if (waiting) job_sequence <= seq_rsp_sequence;
    end else begin : g_index
      always_ff @(posedge clk) if (waiting) job_index <= seq_rsp_index;
    end
  end

  // ---------------------------------------------------------------------
  // Queues between the input and output sides

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        section_end;
    logic        error;
  } chunk_t;

  typedef struct packed {
    logic        seal;
    logic [12:0] length;
    logic [9:0]  group;
  } out_job_t;

  chunk_t   direct_entry;
  chunk_t   direct_head;
  logic     direct_push;
  logic     direct_pop;
  logic     direct_empty;
  logic     direct_full;
  out_job_t out_job_entry;
  out_job_t out_job_head;
  logic     out_job_push;
  logic     out_job_pop;
  logic     out_job_empty;
  logic     out_job_full;
  logic     error_push;
  logic     error_entry;
  logic     error_head;
  logic     error_pop;
  logic     error_empty;
  logic     error_full;

  classify_queue #(.WIDTH($bits(chunk_t)), .DEPTH(16)) u_direct (
    .clk, .rst,
    .push(direct_push), .push_data(direct_entry),
    .pop(direct_pop), .head(direct_head),
    .empty(direct_empty), .full(direct_full)
  );

  classify_queue #(.WIDTH($bits(out_job_t)), .DEPTH(16)) u_out_job (
    .clk, .rst,
    .push(out_job_push), .push_data(out_job_entry),
    .pop(out_job_pop), .head(out_job_head),
    .empty(out_job_empty), .full(out_job_full)
  );

  classify_queue #(.WIDTH(1), .DEPTH(16)) u_error (
    .clk, .rst,
    .push(error_push), .push_data(error_entry),
    .pop(error_pop), .head(error_head),
    .empty(error_empty), .full(error_full)
  );

  // ---------------------------------------------------------------------
  // Input side

  typedef enum logic [2:0] {
    I_IDLE, I_PASS, I_DISCARD, I_HEADER, I_PAYLOAD, I_FLUSH
  } input_state_t;

  input_state_t input_state;
  logic [3:0]   in_beat;
  logic [63:0]  prev;
  logic         beat;
  logic         vlan;
  logic [4:0]   job_l4_pos;
  logic         shift6;
  logic [3:0]   l4_beat;
  logic [3:0]   payload_beat;
  logic [12:0]  length;
  logic [9:0]   words;
  logic [9:0]   words_sent;
  logic [15:0]  ip_length_new;
  logic [15:0]  udp_length_new;
  logic [15:0]  checksum_delta;
  logic [1:0]   header_left;
  logic         gcm_in_valid;
  logic         gcm_in_ready;
  logic [63:0]  gcm_in_data;
  logic         payload_open;
  logic         cmd_pending;

  // the L4 header starts at byte 2 or 6 of a beat, and so do payload and ciphertext
  assign job_l4_pos   = 5'd3 + {4'd0, job_vlan} + {1'b0, job_ihl};
  assign beat         = in_valid && in_ready;
  assign payload_open = words_sent != words;

  // the cipher command leaves from the job register as soon as the job is
  // complete, so the keystream of a frame is ready before its header is read
  assign cmd_valid   = job_valid && job_kind == JOB_SEAL && !job_cmd_done;
  // A sealed frame pushes its link status into u_error when its input ends, and its tag pops it
  // much later. Sealing counts the sealed frames from their job to their tag, which is never
  // fewer than the entries, and a job waits while 16 are in flight so that no push finds the
  // queue full. The queue's own full flag would put the input beat on that path.
  logic [4:0] sealing;

  assign job_take    = input_state == I_IDLE && job_valid && !job_taken && header_left == '0 &&
                       !out_job_full && !sealing[4];
  assign job_release = job_taken && (job_kind != JOB_SEAL || job_cmd_done);

  assign out_job_push  = job_take && job_kind != JOB_DROP;
  assign out_job_entry.seal   = job_kind == JOB_SEAL;
  assign out_job_entry.length = job_length;
  assign out_job_entry.group  = job_group;

  always_comb begin
    in_ready = 1'b0;
    case (input_state)
      I_PASS, I_HEADER: in_ready = !direct_full;
      I_DISCARD:        in_ready = 1'b1;
      I_PAYLOAD:        in_ready = payload_open ? gcm_in_ready && !cmd_pending : 1'b1;
      default:          in_ready = 1'b0;
    endcase
    in_ready = in_ready && alive;
  end

  // header rewrites by halfword lane
  logic [63:0] rewritten;
  logic [15:0] checksum_old;

  always_comb begin
    rewritten    = in_data;
    checksum_old = be16(vlan ? in_data[47:32] : in_data[15:0]);
    for (int h = 0; h < 4; h++) begin
      if (in_beat == 4'd2 && 2'(h) == (vlan ? 2'd2 : 2'd0))
        rewritten[16*h +: 16] = be16(ip_length_new);
      if (in_beat == 4'd3 && 2'(h) == (vlan ? 2'd2 : 2'd0))
        rewritten[16*h +: 16] = be16(checksum_update(checksum_old, checksum_delta));
      if (!shift6) begin
        if (in_beat == l4_beat && h == 2)      rewritten[16*h +: 16] = be16(sealed_port);
        if (in_beat == l4_beat && h == 3)      rewritten[16*h +: 16] = be16(udp_length_new);
        if (in_beat == payload_beat && h == 0) rewritten[16*h +: 16] = '0;
      end else begin
        if (in_beat == payload_beat && h == 0) rewritten[16*h +: 16] = be16(sealed_port);
        if (in_beat == payload_beat && h == 1) rewritten[16*h +: 16] = be16(udp_length_new);
        if (in_beat == payload_beat && h == 2) rewritten[16*h +: 16] = '0;
      end
    end
  end

  // RFC 1624 eqn. 3 with the length terms folded in ahead. The end-around carry selects
  // between two sums formed side by side, to keep a second carry chain off the path into the
  // direct queue.
  function automatic logic [15:0] checksum_update(logic [15:0] old_sum, logic [15:0] delta);
    logic [16:0] sum  = {1'b0, ~old_sum} + {1'b0, delta};
    logic [15:0] sum1 = ~old_sum + delta + 16'd1;
    return ~(sum[16] ? sum1 : sum[15:0]);
  endfunction

  // payload words: the tail of one beat and the head of the next
  always_comb begin
    if (input_state == I_FLUSH) gcm_in_data = shift6 ? {48'd0, prev[63:48]} : {16'd0, prev[63:16]};
    else                        gcm_in_data = shift6 ? {in_data[47:0], prev[63:48]}
                                                     : {in_data[15:0], prev[63:16]};
  end

  assign gcm_in_valid = alive && !cmd_pending && payload_open &&
                        ((input_state == I_PAYLOAD && in_valid) || input_state == I_FLUSH);

  // direct queue: header beats, then the three security header words
  logic [63:0] job_secure [3];
  logic [63:0] secure_word [3];

  assign job_secure[0] = {job_outer[95:80], be16({4'd0, job_index}), be16({6'd0, job_group}),
                          job_slot, 7'd0, 8'd1};
  logic [47:0] sender_bytes;

  assign sender_bytes  = be48(sender_id);
  assign job_secure[1] = {sender_bytes[31:0], 32'd0};
  assign job_secure[2] = {be48(job_sequence), sender_bytes[47:32]};
  assign secure_word[1] = job_secure[1];

  always_comb begin
    direct_push              = 1'b0;
    direct_entry.data        = in_data;
    direct_entry.bytes       = in_bytes;
    direct_entry.section_end = in_last;
    direct_entry.error       = in_error;
    if (header_left != '0) begin
      direct_push              = !direct_full;
      direct_entry.data        = secure_word[2'd3 - header_left];
      direct_entry.bytes       = 4'd8;
      direct_entry.section_end = header_left == 2'd1;
      direct_entry.error       = 1'b0;
    end else if (input_state == I_PASS) begin
      direct_push  = beat;
    end else if (input_state == I_HEADER) begin
      direct_push  = beat;
      direct_entry.data        = rewritten;
      direct_entry.bytes       = 4'd8;
      direct_entry.section_end = 1'b0;
      direct_entry.error       = 1'b0;
      if (in_beat == payload_beat) begin
        direct_entry.data  = rewritten & (shift6 ? 64'h0000_FFFF_FFFF_FFFF : 64'h0000_0000_0000_FFFF);
        direct_entry.bytes = shift6 ? 4'd6 : 4'd2;
      end
    end
  end

  assign error_push  = beat && in_last && (input_state == I_HEADER || input_state == I_PAYLOAD);

  // a frame that the store already counted as uncorrectable is not counted again
  logic [6:0] drop_reason;

  logic drop_event;

  always_ff @(posedge clk) begin
    if (job_take) drop_reason <= job_reason;
    if (rst) drop_event <= 1'b0;
    else     drop_event <= beat && in_last && input_state == I_DISCARD && !in_error;
  end

  assign ev_valid = drop_event && alive;

  assign ev_index = drop_reason;
  assign error_entry = in_error;

  always_ff @(posedge clk) begin
    if (beat) prev <= in_data;
    if (job_take) begin
      secure_word[0] <= job_secure[0];
      secure_word[2] <= job_secure[2];
      vlan           <= job_vlan;
      shift6         <= job_l4_pos[0];
      l4_beat        <= job_l4_pos[4:1];
      payload_beat   <= job_l4_pos[4:1] + 4'd1;
      length         <= job_length;
      words          <= 10'((job_ip_length - {10'd0, job_ihl, 2'b00} - 16'd1) >> 3);
      ip_length_new  <= job_ip_length + 16'd40;
      udp_length_new <= job_ip_length - {10'd0, job_ihl, 2'b00} + 16'd40;
      checksum_delta <= fold(~job_ip_length, job_ip_length + 16'd40);
    end
    if (rst) begin
      input_state <= I_IDLE;
      in_beat     <= '0;
      words_sent  <= '0;
      header_left <= '0;
      cmd_pending <= 1'b0;
    end else begin
      if (job_take)                cmd_pending <= job_kind == JOB_SEAL && !job_cmd_done && !cmd_ready;
      else if (cmd_valid && cmd_ready) cmd_pending <= 1'b0;
      if (header_left != '0 && !direct_full) header_left <= header_left - 2'd1;
      if (gcm_in_valid && gcm_in_ready) words_sent <= words_sent + 10'd1;
      if (beat) in_beat <= in_last ? 4'd0 : (in_beat == 4'd15 ? 4'd15 : in_beat + 4'd1);
      case (input_state)
        I_IDLE: if (job_take) begin
          words_sent  <= '0;
          in_beat     <= '0;
          case (job_kind)
            JOB_CLEAR: input_state <= I_PASS;
            JOB_SEAL:  input_state <= I_HEADER;
            default:   input_state <= I_DISCARD;
          endcase
        end
        I_PASS, I_DISCARD: if (beat && in_last) input_state <= I_IDLE;
        I_HEADER: if (beat && in_beat == payload_beat) begin
          header_left <= 2'd3;
          if (!in_last)          input_state <= I_PAYLOAD;
          else if (length != '0) input_state <= I_FLUSH;
          else                   input_state <= I_IDLE;
        end
        I_PAYLOAD: if (beat && in_last) begin
          if (payload_open && !(gcm_in_valid && gcm_in_ready && words_sent + 10'd1 == words))
            input_state <= I_FLUSH;
          else
            input_state <= I_IDLE;
        end
        I_FLUSH: if (gcm_in_valid && gcm_in_ready) input_state <= I_IDLE;
        default: input_state <= I_IDLE;
      endcase
    end
  end

  function automatic logic [15:0] fold(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // cipher command
  logic [95:0]  cmd_iv;
  logic [383:0] cmd_aad;

  assign cmd_iv  = {be48(job_sequence), be48(sender_id)};
  assign cmd_aad = {72'd0, job_secure[2], job_secure[1], job_secure[0],
                    be16(job_ip_length - {10'd0, job_ihl, 2'b00} + 16'd40), be16(sealed_port),
                    job_outer[47:32], 8'd17, job_outer[79:48], job_outer[31:0]};

  // ---------------------------------------------------------------------
  // Cipher

  logic         gcm_out_valid;
  logic         gcm_out_ready;
  logic [63:0]  gcm_out_data;
  logic         gcm_tag_valid;
  logic         gcm_tag_ready;
  logic [127:0] gcm_tag;

  gcm_core #(.DECRYPT(1'b0), .SBOX_RAM(SBOX_RAM)) u_gcm (
    .clk, .rst,
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .cmd_key(job_key), .cmd_h(job_h), .cmd_iv(cmd_iv), .cmd_aad(cmd_aad),
    .cmd_length(job_length),
    .in_valid(gcm_in_valid), .in_ready(gcm_in_ready), .in_data(gcm_in_data),
    .out_valid(gcm_out_valid), .out_ready(gcm_out_ready), .out_data(gcm_out_data),
    .tag_valid(gcm_tag_valid), .tag_ready(gcm_tag_ready), .tag(gcm_tag)
  );

  // ---------------------------------------------------------------------
  // Output side

  typedef enum logic [1:0] {
    O_IDLE, O_DIRECT, O_CIPHER, O_TAG
  } output_state_t;

  output_state_t output_state;
  out_job_t      current;
  logic [63:0]   cipher_head;
  logic          cipher_push;
  logic          cipher_pop;
  logic          cipher_empty;
  logic          cipher_full;
  logic          tag_held;
  logic [127:0]  tag_value;
  logic          tag_done;
  logic [9:0]    cipher_left;
  logic          cipher_last;
  logic [3:0]    cipher_tail;
  logic          tag_half;
  logic          pack_valid;
  logic          pack_ready;
  logic [63:0]   pack_data;
  logic [3:0]    pack_bytes;
  logic          pack_end;
  logic          pack_error;
  logic          pack_take;

  // Ciphertext is drained into a queue of its own whatever the line does,
  // because the cipher hashes a word only as it leaves. Without the queue the
  // tag trails the last word by the GHASH latency, about 7 cycles a frame.
  classify_queue #(.WIDTH(64), .DEPTH(16)) u_cipher (
    .clk, .rst,
    .push(cipher_push), .push_data(gcm_out_data),
    .pop(cipher_pop), .head(cipher_head),
    .empty(cipher_empty), .full(cipher_full)
  );

  assign gcm_out_ready = alive && !cipher_full;
  assign cipher_push   = gcm_out_valid && gcm_out_ready;

  // The tag is taken into a register of our own, so that the packer's ready
  // does not reach into the cipher's tag and hash sum control. The register
  // loads in every cycle that it is empty, each quarter from its own copy of
  // the empty flag, to keep the handshake off its 128 enables.
  logic tag_take;

  assign gcm_tag_ready = alive && !tag_held;
  assign tag_take      = gcm_tag_valid && gcm_tag_ready;

  always_ff @(posedge clk) begin
    if (rst)           tag_held <= 1'b0;
    else if (tag_take) tag_held <= 1'b1;
    else if (tag_done) tag_held <= 1'b0;
  end

  for (genvar q = 0; q < 4; q++) begin : g_tag_quarter
    logic empty;

    (* keep *) always_ff @(posedge clk) begin
      if (rst)           empty <= 1'b1;
      else if (tag_take) empty <= 1'b0;
      else if (tag_done) empty <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (empty) tag_value[32*q +: 32] <= gcm_tag[32*q +: 32];
    end
  end

  // the next job is taken as the current frame ends, without an idle cycle
  assign out_job_pop  = (output_state == O_IDLE || (pack_take && pack_end)) && !out_job_empty;
  assign pack_take    = pack_valid && pack_ready;

  always_comb begin
    pack_valid    = 1'b0;
    pack_data     = direct_head.data;
    pack_bytes    = direct_head.bytes;
    pack_end      = direct_head.section_end && !current.seal;
    pack_error    = direct_head.error;
    direct_pop    = 1'b0;
    cipher_pop    = 1'b0;
    tag_done      = 1'b0;
    error_pop     = 1'b0;
    case (output_state)
      O_DIRECT: begin
        pack_valid = !direct_empty;
        direct_pop = pack_ready && !direct_empty;
      end
      O_CIPHER: begin
        pack_valid    = !cipher_empty;
        pack_data     = cipher_head;
        pack_bytes    = cipher_last ? cipher_tail : 4'd8;
        pack_end      = 1'b0;
        pack_error    = 1'b0;
        cipher_pop    = pack_ready && !cipher_empty;
      end
      O_TAG: begin
        pack_valid    = tag_held && (!tag_half || !error_empty);
        pack_data     = tag_half ? tag_value[127:64] : tag_value[63:0];
        pack_bytes    = 4'd8;
        pack_end      = tag_half;
        pack_error    = tag_half && error_head;
        tag_done      = tag_half && pack_ready && pack_valid;
        error_pop     = tag_done;
      end
      default: ;
    endcase
  end

  // the count falls a cycle after the tag, to keep the packer's ready off it
  logic tag_passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      sealing    <= '0;
      tag_passed <= 1'b0;
    end else begin
      tag_passed <= tag_done;
      sealing    <= sealing + 5'(job_take && job_kind == JOB_SEAL) - 5'(tag_passed);
    end
  end

  always_ff @(posedge clk) begin
    if (out_job_pop) begin
      current     <= out_job_head;
      cipher_tail <= {1'b0, out_job_head.length[2:0] - 3'd1} + 4'd1;
    end
    if (rst) begin
      output_state <= O_IDLE;
      cipher_left  <= '0;
      cipher_last  <= 1'b0;
      tag_half     <= 1'b0;
    end else begin
      case (output_state)
        O_IDLE: if (out_job_pop) output_state <= O_DIRECT;
        O_DIRECT: if (pack_take && direct_head.section_end) begin
          cipher_left <= 10'((current.length + 13'd7) >> 3);
          cipher_last <= current.length <= 13'd8;
          tag_half    <= 1'b0;
          if (!current.seal && out_job_pop) output_state <= O_DIRECT;
          else if (!current.seal)           output_state <= O_IDLE;
          else if (current.length == '0)    output_state <= O_TAG;
          else                             output_state <= O_CIPHER;
        end
        O_CIPHER: if (pack_take) begin
          cipher_left <= cipher_left - 10'd1;
          cipher_last <= cipher_left == 10'd2;
          if (cipher_last) output_state <= O_TAG;
        end
        O_TAG: if (pack_take) begin
          tag_half <= !tag_half;
          if (tag_half && out_job_pop) output_state <= O_DIRECT;
          else if (tag_half)           output_state <= O_IDLE;
        end
        default: output_state <= O_IDLE;
      endcase
    end
  end

  // frame counts
  logic frame_done;

  assign frame_done = pack_take && pack_end;

  logic frame_event;
  logic stat_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_event <= 1'b0;
      stat_event  <= 1'b0;
    end else begin
      frame_event <= frame_done && !pack_error;
      stat_event  <= frame_done && !pack_error && current.seal;
    end
    ev2_index <= current.seal ? COUNT_SEALED : COUNT_SEAL_CLEAR;
    stat_word <= {current.group, 1'b0};
  end

  assign ev2_valid  = frame_event && alive;
  assign stat_valid = stat_event && alive;

  // ---------------------------------------------------------------------
  // Byte packer, behind one chunk register

  logic         chunk_valid;
  logic [63:0]  chunk_data;
  logic [3:0]   chunk_bytes;
  logic         chunk_end;
  logic         chunk_error;
  logic         chunk_take;
  logic [63:0]  held;
  logic [2:0]   fill;
  logic         tail_valid;
  logic [63:0]  tail_data;
  logic [3:0]   tail_bytes;
  logic         tail_error;
  logic [127:0] merged;
  logic [4:0]   total;
  logic         out_free;
  logic         tx_held;

  assign out_free   = !tx_held || tx_ready;
  assign chunk_take = chunk_valid && out_free && !tail_valid;
  assign pack_ready = alive && (!chunk_valid || chunk_take);
  assign merged     = {64'd0, held} | ({64'd0, chunk_data} << {fill, 3'b000});
  assign total      = {2'd0, fill} + {1'b0, chunk_bytes};

  always_ff @(posedge clk) begin
    if (pack_take) begin
      chunk_data  <= pack_data & byte_mask(pack_bytes);
      chunk_bytes <= pack_bytes;
      chunk_end   <= pack_end;
      chunk_error <= pack_error;
    end
    if (rst)             chunk_valid <= 1'b0;
    else if (pack_take)  chunk_valid <= 1'b1;
    else if (chunk_take) chunk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_held    <= 1'b0;
      tail_valid <= 1'b0;
      fill       <= '0;
      held       <= '0;
    end else begin
      if (tx_held && tx_ready) tx_held <= 1'b0;
      if (tail_valid && out_free) begin
        tx_held    <= 1'b1;
        tx_data    <= tail_data;
        tx_bytes   <= tail_bytes;
        tx_last    <= 1'b1;
        tx_error   <= tail_error;
        tail_valid <= 1'b0;
      end else if (chunk_take) begin
        if (chunk_end) begin
          fill     <= '0;
          held     <= '0;
          tx_held  <= 1'b1;
          tx_data  <= merged[63:0];
          tx_error <= chunk_error && total <= 5'd8;
          if (total > 5'd8) begin
            tx_bytes   <= 4'd8;
            tx_last    <= 1'b0;
            tail_valid <= 1'b1;
            tail_data  <= merged[127:64];
            tail_bytes <= 4'(total - 5'd8);
            tail_error <= chunk_error;
          end else begin
            tx_bytes <= 4'(total);
            tx_last  <= 1'b1;
          end
        end else if (total >= 5'd8) begin
          tx_held  <= 1'b1;
          tx_data  <= merged[63:0];
          tx_bytes <= 4'd8;
          tx_last  <= 1'b0;
          tx_error <= 1'b0;
          held     <= merged[127:64];
          fill     <= 3'(total - 5'd8);
        end else begin
          held <= merged[63:0];
          fill <= 3'(total);
        end
      end
    end
  end

  assign tx_valid = tx_held && alive;

  logic unused;
  assign unused = &{1'b0, error_full, desc.drop, prev[15:0],
                    desc.drop_index, desc.sealed, desc.header_ok, desc.slot, desc.header_group,
                    desc.replay_index, desc.original_port, desc.sender, desc.sequence_number};

endmodule
