// Header parser and classifier of one direction.
// The parser watches the tapped stream and picks the Ethernet, IPv4, UDP/TCP
// and (open side) security header fields out of two realigned views of the
// beats, one aligned to the IPv4 header and one to the L4 header. As soon as
// the lookup key is complete it enters a fixed-latency lookup pipeline (CRC-32
// hash, two reads of the table, SECDED, compare), and once every header is in
// the parsed fields are queued. A final stage pairs the two queues in frame
// order and applies classes, defaults and the side's drop rules.
module classifier
  import tse_pkg::*;
#(
  parameter bit OPEN_SIDE = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              s_valid,
  input  logic              s_ready,
  input  logic [63:0]       s_data,
  input  logic              s_last,
  input  logic [3:0]        s_bytes,
  input  logic              s_error,
  output logic              tap_ready,

  input  logic [15:0]       sealed_port,
  input  logic [4:0]        field_mask,
  input  logic [3:0][11:0]  default_action,

  input  logic              tbl_valid,
  input  logic              tbl_write,
  input  logic [8:0]        tbl_row,
  input  logic [103:0]      tbl_key,
  input  logic [12:0]       tbl_entry,
  output logic              tbl_done,
  output logic [103:0]      tbl_rd_key,
  output logic [12:0]       tbl_rd_entry,
  output logic              tbl_rd_uncorrectable,

  output logic              res_valid,
  input  logic              res_ready,
  output frame_desc_t       res,

  output logic              ev_valid,
  output logic [6:0]        ev_index
);

  localparam logic [1:0] CLASS_LOOKUP    = 2'd0;
  localparam logic [1:0] CLASS_NONIP     = 2'd1;
  localparam logic [1:0] CLASS_MALFORMED = 2'd2;
  localparam logic [1:0] CLASS_FRAGMENT  = 2'd3;

  localparam int QUEUE_DEPTH = 16;

  function automatic logic [15:0] be16(logic [15:0] bytes);
    return {bytes[7:0], bytes[15:8]};
  endfunction

  function automatic logic [47:0] be48(logic [47:0] bytes);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value[8*(5-i) +: 8] = bytes[8*i +: 8];
    return value;
  endfunction

  function automatic logic [31:0] crc32(logic [103:0] key);
    logic [31:0] c = '1;
    for (int i = 0; i < 104; i++)
      c = (c >> 1) ^ ((c[0] ^ key[i]) ? 32'hEDB8_8320 : 32'h0);
    return ~c;
  endfunction

  // key bits that feed CRC bit j, so that each bit becomes one balanced XOR tree
  function automatic logic [103:0] crc_column(logic [4:0] j);
    logic [103:0] column = '0;
    for (int i = 0; i < 104; i++) begin
      logic [31:0] flipped = crc32(104'(1) << i) ^ crc32('0);
      column[i] = flipped[j];
    end
    return column;
  endfunction

  // IPv4 header membership of halfword h, indexed by {index, vlan, ihl, ihl_known}
  function automatic logic [1023:0] header_halfwords(int h);
    logic [1023:0] member = '0;
    for (int entry = 0; entry < 1024; entry++) begin
      int at     = (entry >> 6) & 15;
      int start  = (at == 1 || ((entry >> 5) & 1) == 0) ? 14 : 18;
      int words  = (entry >> 1) & 15;
      int offset = 8 * at + 2 * h;
      member[entry] = offset >= start &&
                      (offset < start + 20 || ((entry & 1) == 1 && offset < start + 4 * words));
    end
    return member;
  endfunction

  // Ready and valid outputs are gated with rst itself, because a registered
  // valid still holds its old value in the first cycle of a reset.
  logic rst_delayed;
  logic alive;

  always_ff @(posedge clk) rst_delayed <= rst;
  assign alive = !rst && !rst_delayed;

  // ---------------------------------------------------------------------
  // Beat accounting

  logic       beat;
  logic       first;
  logic       in_frame;
  logic       ended;
  logic [3:0] index;
  logic [6:0] seen;
  logic [7:0] seen_next;

  assign beat  = s_valid && s_ready;
  assign first = beat && !in_frame;
  assign seen_next = (in_frame ? {1'b0, seen} : 8'd0) + {4'd0, s_bytes};

  // ---------------------------------------------------------------------
  // Field capture

  logic [63:0] prev;
  logic [15:0] tpid;
  logic [15:0] inner_type;
  logic        vlan;
  logic [63:0] ip_word0;
  logic [63:0] ip_word1;
  logic [31:0] ip_dst;
  logic [63:0] l4_word [4];

  logic [63:0] ip_view;
  logic [63:0] l4_view;
  logic [4:0]  l4_pos;
  logic [3:0]  ip_index;
  logic [3:0]  l4_index;
  logic        ip_at;
  logic        l4_at;
  logic [6:0]  l3_start;
  logic        ihl_known;

  assign l3_start  = vlan ? 7'd18 : 7'd14;
  // seen > l3_start, written out so that it maps to LUTs and not a carry chain
  assign ihl_known = seen[6:5] != '0 || (vlan ? seen[4] && (seen[3:2] != '0 || seen[1:0] == 2'b11)
                                              : seen[4] || seen[3:0] == 4'hF);

  // the IPv4 header starts at byte 2 or 6 of a beat, and so does L4
  // the L4 geometry is registered a cycle after the IHL arrives; its first
  // use is at least one beat later
  logic       ip_word0_seen;
  logic       geometry_valid;
  logic [6:0] need_options;
  logic [6:0] need_ports;
  logic [6:0] need_secure_port;
  logic [6:0] need_secure;

  always_ff @(posedge clk) begin
    l4_pos           <= 5'd3 + {4'd0, vlan} + {1'b0, ip_word0[3:0]};
    need_options     <= l3_start + {1'b0, ip_word0[3:0], 2'b00};
    need_ports       <= l3_start + {1'b0, ip_word0[3:0], 2'b00} + 7'd8;
    need_secure_port <= l3_start + {1'b0, ip_word0[3:0], 2'b00} + 7'd16;
    need_secure      <= l3_start + {1'b0, ip_word0[3:0], 2'b00} + 7'd32;
    if (rst || first) ip_word0_seen <= 1'b0;
    else if (beat && ip_at && ip_index == 4'd0) ip_word0_seen <= 1'b1;
    geometry_valid <= ip_word0_seen && !first;
  end

  assign ip_view  = vlan ? {s_data[15:0], prev[63:16]} : {s_data[47:0], prev[63:48]};
  assign l4_view  = l4_pos[0] ? {s_data[47:0], prev[63:48]} : {s_data[15:0], prev[63:16]};
  assign ip_index = index - 4'd2 - {3'd0, vlan};
  assign l4_index = index - 4'd1 - l4_pos[4:1];
  assign ip_at    = index >= 4'd2 + {3'd0, vlan};
  assign l4_at    = geometry_valid && {1'b0, index} >= 5'd1 + {1'b0, l4_pos[4:1]};

  always_ff @(posedge clk) begin
    if (beat) begin
      prev <= s_data;
      if (index == 4'd1) begin
        tpid <= {s_data[39:32], s_data[47:40]};
        vlan <= {s_data[39:32], s_data[47:40]} == 16'h8100;
      end
      if (index == 4'd2) inner_type <= {s_data[7:0], s_data[15:8]};
      if (ip_at && ip_index == 4'd0) ip_word0 <= ip_view;
      if (ip_at && ip_index == 4'd1) ip_word1 <= ip_view;
      // the destination address is complete one beat before its aligned word with a tag
      if (index == 4'd4) ip_dst <= vlan ? s_data[47:16] : ip_view[31:0];
      for (int w = 0; w < 4; w++)
        if (l4_at && l4_index == 4'(w)) l4_word[w] <= l4_view;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      ended    <= 1'b1;
      index    <= '0;
      seen     <= '0;
    end else if (beat) begin
      in_frame <= !s_last;
      ended    <= s_last;
      index    <= s_last ? 4'd0 : (index == 4'd15) ? 4'd15 : index + 4'd1;
      seen     <= seen_next[7] ? 7'd127 : seen_next[6:0];
    end
  end

  // ---------------------------------------------------------------------
  // Header checksum, open side

  logic        csum_settled;
  logic        csum_good;

  if (OPEN_SIDE) begin : g_checksum
    logic [63:0] header_beat;
    logic [3:0]  header_mask;
    logic        header_valid;
    logic [17:0] beat_sum;
    logic [17:0] part;
    logic        part_valid;
    logic        header_first;
    logic        part_first;
    logic        total_fresh;
    logic [20:0] total;
    logic [16:0] folded;
    logic [3:0]  in_header;

    // Each halfword's membership of the IPv4 header is a table over the beat
    // index, the tag, the IHL and whether it is known, so that no carry chain
    // sits between the beat index and the checksum stage. The header starts on
    // an even byte, so whole halfwords of each beat are summed, and the tag
    // decision is still in flight on beat 1.
    for (genvar h = 0; h < 4; h++) begin : g_halfword
      localparam logic [1023:0] MEMBER = header_halfwords(h);
      assign in_header[h] = MEMBER[{index, vlan, ip_word0[3:0], ihl_known}] &&
                            !(index == 4'd1 && {s_data[39:32], s_data[47:40]} == 16'h8100);
    end

    always_comb begin
      beat_sum = '0;
      for (int h = 0; h < 4; h++) beat_sum += header_mask[h] ? {2'b00, be16(header_beat[16*h +: 16])} : '0;
    end

    // Halfwords and their mask, the masked sum, then the running total, one
    // stage each. The mask is applied in the sum, because as a clear on the
    // beat register it reached the flip-flops' reset pins. A frame's first
    // beat travels down the same stages as a mark, and the total restarts
    // where the mark reaches it, so that the halfwords of the frame before,
    // still in the stages when the next frame starts, go into the total of
    // their own frame and never into the next one's.
    always_ff @(posedge clk) begin
      header_beat <= s_data;
      header_mask <= in_header;
      part      <= beat_sum;
      csum_good <= folded == 17'h0FFFF || folded == 17'h1FFFE;
      if (rst) begin
        header_valid <= 1'b0;
        header_first <= 1'b0;
        part_valid   <= 1'b0;
        part_first   <= 1'b0;
        total_fresh  <= 1'b0;
        total        <= '0;
      end else begin
        header_valid <= beat && in_header != '0;
        header_first <= first;
        part_valid   <= header_valid;
        part_first   <= header_first;
        total_fresh  <= part_valid;
        total        <= (part_first ? 21'd0 : total) + (part_valid ? {3'd0, part} : 21'd0);
      end
    end

    // the sum is -0 exactly when it is a non-zero multiple of 0xFFFF
    assign folded       = {12'd0, total[20:16]} + {1'b0, total[15:0]};
    assign csum_settled = !header_valid && !part_valid && !total_fresh;
  end else begin : g_no_checksum
    assign csum_good    = 1'b1;
    assign csum_settled = 1'b1;
  end

  // ---------------------------------------------------------------------
  // Progress of the current frame

  logic [15:0] ether_type;
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [15:0] total_length;
  logic [15:0] fragment_field;
  logic [7:0]  protocol;
  logic [15:0] udp_dport;
  logic [15:0] udp_length;
  logic        is_udp;
  logic        has_ports;
  logic        fragment;
  logic        ip_fit;
  logic        have_eth;
  logic        have_tag;
  logic        have_ip;
  logic        have_options;
  logic        have_ports;
  logic        have_secure_port;
  logic        have_secure;
  logic        sealed_candidate;
  logic        key_ready;
  logic        headers_done;
  logic        real_lookup;

  assign ether_type     = vlan ? inner_type : tpid;
  assign version        = ip_word0[7:4];
  assign ihl            = ip_word0[3:0];
  assign total_length   = be16(ip_word0[31:16]);
  assign fragment_field = be16(ip_word0[63:48]);
  assign protocol       = ip_word1[15:8];
  assign udp_dport      = be16(l4_word[0][31:16]);
  assign udp_length     = be16(l4_word[0][47:32]);
  assign is_udp         = protocol == 8'd17;
  assign has_ports      = is_udp || protocol == 8'd6;
  assign fragment       = fragment_field[13] || fragment_field[12:0] != '0;
  assign ip_fit         = version == 4'd4 && ihl >= 4'd5;

  assign have_eth         = seen >= 7'd14;
  assign have_tag         = seen >= 7'd18;
  assign have_ip          = seen >= (vlan ? 7'd38 : 7'd34);
  assign have_options     = seen >= need_options;
  assign have_ports       = seen >= need_ports;
  assign have_secure_port = seen >= need_secure_port;
  assign have_secure      = seen >= need_secure;
  assign sealed_candidate = OPEN_SIDE && is_udp && udp_dport == sealed_port;

  always_comb begin
    key_ready    = 1'b0;
    headers_done = 1'b0;
    real_lookup  = 1'b0;
    if (!have_eth || (vlan && !have_tag)) begin
      key_ready    = 1'b0;
    end else if (ether_type != 16'h0800) begin
      key_ready    = 1'b1;
      headers_done = 1'b1;
    end else if (!have_ip) begin
      key_ready    = 1'b0;
    end else if (!ip_fit) begin
      key_ready    = 1'b1;
      headers_done = 1'b1;
    end else if (!has_ports || fragment) begin
      key_ready    = 1'b1;
      headers_done = have_options;
      real_lookup  = !fragment;
    end else begin
      key_ready    = have_ports && (!sealed_candidate || have_secure_port);
      headers_done = sealed_candidate ? have_secure : have_ports;
      real_lookup  = key_ready;
    end
  end

  logic lookup_fired;
  logic done_fired;
  logic lookup_fire;
  logic done_fire;
  logic done_cond;

  assign done_cond   = (ended || headers_done) && csum_settled;
  assign lookup_fire = !lookup_fired && (ended || key_ready);
  assign done_fire   = !done_fired && done_cond;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_fired <= 1'b1;
      done_fired   <= 1'b1;
    end else if (first) begin
      lookup_fired <= 1'b0;
      done_fired   <= 1'b0;
    end else begin
      if (lookup_fire) lookup_fired <= 1'b1;
      if (done_fire)   done_fired   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Class of the frame once its headers are in

  logic [1:0]  frame_class;
  logic [15:0] payload_length;
  logic        length_short;
  logic        length_short_l4;
  logic        datagram_long;
  logic [7:0]  datagram_end;

  // length arithmetic runs a cycle behind the IPv4 header, which is always at
  // least one beat ahead of the first check that needs it
  always_ff @(posedge clk) begin
    payload_length  <= total_length - {10'd0, ihl, 2'b00};
    length_short    <= total_length < {10'd0, ihl, 2'b00};
    length_short_l4 <= total_length < {10'd0, ihl, 2'b00} + 16'd8;
    datagram_long   <= total_length[15:7] != '0;
    datagram_end    <= {1'b0, l3_start} + {1'b0, total_length[6:0]};
  end

  always_comb begin
    if (!have_eth || (vlan && !have_tag))
      frame_class = CLASS_MALFORMED;
    else if (ether_type != 16'h0800)
      frame_class = CLASS_NONIP;
    else if (!have_ip || !ip_fit || !have_options || length_short)
      frame_class = CLASS_MALFORMED;
    else if (ended && seen != 7'd127 && (datagram_long || datagram_end > {1'b0, seen}))
      frame_class = CLASS_MALFORMED;
    else if (fragment)
      frame_class = CLASS_FRAGMENT;
    else if (has_ports && (!have_ports || length_short_l4 || (is_udp && udp_length != payload_length)))
      frame_class = CLASS_MALFORMED;
    else
      frame_class = CLASS_LOOKUP;
  end

  // ---------------------------------------------------------------------
  // Parsed-field queue

  typedef struct packed {
    logic [1:0]  frame_class;
    logic        is_udp;
    logic        checksum_bad;
    logic        vlan;
    logic [3:0]  ihl;
    logic [15:0] ip_length;
    logic        sealed;
    logic        header_ok;
    logic        slot;
    logic [9:0]  header_group;
    logic [11:0] replay_index;
    logic [15:0] original_port;
    logic [47:0] sender;
    logic [47:0] sequence_number;
  } parsed_t;

  parsed_t parsed;
  parsed_t parsed_head;
  logic    parsed_empty;
  logic    parsed_full;
  logic    final_fire;

  always_comb begin
    parsed              = '0;
    parsed.frame_class  = frame_class;
    parsed.is_udp       = is_udp;
    parsed.checksum_bad = OPEN_SIDE && ether_type == 16'h0800 && have_ip && ip_fit &&
                          have_options && !csum_good;
    parsed.vlan         = vlan;
    parsed.ip_length    = total_length;
    if (frame_class == CLASS_LOOKUP || frame_class == CLASS_FRAGMENT) parsed.ihl = ihl;
    if (!OPEN_SIDE) begin
      // the seal side has no security header, so these members carry the
      // outer addresses and ports that the pipeline needs for its AAD early
      parsed.sender          = {l4_word[0][15:0], ip_word1[63:32]};
      parsed.sequence_number = {l4_word[0][31:16], ip_dst};
    end else begin
      parsed.sealed        = frame_class == CLASS_LOOKUP && sealed_candidate;
      parsed.header_ok     = have_secure && l4_word[1][7:0] == 8'd1 && l4_word[1][14:8] == '0 &&
                             l4_word[1][23:18] == '0 && l4_word[1][39:36] == '0 &&
                             l4_word[2][31:0] == '0 && l4_word[0][63:48] == '0 &&
                             udp_length >= 16'd48;
      parsed.slot          = l4_word[1][15];
      parsed.header_group  = 10'(be16(l4_word[1][31:16]));
      parsed.replay_index  = 12'(be16(l4_word[1][47:32]));
      parsed.original_port = be16(l4_word[1][63:48]);
      parsed.sender        = be48({l4_word[3][15:0], l4_word[2][63:32]});
      parsed.sequence_number = be48(l4_word[3][63:16]);
    end
  end

  classify_queue #(.WIDTH($bits(parsed_t)), .DEPTH(QUEUE_DEPTH), .REGISTERED_HEAD(1'b1)) u_parsed (
    .clk, .rst,
    .push(done_fire), .push_data(parsed),
    .pop(final_fire), .head(parsed_head),
    .empty(parsed_empty), .full(parsed_full)
  );

  // ---------------------------------------------------------------------
  // Lookup pipeline

  logic [103:0] key;
  logic [31:0]  key_hash;

  always_comb begin
    key = '0;
    if (field_mask[0]) key[31:0]  = ip_word1[63:32];
    if (field_mask[1]) key[63:32] = ip_dst;
    if (field_mask[2]) key[71:64] = protocol;
    if (has_ports) begin
      if (field_mask[3]) key[87:72] = l4_word[0][15:0];
      if (field_mask[4]) key[103:88] = sealed_candidate ? l4_word[1][63:48] : l4_word[0][31:16];
    end
  end

  localparam logic [31:0] CRC_OF_ZERO = crc32('0);

  for (genvar j = 0; j < 32; j++) begin : g_hash
    localparam logic [103:0] COLUMN = crc_column(5'(j));
    assign key_hash[j] = CRC_OF_ZERO[j] ^ (^(key & COLUMN));
  end

  logic [6:1]   stage_valid;
  logic [6:1]   stage_real;
  logic [103:0] stage_key [1:5];
  logic [8:0]   second_row [1:2];
  logic [8:0]   first_row;

  always_ff @(posedge clk) first_row <= key_hash[8:0];

  always_ff @(posedge clk) begin
    stage_key[1]  <= key;
    second_row[1] <= key_hash[24:16];
    second_row[2] <= second_row[1];
    for (int s = 2; s <= 5; s++) stage_key[s] <= stage_key[s-1];
    if (rst) begin
      stage_valid <= '0;
      stage_real  <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], lookup_fire};
      stage_real  <= {stage_real[5:1], lookup_fire && real_lookup};
    end
  end

  // table rows: {code of word 1, code of word 0}, data {valid, action, group, key}
  logic          ram_we;
  logic [8:0]    ram_waddr;
  logic [143:0]  ram_wdata;
  logic          ram_re;
  logic [8:0]    ram_raddr;
  logic [143:0]  ram_rdata;
  logic [127:0]  write_row;
  logic [127:0]  stored_row;
  logic [127:0]  decoded_row;
  logic [6:0]    syndrome [2];
  logic [1:0]    parity_odd;
  logic [1:0]    word_uncorrectable;
  logic [1:0]    word_corrected;

  localparam logic [6:0] MAX_POSITION = 7'(secded_pkg::position(63));

  // the output register keeps the slow block RAM clock-to-out away from SECDED
  ram_sdp #(.WIDTH(144), .DEPTH(512), .OUTREG(1'b1)) u_table (
    .clk,
    .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  for (genvar w = 0; w < 2; w++) begin : g_ecc
    secded_encode #(.DATA_WIDTH(64)) u_encode (
      .data(write_row[64*w +: 64]), .code(ram_wdata[72*w +: 72])
    );
    // A decoder behind the block RAM is too slow, so the stored word and its
    // syndrome are registered here, and the word is corrected and classified
    // in the next cycle.
    logic [71:0] recoded;
    logic        unused_code;

    assign unused_code = &{1'b0, recoded[71], recoded[63:0]};

    secded_encode #(.DATA_WIDTH(64)) u_recode (.data(ram_rdata[72*w +: 64]), .code(recoded));

    always_ff @(posedge clk) begin
      stored_row[64*w +: 64] <= ram_rdata[72*w +: 64];
      syndrome[w]            <= ram_rdata[72*w+64 +: 7] ^ recoded[70:64];
      parity_odd[w]          <= ^ram_rdata[72*w +: 72];
    end

    for (genvar k = 0; k < 64; k++) begin : g_correct
      localparam logic [6:0] POSITION = 7'(secded_pkg::position(k));
      assign decoded_row[64*w + k] = stored_row[64*w + k] ^ (parity_odd[w] && syndrome[w] == POSITION);
    end

    assign word_uncorrectable[w] = parity_odd[w] ? syndrome[w] > MAX_POSITION : syndrome[w] != '0;
    assign word_corrected[w]     = parity_odd[w] && syndrome[w] <= MAX_POSITION;
  end

  // host access
  logic         host_busy;
  logic         host_write;
  logic         host_read_wait;
  logic [8:0]   host_row;
  logic [103:0] host_key;
  logic [12:0]  host_entry;
  logic         host_read_issue;
  logic         port_taken;
  logic         host_done;

  assign port_taken      = (stage_valid[1] && stage_real[1]) || (stage_valid[2] && stage_real[2]);
  assign host_read_issue = host_read_wait && !port_taken;

  assign write_row = {11'd0, host_entry, host_key};
  assign ram_we    = !rst && host_busy && host_write;
  assign ram_waddr = host_row;
  assign ram_re    = port_taken || host_read_issue;
  always_comb begin
    if (stage_valid[1] && stage_real[1]) ram_raddr = first_row;
    else if (stage_valid[2] && stage_real[2]) ram_raddr = second_row[2];
    else ram_raddr = host_row;
  end

  // decoded row, one cycle after the read data
  logic [2:0]   read_owner;       // {host, row 2, row 1} of the read in flight
  logic [2:0]   output_owner;
  logic [2:0]   decoded_owner;
  logic         decoded_uncorrectable;
  logic         decoded_corrected;

  assign decoded_uncorrectable = |word_uncorrectable;
  assign decoded_corrected     = |word_corrected && !decoded_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner    <= '0;
      output_owner  <= '0;
      decoded_owner <= '0;
    end else begin
      read_owner    <= {host_read_issue, stage_valid[2] && stage_real[2],
                        stage_valid[1] && stage_real[1]};
      output_owner  <= read_owner;
      decoded_owner <= output_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy      <= 1'b0;
      host_read_wait <= 1'b0;
      host_done      <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (!host_busy && tbl_valid) begin
        host_busy      <= 1'b1;
        host_read_wait <= !tbl_write;
      end
      if (host_busy && host_write) begin
        host_busy <= 1'b0;
        host_done <= 1'b1;
      end
      if (host_read_issue) host_read_wait <= 1'b0;
      if (decoded_owner[2]) begin
        host_busy <= 1'b0;
        host_done <= 1'b1;
      end
    end
  end

  assign tbl_done = host_done && alive;

  always_ff @(posedge clk) begin
    if (!host_busy && tbl_valid) begin
      host_write <= tbl_write;
      host_row   <= tbl_row;
      host_key   <= tbl_key;
      host_entry <= tbl_entry;
    end
    if (decoded_owner[2]) begin
      tbl_rd_key           <= decoded_row[103:0];
      tbl_rd_entry         <= decoded_row[116:104];
      tbl_rd_uncorrectable <= decoded_uncorrectable;
    end
  end

  logic corrected_event;

  always_ff @(posedge clk) begin
    if (rst) corrected_event <= 1'b0;
    else     corrected_event <= |decoded_owner && decoded_corrected;
  end

  assign ev_valid = corrected_event && alive;

  assign ev_index = COUNT_ECC_CORRECTED;

  // compare, first row at stage 4 and second at stage 5
  typedef struct packed {
    logic        hit;
    logic [12:0] entry;
  } lookup_t;

  lookup_t row1_match;
  lookup_t row1_delayed;
  lookup_t row2_match;
  lookup_t lookup_result;
  lookup_t lookup_head;
  logic    lookup_empty;
  logic    lookup_full;
  logic    row_hit;

  assign row_hit = decoded_row[116] && !decoded_uncorrectable;

  always_ff @(posedge clk) begin
    row1_match.hit     <= stage_real[4] && row_hit && decoded_row[103:0] == stage_key[4];
    row1_match.entry   <= decoded_row[116:104];
    row1_delayed       <= row1_match;
    row2_match.hit     <= stage_real[5] && row_hit && decoded_row[103:0] == stage_key[5];
    row2_match.entry   <= decoded_row[116:104];
  end

  assign lookup_result = row1_delayed.hit ? row1_delayed : row2_match;

  classify_queue #(.WIDTH($bits(lookup_t)), .DEPTH(QUEUE_DEPTH), .REGISTERED_HEAD(1'b1)) u_lookup (
    .clk, .rst,
    .push(stage_valid[6]), .push_data(lookup_result),
    .pop(final_fire), .head(lookup_head),
    .empty(lookup_empty), .full(lookup_full)
  );

  // ---------------------------------------------------------------------
  // Final decision

  // Each class settles its own outcome and the class picks one at the end, so
  // the decision stays a few LUT levels deep behind the queue heads.
  typedef struct packed {
    logic        drop;
    logic [6:0]  drop_index;
    logic [1:0]  action;
    logic [9:0]  group;
  } outcome_t;

  localparam logic [6:0] DROP_REFUSED = OPEN_SIDE ? DROP_OPEN_CLEAR_POLICY : DROP_SEAL_NOT_UDP;

  // drop precedence: a checksum ahead of the action or behind it, then a seal
  // action that the frame cannot take
  function automatic outcome_t settle(logic [11:0] action, logic [6:0] reason, logic checksum_bad,
                                      logic checksum_first, logic seal_allowed);
    outcome_t outcome;
    logic     dropped;
    logic     refused;

    dropped = action[11:10] != ACT_CLEAR && action[11:10] != ACT_SEAL;
    refused = action[11:10] == ACT_SEAL && !seal_allowed;

    outcome        = '0;
    outcome.action = action[11:10];
    outcome.group  = action[9:0];
    if (checksum_bad && checksum_first) begin
      outcome.drop       = 1'b1;
      outcome.drop_index = DROP_OPEN_IP_CHECKSUM;
    end else if (dropped) begin
      outcome.drop       = 1'b1;
      outcome.drop_index = reason;
    end else if (checksum_bad) begin
      outcome.drop       = 1'b1;
      outcome.drop_index = DROP_OPEN_IP_CHECKSUM;
    end else if (refused) begin
      outcome.drop       = 1'b1;
      outcome.drop_index = DROP_REFUSED;
    end
    return outcome;
  endfunction

  outcome_t    nonip_outcome;
  outcome_t    malformed_outcome;
  outcome_t    fragment_outcome;
  outcome_t    lookup_outcome;
  outcome_t    outcome;
  frame_desc_t decision;

  assign nonip_outcome     = settle(default_action[0], OPEN_SIDE ? DROP_OPEN_NONIP : DROP_SEAL_NONIP,
                                    1'b0, 1'b0, 1'b0);
  assign malformed_outcome = settle(default_action[1], OPEN_SIDE ? DROP_OPEN_MALFORMED : DROP_SEAL_MALFORMED,
                                    parsed_head.checksum_bad, 1'b0, 1'b0);
  assign fragment_outcome  = settle(default_action[2], OPEN_SIDE ? DROP_OPEN_FRAGMENT : DROP_SEAL_FRAGMENT,
                                    parsed_head.checksum_bad, 1'b1, 1'b0);

  // a sealed frame keeps the raw lookup for the receive policy after the tag
  always_comb begin
    if (parsed_head.sealed && !parsed_head.checksum_bad) begin
      lookup_outcome        = '0;
      lookup_outcome.action = lookup_head.hit ? lookup_head.entry[11:10] : ACT_DROP;
      lookup_outcome.group  = lookup_head.hit ? lookup_head.entry[9:0] : '0;
    end else if (lookup_head.hit) begin
      lookup_outcome = settle(lookup_head.entry[11:0], OPEN_SIDE ? DROP_OPEN_RULE : DROP_SEAL_RULE,
                              parsed_head.checksum_bad, 1'b1, !OPEN_SIDE && parsed_head.is_udp);
    end else begin
      lookup_outcome = settle(default_action[3], OPEN_SIDE ? DROP_OPEN_MISS : DROP_SEAL_MISS,
                              parsed_head.checksum_bad, 1'b1, !OPEN_SIDE && parsed_head.is_udp);
    end
  end

  always_comb begin
    case (parsed_head.frame_class)
      CLASS_NONIP:     outcome = nonip_outcome;
      CLASS_MALFORMED: outcome = malformed_outcome;
      CLASS_FRAGMENT:  outcome = fragment_outcome;
      default:         outcome = lookup_outcome;
    endcase

    decision                 = '0;
    decision.drop            = outcome.drop;
    decision.drop_index      = outcome.drop_index;
    decision.action          = outcome.action;
    decision.group           = outcome.group;
    decision.vlan            = parsed_head.vlan;
    decision.ihl             = parsed_head.ihl;
    decision.ip_length       = parsed_head.ip_length;
    decision.sealed          = parsed_head.sealed;
    decision.header_ok       = parsed_head.header_ok;
    decision.slot            = parsed_head.slot;
    decision.header_group    = parsed_head.header_group;
    decision.replay_index    = parsed_head.replay_index;
    decision.original_port   = parsed_head.original_port;
    decision.sender          = parsed_head.sender;
    decision.sequence_number = parsed_head.sequence_number;
  end

  logic res_held;

  assign final_fire = !parsed_empty && !lookup_empty && (!res_held || res_ready);

  always_ff @(posedge clk) begin
    if (final_fire) res <= decision;
    if (rst)             res_held <= 1'b0;
    else if (final_fire) res_held <= 1'b1;
    else if (res_ready)  res_held <= 1'b0;
  end

  assign res_valid = res_held && alive;

  // ---------------------------------------------------------------------
  // Stream back-pressure

  logic [4:0] outstanding;
  logic       result_taken;

  assign result_taken = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) outstanding <= '0;
    else     outstanding <= outstanding + {4'd0, first} - {4'd0, result_taken};
  end

  // A frame may start once the last one has queued its fields and fewer than
  // QUEUE_DEPTH frames wait for their result to be taken. Each frame pushes one
  // entry into u_parsed and one into u_lookup, so neither queue can overflow.
  // Between frames ended is set, so done_cond is csum_settled there, which
  // keeps the parse logic out of tap_ready.
  assign tap_ready = alive &&
                     (in_frame || (outstanding < 5'(QUEUE_DEPTH) && (done_fired || csum_settled)));

`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !rst && (in_frame == ended || (!in_frame && index != '0)))
      $fatal(1, "classifier: in_frame, ended and the beat index out of step");
`endif

  logic unused;
  assign unused = &{1'b0, s_error, ihl_known, parsed_full, lookup_full, decoded_owner[1:0], prev[15:0],
                     ip_word0[47:32], ip_word0[15:8], ip_word1[31:16], ip_word1[7:0],
                     fragment_field[15:14], key_hash[31:25], key_hash[15:9], stage_real[6],
                     decoded_row[127:117]};

endmodule
