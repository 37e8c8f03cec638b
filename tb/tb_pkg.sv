// Frames, CRC-32, AES-256 and frame builders for the top-level testbench
package tb_pkg;

  typedef byte unsigned bytes_t[];

  // register map, commands and counters as the specification's interface document gives them
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONFIG         = 16'h0001;
  localparam logic [15:0] REG_STATUS         = 16'h0002;
  localparam logic [15:0] REG_CONTROL        = 16'h0003;
  localparam logic [15:0] REG_ERROR          = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE     = 16'h0005;
  localparam logic [15:0] REG_SENDER_LO      = 16'h0008;
  localparam logic [15:0] REG_SENDER_HI      = 16'h0009;
  localparam logic [15:0] REG_SEALED_PORT    = 16'h000A;
  localparam logic [15:0] REG_SEAL_DEFAULT   = 16'h0010;
  localparam logic [15:0] REG_OPEN_DEFAULT   = 16'h0014;
  localparam logic [15:0] REG_SEAL_MASK      = 16'h0018;
  localparam logic [15:0] REG_OPEN_MASK      = 16'h0019;
  localparam logic [15:0] REG_KEY_STAGE      = 16'h0020;
  localparam logic [15:0] REG_EPOCH_CMD      = 16'h002C;
  localparam logic [15:0] REG_EPOCH_QUERY    = 16'h002D;
  localparam logic [15:0] REG_EPOCH_STATE    = 16'h002E;
  localparam logic [15:0] REG_SEQ_LO         = 16'h0030;
  localparam logic [15:0] REG_SEQ_HI         = 16'h0031;
  localparam logic [15:0] REG_SEQ_INDEX      = 16'h0032;
  localparam logic [15:0] REG_SEQ_CMD        = 16'h0033;
  localparam logic [15:0] REG_SEQ_READ_LO    = 16'h0034;
  localparam logic [15:0] REG_SEQ_READ_HI    = 16'h0035;
  localparam logic [15:0] REG_SEQ_READ_INDEX = 16'h0036;
  localparam logic [15:0] REG_RP_MARK_LO     = 16'h0040;
  localparam logic [15:0] REG_RP_MARK_HI     = 16'h0041;
  localparam logic [15:0] REG_RP_SENDER_LO   = 16'h0042;
  localparam logic [15:0] REG_RP_SENDER_HI   = 16'h0043;
  localparam logic [15:0] REG_RP_GROUP       = 16'h0044;
  localparam logic [15:0] REG_RP_CMD         = 16'h0045;
  localparam logic [15:0] REG_CT_KEY         = 16'h0058;
  localparam logic [15:0] REG_CT_ACTION      = 16'h005C;
  localparam logic [15:0] REG_CT_CMD         = 16'h005D;
  localparam logic [15:0] REG_RP_READ        = 16'h0048;
  localparam logic [15:0] REG_RP_BITMAP      = 16'h0050;
  localparam logic [15:0] REG_CT_READ_KEY    = 16'h0060;
  localparam logic [15:0] REG_CT_READ_ACTION = 16'h0064;
  localparam logic [15:0] REG_STAT_SELECT    = 16'h0068;
  localparam logic [15:0] REG_STAT_LO        = 16'h0069;
  localparam logic [15:0] REG_STAT_HI        = 16'h006A;
  localparam logic [15:0] REG_COUNTER        = 16'h0100;
  localparam logic [31:0] ENGINE_ID          = 32'h5453_4531;

  localparam logic [3:0] EPOCH_INSTALL = 4'd1;
  localparam logic [3:0] EPOCH_SET_TX  = 4'd2;
  localparam logic [3:0] EPOCH_TX_OFF  = 4'd3;
  localparam logic [3:0] EPOCH_RETIRE  = 4'd4;
  localparam logic [3:0] SEQ_SET       = 4'd1;
  localparam logic [3:0] SEQ_READ      = 4'd2;
  localparam logic [3:0] RP_INIT       = 4'd1;
  localparam logic [3:0] RP_INVALIDATE = 4'd2;
  localparam logic [3:0] RP_READ       = 4'd3;
  localparam logic [3:0] CT_WRITE      = 4'd1;
  localparam logic [3:0] CT_READ       = 4'd2;

  localparam logic [1:0] ACT_DROP  = 2'd0;
  localparam logic [1:0] ACT_CLEAR = 2'd1;
  localparam logic [1:0] ACT_SEAL  = 2'd2;

  localparam int HOST_MAX_BYTES   = 4096;
  localparam int LINE_MAX_BYTES   = 4136;
  localparam int COUNT_SEALED     = 49;
  localparam int COUNT_OPENED     = 50;
  localparam int COUNT_SEAL_CLEAR = 51;
  localparam int COUNT_OPEN_CLEAR = 52;
  localparam int COUNT_CORRECTED  = 48;
  localparam int ERR_BUSY_WRITE    = 0;
  localparam int ERR_ECC_ALARM     = 6;
  localparam int ERR_ECC_CORRECTED = 8;

  localparam byte unsigned AES_SBOX[256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  typedef class tb_flow;

  // Helpers are static class methods, which Verilator compiles once rather than
  // inlining them at every call.
  class tb_lib;
    // Ethernet CRC-32, reflected
    static function automatic int unsigned crc32_update(int unsigned crc, byte unsigned value);
      crc = crc ^ 32'(value);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      return crc;
    endfunction

    static function automatic int unsigned crc32(const ref byte unsigned data[], input int count = -1);
      int unsigned crc = 32'hFFFF_FFFF;
      if (count < 0) count = data.size();
      for (int i = 0; i < count; i++) crc = crc32_update(crc, data[i]);
      return ~crc;
    endfunction

    static function automatic int unsigned crc32_key(bit [103:0] key_bytes);
      int unsigned crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 13; i++) crc = crc32_update(crc, key_bytes[8*i +: 8]);
      return ~crc;
    endfunction

    // AES-256, encrypt only, used for the hash subkey H = E(K, 0)

    static function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
      byte unsigned p = 0;
      for (int k = 0; k < 8; k++) begin
        if (b[0]) p ^= a;
        a = a[7] ? 8'((a << 1) ^ 8'h1B) : 8'(a << 1);
        b = b >> 1;
      end
      return p;
    endfunction

    // key and block are byte strings, byte 0 at [7:0]
    static function automatic bit [127:0] aes256_encrypt(bit [255:0] key, bit [127:0] block);
      byte unsigned w[240];
      byte unsigned s[16];
      byte unsigned t[16];
      byte unsigned rcon = 1;
      bit [127:0] result;

      // key expansion
      for (int i = 0; i < 32; i++) w[i] = key[8*i +: 8];
      for (int i = 8; i < 60; i++) begin
        byte unsigned temp[4];
        for (int j = 0; j < 4; j++) temp[j] = w[4*(i-1) + j];
        if (i % 8 == 0) begin
          byte unsigned first = temp[0];
          temp[0] = AES_SBOX[temp[1]] ^ rcon;
          temp[1] = AES_SBOX[temp[2]];
          temp[2] = AES_SBOX[temp[3]];
          temp[3] = AES_SBOX[first];
          rcon = gf_mul(rcon, 8'h02);
        end else if (i % 8 == 4) begin
          for (int j = 0; j < 4; j++) temp[j] = AES_SBOX[temp[j]];
        end
        for (int j = 0; j < 4; j++) w[4*i + j] = w[4*(i-8) + j] ^ temp[j];
      end

      for (int i = 0; i < 16; i++) s[i] = block[8*i +: 8] ^ w[i];
      for (int round = 1; round <= 14; round++) begin
        // sub bytes and shift rows, state column-major
        for (int c = 0; c < 4; c++)
          for (int r = 0; r < 4; r++)
            t[4*c + r] = AES_SBOX[s[4*((c + r) % 4) + r]];
        // mix columns
        if (round != 14) begin
          for (int c = 0; c < 4; c++) begin
            byte unsigned a0 = t[4*c], a1 = t[4*c+1], a2 = t[4*c+2], a3 = t[4*c+3];
            t[4*c]   = gf_mul(a0, 2) ^ gf_mul(a1, 3) ^ a2 ^ a3;
            t[4*c+1] = a0 ^ gf_mul(a1, 2) ^ gf_mul(a2, 3) ^ a3;
            t[4*c+2] = a0 ^ a1 ^ gf_mul(a2, 2) ^ gf_mul(a3, 3);
            t[4*c+3] = gf_mul(a0, 3) ^ a1 ^ a2 ^ gf_mul(a3, 2);
          end
        end
        for (int i = 0; i < 16; i++) s[i] = t[i] ^ w[16*round + i];
      end

      for (int i = 0; i < 16; i++) result[8*i +: 8] = s[i];
      return result;
    endfunction

    static function automatic void put16(ref byte unsigned data[], input int offset, input bit [15:0] value);
      data[offset] = value[15:8];
      data[offset+1] = value[7:0];
    endfunction

    static function automatic bit [15:0] get16(const ref byte unsigned data[], input int offset);
      return {data[offset], data[offset+1]};
    endfunction

    static function automatic bit [15:0] ip_checksum(const ref byte unsigned data[], input int offset, input int count);
      int unsigned sum = 0;
      for (int i = 0; i < count; i += 2)
        if (i != 10) sum += {data[offset+i], data[offset+i+1]};
      while (sum >> 16) sum = (sum & 32'hFFFF) + (sum >> 16);
      return ~sum[15:0];
    endfunction

    // Builds one frame of the flow with a UDP or TCP payload of payload_bytes.
    // The tag goes into the IPv4 identification field, or after the EtherType
    // of other frames, so that the scoreboard can name every output frame.
    static function automatic bytes_t build_frame(tb_flow flow, int payload_bytes, int tag, int seed = 0);
      byte unsigned frame[];
      int l3 = flow.vlan ? 18 : 14;
      int l4 = l3 + 4 * flow.ihl;
      int transport = flow.protocol == 6 ? 20 : (flow.protocol == 17 ? 8 : 0);
      int total = 4 * flow.ihl + transport + payload_bytes;
      int length = flow.ethertype == 16'h0800 ? l3 + total : l3 + 2 + payload_bytes;
      if (length < 60) length = 60;
      frame = new[length];
      foreach (frame[i]) frame[i] = 0;

      for (int i = 0; i < 6; i++) begin
        frame[i] = flow.dst_mac[47 - 8*i -: 8];
        frame[6+i] = flow.src_mac[47 - 8*i -: 8];
      end
      if (flow.vlan) begin
        put16(frame, 12, 16'h8100);
        put16(frame, 14, flow.vlan_tci);
      end
      put16(frame, l3 - 2, flow.ethertype);

      if (flow.ethertype != 16'h0800) begin
        put16(frame, l3, 16'(tag));
        for (int i = 0; i < payload_bytes; i++) frame[l3 + 2 + i] = payload_byte(tag, i, seed);
        return frame;
      end

      frame[l3] = {flow.version, 4'(flow.ihl)};
      put16(frame, l3 + 2, 16'(total));
      put16(frame, l3 + 4, 16'(tag));
      put16(frame, l3 + 6, {2'b00, flow.more_fragments, flow.fragment_offset});
      frame[l3 + 8] = 8'd64;
      frame[l3 + 9] = flow.protocol;
      for (int i = 0; i < 4; i++) begin
        frame[l3 + 12 + i] = flow.src_ip[31 - 8*i -: 8];
        frame[l3 + 16 + i] = flow.dst_ip[31 - 8*i -: 8];
      end
      for (int i = 20; i < 4 * flow.ihl; i++) frame[l3 + i] = 8'(8'h01 + i);
      put16(frame, l3 + 10, ip_checksum(frame, l3, 4 * flow.ihl) ^ (flow.bad_ip_checksum ? 16'h0101 : 16'h0));

      if (transport != 0) begin
        put16(frame, l4, flow.src_port);
        put16(frame, l4 + 2, flow.dst_port);
      end
      if (flow.protocol == 17) put16(frame, l4 + 4, 16'(8 + payload_bytes));
      if (flow.protocol == 6) frame[l4 + 12] = 8'h50;
      for (int i = 0; i < payload_bytes; i++) frame[l4 + transport + i] = payload_byte(tag, i, seed);
      return frame;
    endfunction

    static function automatic byte unsigned payload_byte(int tag, int index, int seed);
      int unsigned x = 32'(tag) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(seed) * 32'hC2B2_AE35;
      x ^= x >> 15;
      x *= 32'h2C1B_3C6D;
      x ^= x >> 12;
      return x[7:0];
    endfunction

    // tag of a frame as build_frame placed it, -1 when the frame is too short
    static function automatic int frame_tag(const ref byte unsigned data[]);
      int l3 = 14;
      if (data.size() < 20) return -1;
      if (get16(data, 12) == 16'h8100) l3 = 18;
      if (data.size() < l3 + 20) return -1;
      if (get16(data, l3 - 2) == 16'h0800) return int'(get16(data, l3 + 4));
      return int'(get16(data, l3));
    endfunction

    // offset of the security header when the frame is IPv4/UDP to the sealed port, else -1
    static function automatic int security_header_offset(const ref byte unsigned data[], input bit [15:0] sealed_port);
      int l3 = 14;
      int l4;
      if (data.size() < 14) return -1;
      if (get16(data, 12) == 16'h8100) l3 = 18;
      if (data.size() < l3 + 20 || get16(data, l3 - 2) != 16'h0800) return -1;
      if (data[l3][7:4] != 4 || data[l3 + 9] != 8'd17) return -1;
      l4 = l3 + 4 * int'(data[l3][3:0]);
      if (data.size() < l4 + 8 + 24) return -1;
      if (get16(data, l4 + 2) != sealed_port) return -1;
      return l4 + 8;
    endfunction

    static function automatic string hex_bytes(const ref byte unsigned data[], input int first = 0, input int count = 32);
      string text = "";
      for (int i = first; i < first + count && i < data.size(); i++) text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

  endclass

  // one frame on a link, with what the sender injects and what the receiver saw
  class tb_frame;
    byte unsigned data[];
    int           tag;

    // transmit injections
    bit crc_bad;             // send the inverted CRC
    int abort_at = -1;       // send ABORT in place of this data word
    bit omit_crc;            // LAST word, then straight into the next frame
    bit omit_end;            // neither LAST nor CRC, so the next frame joins this one
    int idle_every;          // an IDLE word after every this many data words
    int pause_after = -1;    // pause_words IDLE words after this data word
    int pause_words;
    bit no_gap;              // no IDLE word after the CRC word, so the next frame follows at once

    // outcome of an injected memory error, which the model cannot see
    int expect_drop = -1;    // counter that drops the frame, given to the model as its link drop
    bit expect_bad;          // the frame is forwarded but must arrive bad on the other link
    int bad_counter = -1;    // engine counter of such a frame besides the transmit abort, -1 if none

    // transmit result
    bit      cut;            // ended by training or a stopped clock
    realtime t_first;
    realtime t_done;

    // receive result
    bit    bad;              // bad CRC, ABORT, cut or a framing error
    int    kind = -1;        // drop kind of a bad frame: 0 CRC, 1 abort, 2 oversize
    string reason;

    function new();
      tag = -1;
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // a five-tuple flow and the headers around it
  class tb_flow;
    bit [47:0] dst_mac = 48'h02_00_00_00_00_02;
    bit [47:0] src_mac = 48'h02_00_00_00_00_01;
    bit        vlan;
    bit [15:0] vlan_tci = 16'h0064;
    bit [15:0] ethertype = 16'h0800;
    bit [3:0]  version = 4;
    int        ihl = 5;
    bit [31:0] src_ip = 32'h0A00_0001;
    bit [31:0] dst_ip = 32'h0A00_0002;
    bit [7:0]  protocol = 17;
    bit [15:0] src_port = 16'd4000;
    bit [15:0] dst_port = 16'd5000;
    bit        more_fragments;
    bit [12:0] fragment_offset;
    bit        bad_ip_checksum;

    function new(bit [31:0] src = 32'h0A00_0001, bit [31:0] dst = 32'h0A00_0002,
                 bit [15:0] sport = 16'd4000, bit [15:0] dport = 16'd5000);
      src_ip = src;
      dst_ip = dst;
      src_port = sport;
      dst_port = dport;
    endfunction

    // masked lookup key, byte 0 first on the wire
    function bit [103:0] lookup_key(bit [4:0] mask = 5'h1F);
      bit [103:0] key = '0;
      bit [15:0] sport = (protocol == 17 || protocol == 6) ? src_port : 16'd0;
      bit [15:0] dport = (protocol == 17 || protocol == 6) ? dst_port : 16'd0;
      for (int i = 0; i < 4; i++) begin
        if (mask[0]) key[8*i +: 8] = src_ip[31 - 8*i -: 8];
        if (mask[1]) key[8*(4+i) +: 8] = dst_ip[31 - 8*i -: 8];
      end
      if (mask[2]) key[64 +: 8] = protocol;
      if (mask[3]) begin key[72 +: 8] = sport[15:8]; key[80 +: 8] = sport[7:0]; end
      if (mask[4]) begin key[88 +: 8] = dport[15:8]; key[96 +: 8] = dport[7:0]; end
      return key;
    endfunction
  endclass

endpackage
