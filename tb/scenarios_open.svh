// Frames that end before their IPv4 total length, and runts ahead of sealed frames

  // ------------------------------------------------------------------
  // counts that a scenario expects, apart from the model

  int tally[64];
  int tally_watched[$];

  task automatic tally_start(input int indices[]);
    tally_watched.delete();
    foreach (indices[i]) begin
      read_counter(indices[i], tally[indices[i]]);
      tally_watched.push_back(indices[i]);
    end
  endtask

  task automatic tally_check(string what, int index, int moved);
    int value;
    tally[index] += moved;
    read_counter(index, value);
    if (value != tally[index]) begin
      h.fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, value, tally[index]));
      tally[index] = value;
    end
  endtask

  // After a case that failed, the watched counters that it moved are named
  // and taken as they stand, so that the next case is not charged with them.
  task automatic tally_recount(string what);
    foreach (tally_watched[i]) begin
      int index = tally_watched[i];
      int value;
      read_counter(index, value);
      if (value != tally[index]) begin
        h.fail($sformatf("%s: counter %0d moved by %0d", what, index, value - tally[index]));
        tally[index] = value;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // total length beyond the frame

  // The IPv4 total length claims excess bytes more than the frame holds. The
  // UDP length of a whole datagram follows it and the header checksum is
  // recomputed, so that the length is the frame's only fault.
  function automatic tb_frame run_short(tb_frame f, int excess, bit spoil_checksum = 1'b0);
    int l3 = tb_lib::get16(f.data, 12) == 16'h8100 ? 18 : 14;
    int header = 4 * int'(f.data[l3][3:0]);
    int total = f.length() - l3 + excess;
    bit whole = (tb_lib::get16(f.data, l3 + 6) & 16'h3FFF) == 16'h0;
    tb_lib::put16(f.data, l3 + 2, 16'(total));
    if (f.data[l3 + 9] == 8'd17 && whole) tb_lib::put16(f.data, l3 + header + 4, 16'(total - header));
    tb_lib::put16(f.data, l3 + 10, tb_lib::ip_checksum(f.data, l3, header) ^ (spoil_checksum ? 16'h0101 : 16'h0));
    return f;
  endfunction

  // One case a frame, kept in parallel queues because a class declared in
  // tb_top moves its code out of the file that tb/obj_flags.mk compiles at -O0.
  string       case_what[$];
  tb_frame     case_frame[$];
  bit          case_from_host[$];
  int          case_counter[$];   // the one counter that the frame moves
  bit          case_passes[$];    // the frame leaves on the other link
  int          case_address[$];   // register written before the frame is sent, -1 for none
  logic [31:0] case_value[$];

  function automatic void add_case(string what, tb_frame frame, bit from_host, int counter, bit passes = 1'b0,
                                   int address = -1, logic [31:0] value = '0);
    case_what.push_back(what);
    case_frame.push_back(frame);
    case_from_host.push_back(from_host);
    case_counter.push_back(counter);
    case_passes.push_back(passes);
    case_address.push_back(address);
    case_value.push_back(value);
  endfunction

  // The queued cases, one frame at a time, so that every count and output
  // belongs to its frame. The wait after the drain leaves room for a frame
  // that should not have left. The drain gives up after 20 us without
  // progress rather than 200, so that a design that holds back many of the
  // frames still reaches its verdict within the scenario's time limit.
  task automatic run_short_cases();
    int passing[2];
    int delivered[2] = h.delivered;
    foreach (case_frame[i]) begin
      bit from_host = case_from_host[i];
      int received = from_host ? h.line.frames_received : h.host.frames_received;
      int errors = h.total_errors();
      int left;
      if (case_address[i] >= 0) h.write(16'(case_address[i]), case_value[i]);
      if (from_host) begin
        h.host.send(case_frame[i]);
        hosts_sent++;
      end else begin
        h.line.send(case_frame[i]);
        lines_sent++;
      end
      h.drain(20.0e6);
      #(5.0e6);
      left = (from_host ? h.line.frames_received : h.host.frames_received) - received;
      if (left != int'(case_passes[i]))
        h.fail($sformatf("%s: %0d frames left on the %s link, %0d expected", case_what[i], left,
                         from_host ? "line" : "host", case_passes[i]));
      tally_check(case_what[i], case_counter[i], 1);
      if (h.total_errors() != errors) tally_recount(case_what[i]);
      if (case_passes[i]) passing[from_host ? 0 : 1]++;

      // one line a case, since the harness prints only its first 40 errors
      $display("[%s] case %0d, %s: %s", h.scenario, i, case_what[i], h.total_errors() == errors ? "pass" : "FAIL");
    end
    if (h.delivered[0] - delivered[0] != passing[0] || h.delivered[1] - delivered[1] != passing[1])
      h.fail($sformatf("%0d and %0d frames delivered to the line and the host, %0d and %0d expected",
                       h.delivered[0] - delivered[0], h.delivered[1] - delivered[1], passing[0], passing[1]));
    case_what.delete();
    case_frame.delete();
    case_from_host.delete();
    case_counter.delete();
    case_passes.delete();
    case_address.delete();
    case_value.delete();
  endtask

  // a flow in neither table, so that its frames take the miss default
  function automatic tb_flow stray(bit [7:0] protocol = 8'd17, bit vlan = 1'b0, bit fragment = 1'b0);
    tb_flow f = flow(32'h0A00_0109, 32'h0A00_0009, 16'd5009, 16'd4009);
    f.protocol = protocol;
    f.vlan = vlan;
    f.more_fragments = fragment;
    return f;
  endfunction

  function automatic tb_flow refused();
    return flow(32'h0A00_010A, 32'h0A00_000A, 16'd5010, 16'd4010);
  endfunction

  localparam logic [31:0] TO_DROP = {20'd0, ACT_DROP, 10'd0};
  localparam logic [31:0] TO_CLEAR = {20'd0, ACT_CLEAR, 10'd0};
  localparam logic [31:0] TO_SEAL = {20'd0, ACT_SEAL, 10'(GROUP_A)};

  task automatic open_total_length();
    int watched[] = '{33, 37, 38, COUNT_OPENED, COUNT_OPEN_CLEAR};

    // malformed drop, fragment and miss clear, and a drop rule
    h.write(REG_OPEN_DEFAULT + 1, TO_DROP);
    h.write(REG_OPEN_DEFAULT + 2, TO_CLEAR);
    h.write(REG_OPEN_DEFAULT + 3, TO_CLEAR);
    h.add_rule(1, refused(), ACT_DROP, 0);
    tally_start(watched);

    // the whole datagram passes as a miss
    add_case("open, whole datagram", h.host_frame(stray(), 900), 1'b0, COUNT_OPEN_CLEAR, 1'b1);

    // each dropped and counted as malformed; 942 bytes end with LAST2
    add_case("open, UDP 942 bytes, 1 over", run_short(h.host_frame(stray(), 900), 1), 1'b0, 33);
    add_case("open, TCP 942 bytes, 1 over", run_short(h.host_frame(stray(6), 888), 1), 1'b0, 33);
    add_case("open, protocol 174, 1 over", run_short(h.host_frame(stray(174), 908), 1), 1'b0, 33);
    add_case("open, UDP 941 bytes, 60 over", run_short(h.host_frame(stray(), 899), 60), 1'b0, 33);
    add_case("open, UDP 944 bytes, 400 over", run_short(h.host_frame(stray(), 902), 400), 1'b0, 33);
    add_case("open, 802.1Q tag, 1 over", run_short(h.host_frame(stray(17, 1'b1), 896), 1), 1'b0, 33);
    add_case("open, UDP 10-byte payload, 1 over", run_short(h.host_frame(stray(), 10), 1), 1'b0, 33);
    add_case("open, UDP 10-byte payload, 400 over", run_short(h.host_frame(stray(), 10), 400), 1'b0, 33);
    add_case("open, TCP 10-byte payload, 1 over", run_short(h.host_frame(stray(6), 10), 1), 1'b0, 33);
    add_case("open, fragment under a clear default", run_short(h.host_frame(stray(17, 1'b0, 1'b1), 900), 1),
             1'b0, 33);
    add_case("open, clear rule", run_short(h.host_frame(clear_l, 900), 1), 1'b0, 33);
    add_case("open, clear frame on a sealed flow", run_short(h.host_frame(open_a, 900), 1), 1'b0, 33);
    add_case("open, drop rule", run_short(h.host_frame(refused(), 900), 1), 1'b0, 33);
    add_case("open, wrong IPv4 checksum", run_short(h.host_frame(stray(), 900), 1, 1'b1), 1'b0, 33);
    add_case("open, sealed frame", run_short(h.line_frame(open_a, 900), 1), 1'b0, 33);

    // malformed default clear, then seal
    add_case("open, malformed clear", run_short(h.host_frame(stray(), 900), 1), 1'b0, COUNT_OPEN_CLEAR, 1'b1,
             REG_OPEN_DEFAULT + 1, TO_CLEAR);
    add_case("open, malformed clear, wrong IPv4 checksum", run_short(h.host_frame(stray(), 900), 1, 1'b1),
             1'b0, 38);
    add_case("open, malformed seal", run_short(h.host_frame(stray(), 900), 1), 1'b0, 37, 1'b0,
             REG_OPEN_DEFAULT + 1, TO_SEAL);

    add_case("open, sealed frame after", h.line_frame(open_a, 900), 1'b0, COUNT_OPENED, 1'b1,
             REG_OPEN_DEFAULT + 1, TO_DROP);
    run_short_cases();
  endtask

  // The seal side gives the same frames its malformed default.
  task automatic seal_total_length();
    int watched[] = '{17, 21, COUNT_SEALED, COUNT_SEAL_CLEAR};
    h.write(REG_SEAL_DEFAULT + 2, TO_CLEAR);
    h.write(REG_SEAL_DEFAULT + 3, TO_CLEAR);
    h.add_rule(0, refused(), ACT_DROP, 0);
    tally_start(watched);

    add_case("seal, whole datagram", h.host_frame(stray(), 900), 1'b1, COUNT_SEAL_CLEAR, 1'b1);
    add_case("seal, UDP 942 bytes, 1 over", run_short(h.host_frame(stray(), 900), 1), 1'b1, 17);
    add_case("seal, TCP 942 bytes, 1 over", run_short(h.host_frame(stray(6), 888), 1), 1'b1, 17);
    add_case("seal, protocol 174, 1 over", run_short(h.host_frame(stray(174), 908), 1), 1'b1, 17);
    add_case("seal, UDP 944 bytes, 400 over", run_short(h.host_frame(stray(), 902), 400), 1'b1, 17);
    add_case("seal, 802.1Q tag, 1 over", run_short(h.host_frame(stray(17, 1'b1), 896), 1), 1'b1, 17);
    add_case("seal, UDP 10-byte payload, 1 over", run_short(h.host_frame(stray(), 10), 1), 1'b1, 17);
    add_case("seal, fragment under a clear default", run_short(h.host_frame(stray(17, 1'b0, 1'b1), 900), 1),
             1'b1, 17);
    add_case("seal, seal rule", run_short(h.host_frame(seal_a, 900), 1), 1'b1, 17);
    add_case("seal, clear rule", run_short(h.host_frame(clear_h, 900), 1), 1'b1, 17);
    add_case("seal, drop rule", run_short(h.host_frame(refused(), 900), 1), 1'b1, 17);
    add_case("seal, wrong IPv4 checksum", run_short(h.host_frame(stray(), 900), 1, 1'b1), 1'b1, 17);
    add_case("seal, malformed clear", run_short(h.host_frame(stray(), 900), 1), 1'b1, COUNT_SEAL_CLEAR, 1'b1,
             REG_SEAL_DEFAULT + 1, TO_CLEAR);
    add_case("seal, malformed seal", run_short(h.host_frame(stray(), 900), 1), 1'b1, 21, 1'b0,
             REG_SEAL_DEFAULT + 1, TO_SEAL);
    add_case("seal, sealed frame after", h.host_frame(seal_a, 900), 1'b1, COUNT_SEALED, 1'b1,
             REG_SEAL_DEFAULT + 1, TO_DROP);
    run_short_cases();
  endtask

  // A frame on a drop rule that runs short takes the malformed default
  // whatever the rule said, because malformed comes first in the drop
  // precedence, so it leaves when that default is clear.
  task automatic open_total_length_rule();
    int watched[] = '{36, 37, COUNT_OPEN_CLEAR};
    h.add_rule(1, refused(), ACT_DROP, 0);
    tally_start(watched);

    add_case("open, drop rule, whole datagram", h.host_frame(refused(), 900), 1'b0, 36);
    add_case("open, drop rule, malformed clear", run_short(h.host_frame(refused(), 900), 1), 1'b0,
             COUNT_OPEN_CLEAR, 1'b1, REG_OPEN_DEFAULT + 1, TO_CLEAR);
    add_case("open, drop rule, malformed seal", run_short(h.host_frame(refused(), 900), 1), 1'b0, 37, 1'b0,
             REG_OPEN_DEFAULT + 1, TO_SEAL);
    run_short_cases();
  endtask

  // A flow of its own for each rule of open_total_length_early
  function automatic tb_flow early_flow(int index, bit [7:0] protocol = 8'd17);
    tb_flow f = flow(32'h0A00_0200 + 32'(index), 32'h0A00_0300 + 32'(index), 16'(6000 + index), 16'(7000 + index));
    f.protocol = protocol;
    return f;
  endfunction

  // The same addresses and protocol under other ports
  function automatic tb_flow other_ports(tb_flow f);
    tb_flow moved = flow(f.src_ip, f.dst_ip, f.src_port + 16'd1000, f.dst_port + 16'd1000);
    moved.protocol = f.protocol;
    return moved;
  endfunction

  // UDP and TCP frames of 942 bytes 1 over and 944 bytes 400 over, each expected to leave
  function automatic void add_short_leaving(string row, tb_flow udp, tb_flow tcp);
    add_case({row, ", UDP 1 over"}, run_short(h.host_frame(udp, 900), 1), 1'b0, COUNT_OPEN_CLEAR, 1'b1);
    add_case({row, ", UDP 400 over"}, run_short(h.host_frame(udp, 902), 400), 1'b0, COUNT_OPEN_CLEAR, 1'b1);
    add_case({row, ", TCP 1 over"}, run_short(h.host_frame(tcp, 888), 1), 1'b0, COUNT_OPEN_CLEAR, 1'b1);
    add_case({row, ", TCP 400 over"}, run_short(h.host_frame(tcp, 890), 400), 1'b0, COUNT_OPEN_CLEAR, 1'b1);
  endfunction

  // The classifier has answered for the headers of a long frame before the
  // frame's end shows that it runs short. Whatever that early answer was, the
  // frame is malformed, and under a malformed default of clear it must leave
  // on the host link. Each row first sends the frame whole, which its early
  // answer drops, then short.
  task automatic open_total_length_early();
    int watched[] = '{33, 34, 35, 36, 37, 38, COUNT_OPENED, COUNT_OPEN_CLEAR};
    tb_flow drop_udp = early_flow(1);
    tb_flow drop_tcp = early_flow(1, 8'd6);
    tb_flow code3_udp = early_flow(2);
    tb_flow code3_tcp = early_flow(2, 8'd6);
    tb_flow seal_udp = early_flow(3);
    tb_flow seal_tcp = early_flow(3, 8'd6);
    tb_flow masked_ah = early_flow(4, 8'd51);
    tb_flow masked_udp = early_flow(4);
    tb_flow masked_tcp = early_flow(4, 8'd6);
    tb_frame exact;

    // rules; the masked ones key on addresses and protocol only
    h.write(REG_OPEN_DEFAULT + 1, TO_CLEAR);
    h.add_rule(1, drop_udp, ACT_DROP, 0);
    h.add_rule(1, drop_tcp, ACT_DROP, 0);
    h.add_rule(1, code3_udp, 2'd3, 0);
    h.add_rule(1, code3_tcp, 2'd3, 0);
    h.add_rule(1, seal_udp, ACT_SEAL, GROUP_A);
    h.add_rule(1, seal_tcp, ACT_SEAL, GROUP_A);
    h.add_rule(1, masked_ah, ACT_SEAL, GROUP_A, 5'h07);
    h.add_rule(1, masked_udp, ACT_SEAL, GROUP_A, 5'h07);
    h.add_rule(1, masked_tcp, ACT_SEAL, GROUP_A, 5'h07);
    tally_start(watched);

    // drop rule, action code 3 and seal rule
    add_case("drop rule, whole", h.host_frame(drop_udp, 900), 1'b0, 36);
    add_short_leaving("drop rule", drop_udp, drop_tcp);
    add_case("action code 3, whole", h.host_frame(code3_udp, 900), 1'b0, 36);
    add_short_leaving("action code 3", code3_udp, code3_tcp);
    add_case("seal rule, whole", h.host_frame(seal_udp, 900), 1'b0, 37);
    add_short_leaving("seal rule", seal_udp, seal_tcp);

    // miss under each default
    add_case("miss drop, whole", h.host_frame(stray(), 900), 1'b0, 35, 1'b0, REG_OPEN_DEFAULT + 3, TO_DROP);
    add_short_leaving("miss drop", stray(), stray(6));
    add_case("miss seal, whole", h.host_frame(stray(), 900), 1'b0, 37, 1'b0, REG_OPEN_DEFAULT + 3, TO_SEAL);
    add_short_leaving("miss seal", stray(), stray(6));
    add_case("miss clear, UDP 1 over", run_short(h.host_frame(stray(), 900), 1), 1'b0, COUNT_OPEN_CLEAR, 1'b1,
             REG_OPEN_DEFAULT + 3, TO_CLEAR);

    // fragment under each default
    add_case("fragment drop, whole", h.host_frame(stray(17, 1'b0, 1'b1), 900), 1'b0, 34, 1'b0,
             REG_OPEN_DEFAULT + 2, TO_DROP);
    add_short_leaving("fragment drop", stray(17, 1'b0, 1'b1), stray(6, 1'b0, 1'b1));
    add_case("fragment seal, whole", h.host_frame(stray(17, 1'b0, 1'b1), 900), 1'b0, 37, 1'b0,
             REG_OPEN_DEFAULT + 2, TO_SEAL);
    add_short_leaving("fragment seal", stray(17, 1'b0, 1'b1), stray(6, 1'b0, 1'b1));

    // seal rules under OPEN_MASK 0x07, hit by frames whose ports differ from the rules'
    add_case("mask 0x07, protocol 51, whole", h.host_frame(masked_ah, 908), 1'b0, 37, 1'b0, REG_OPEN_MASK,
             32'h07);
    add_case("mask 0x07, protocol 51, 1 over", run_short(h.host_frame(masked_ah, 908), 1), 1'b0,
             COUNT_OPEN_CLEAR, 1'b1);
    add_case("mask 0x07, protocol 51, 400 over", run_short(h.host_frame(masked_ah, 910), 400), 1'b0,
             COUNT_OPEN_CLEAR, 1'b1);
    add_short_leaving("mask 0x07, seal rule", other_ports(masked_udp), other_ports(masked_tcp));

    // 142 bytes: IPv4 total length 129 where the frame holds 128, UDP length 109, UDP checksum 0
    exact = run_short(h.host_frame(drop_udp, 100), 1);
    if (exact.length() != 142 || tb_lib::get16(exact.data, 12) != 16'h0800 || exact.data[14] != 8'h45
        || tb_lib::get16(exact.data, 16) != 16'd129 || tb_lib::get16(exact.data, 20) != 16'd0
        || exact.data[23] != 8'd17 || tb_lib::get16(exact.data, 24) != tb_lib::ip_checksum(exact.data, 14, 20)
        || tb_lib::get16(exact.data, 36) == h.sealed_port || tb_lib::get16(exact.data, 38) != 16'd109
        || tb_lib::get16(exact.data, 40) != 16'd0)
      h.fail("open_total_length_early: the 142-byte frame is not built as planned");
    add_case("drop rule, 142 bytes, total length 129", exact, 1'b0, COUNT_OPEN_CLEAR, 1'b1, REG_OPEN_MASK, 32'h1F);

    // controls on the drop rule: malformed drop and seal, then a wrong IPv4 checksum under clear
    add_case("drop rule, malformed drop, UDP 1 over", run_short(h.host_frame(drop_udp, 900), 1), 1'b0, 33, 1'b0,
             REG_OPEN_DEFAULT + 1, TO_DROP);
    add_case("drop rule, malformed seal, UDP 1 over", run_short(h.host_frame(drop_udp, 900), 1), 1'b0, 37, 1'b0,
             REG_OPEN_DEFAULT + 1, TO_SEAL);
    add_case("drop rule, wrong IPv4 checksum, UDP 1 over", run_short(h.host_frame(drop_udp, 900), 1, 1'b1), 1'b0,
             38, 1'b0, REG_OPEN_DEFAULT + 1, TO_CLEAR);

    add_case("sealed frame after", h.line_frame(open_a, 900), 1'b0, COUNT_OPENED, 1'b1);
    run_short_cases();
  endtask

  // ------------------------------------------------------------------
  // runts and aborted frames followed by a sealed frame

  task automatic open_runt();
    int runt_bytes[5] = '{9, 9, 0, 0, 13};
    realtime gap[5] = '{0.0, 20.0e6, 0.0, 20.0e6, 0.0};
    int sealed_bytes[5] = '{256, 256, 256, 256, 60};
    int watched[] = '{9, 33, COUNT_OPENED};
    tally_start(watched);

    // a runt of n bytes (DATA, DATA, LAST1 for 9), or an ABORT after three words when n is 0
    for (int i = 0; i < 5; i++) begin
      tb_frame runt;
      int counter;
      int delivered = h.delivered[1];
      if (runt_bytes[i] > 0) begin
        runt = new;
        runt.data = new[runt_bytes[i]];
        foreach (runt.data[k]) runt.data[k] = 8'(8'hA0 + k);
        counter = 33;
      end else begin
        runt = h.line_frame(open_a, payload_for(256));
        runt.abort_at = 3;
        counter = 9;
      end
      h.line.send(runt);
      lines_sent++;
      if (gap[i] > 0.0) begin
        while (h.line.tx_backlog() > 0) #(1.0e6);
        #(gap[i]);
      end
      begin
        tb_frame sealed = h.line_frame(open_a, payload_for(sealed_bytes[i]));
        sealed.crc_bad = planted("open_runt");
        h.line.send(sealed);
        lines_sent++;
      end
      h.drain();
      #(5.0e6);
      tally_check($sformatf("runt %0d", i), counter, 1);
      tally_check($sformatf("runt %0d", i), COUNT_OPENED, 1);
      if (h.delivered[1] != delivered + 1)
        h.fail($sformatf("runt %0d: the sealed frame after it was not delivered", i));
    end
  endtask

  // ------------------------------------------------------------------
  // a good IPv4 frame straight after a short frame

  int short_seed = 1;

  function automatic byte unsigned draw(int pair, int index);
    return tb_lib::payload_byte(32'h5000 + pair, index, short_seed);
  endfunction

  // A short frame from the line whose parse ends early. Kind 0 is ARP or
  // IPv6, kind 1 the same behind an 802.1Q tag, and kind 2 IPv4 of version
  // 6 with IHL 15. Where an IPv4 header would start, kinds 0 and 1 carry 0x45
  // to 0x4F, which the checksum logic reads as an IHL.
  function automatic tb_frame short_frame(int pair, int kind, int length);
    tb_frame f = new;
    int l3 = kind == 1 ? 18 : 14;
    f.data = new[length];
    for (int i = 0; i < length; i++) f.data[i] = draw(pair, 100 + i);
    for (int i = 0; i < 6; i++) begin
      f.data[i] = 8'(8'h02 + i);
      f.data[6 + i] = 8'(8'h12 + i);
    end
    if (kind == 1) begin
      tb_lib::put16(f.data, 12, 16'h8100);
      tb_lib::put16(f.data, 14, 16'h0064);
    end
    if (kind == 2) begin
      tb_lib::put16(f.data, l3 - 2, 16'h0800);
      f.data[l3] = 8'h6F;
    end else begin
      tb_lib::put16(f.data, l3 - 2, draw(pair, 1) % 2 == 1 ? 16'h86DD : 16'h0806);
      f.data[l3] = 8'(8'h45 + draw(pair, 2) % 11);
    end
    return f;
  endfunction

  // a fixed 39-byte ARP frame, whose byte 14 (0x45) the checksum logic reads as IHL 5
  function automatic tb_frame first_short_frame();
    byte unsigned tail[25] = '{8'h45, 8'h4b, 8'h00, 8'h19, 8'h97, 8'h26, 8'h00, 8'h00, 8'hee, 8'h01, 8'h99,
                               8'h42, 8'hcb, 8'h0f, 8'hd9, 8'h8c, 8'hea, 8'h64, 8'h0d, 8'h2f, 8'h2c, 8'hce,
                               8'h10, 8'h08, 8'h0d};
    tb_frame f = new;
    f.data = new[39];
    for (int i = 0; i < 6; i++) begin
      f.data[i] = 8'(8'h02 + i);
      f.data[6 + i] = 8'(8'h12 + i);
    end
    tb_lib::put16(f.data, 12, 16'h0806);
    foreach (tail[i]) f.data[14 + i] = tail[i];
    f.no_gap = 1'b1;
    return f;
  endfunction

  int short_pairs;
  int short_losses;

  // Sends the pair with nothing queued ahead of it, so that the second frame
  // starts on the link in the word after the first frame's CRC word, or one
  // IDLE word later. The second frame either leaves as it came (52) or is
  // dropped by its own class, and never as IPv4 checksum (38).
  task automatic run_pair(string what, tb_frame short_one, int short_counter, tb_frame good, bit fragment);
    int moved[64];
    int received = h.host.frames_received;
    int errors = h.total_errors();
    int checksum_count = tally[38];
    int left;
    bit lost;

    while (h.line.tx_backlog() > 0) #(1.0e6);
    h.line.send(short_one);
    h.line.send(good);
    lines_sent += 2;
    h.drain(20.0e6);
    #(5.0e6);

    left = h.host.frames_received - received;
    if (left != int'(!fragment))
      h.fail($sformatf("%s: %0d frames left on the host link, %0d expected", what, left, int'(!fragment)));
    moved[short_counter]++;
    moved[fragment ? 37 : COUNT_OPEN_CLEAR]++;
    foreach (tally_watched[i]) tally_check(what, tally_watched[i], moved[tally_watched[i]]);

    lost = left != int'(!fragment) || tally[38] != checksum_count;
    short_pairs++;
    if (lost) short_losses++;
    if (h.total_errors() == errors) $display("[%s] %s: pass", h.scenario, what);
    else if (lost) $display("[%s] %s: FAIL, second frame lost", h.scenario, what);
    else $display("[%s] %s: FAIL", h.scenario, what);
  endtask

  // A conditional between string literals pads the shorter one with spaces in %s, so each part is set by if
  function automatic string pair_name(int pair, tb_frame short_one, int kind, int good_length, bit fragment);
    string kind_name = "ARP or IPv6";
    string gap = "one IDLE";
    string pause = "no pause";
    string second = "UDP";
    if (kind == 1) kind_name = "802.1Q";
    if (kind == 2) kind_name = "version 6, IHL 15";
    if (short_one.no_gap) gap = "no gap";
    if (short_one.pause_after >= 0)
      pause = $sformatf("%0d IDLE after word %0d", short_one.pause_words, short_one.pause_after);
    if (fragment) second = "fragment";
    return $sformatf("pair %0d, %0d-byte %s, %s, %s, %0d-byte %s", pair, short_one.length(), kind_name, pause, gap,
                     good_length, second);
  endfunction

  task automatic open_checksum_after_short();
    int watched[] = '{32, 33, 37, 38, COUNT_OPEN_CLEAR};
    int plain_lengths[8] = '{36, 37, 38, 39, 44, 45, 46, 47};
    int tag_lengths[7] = '{38, 39, 43, 44, 45, 46, 47};
    int version_6_lengths[3] = '{60, 68, 76};
    void'($value$plusargs("seed=%d", short_seed));

    // non-IPv4 and malformed drop, fragment seal, miss clear
    h.write(REG_OPEN_DEFAULT + 0, TO_DROP);
    h.write(REG_OPEN_DEFAULT + 1, TO_DROP);
    h.write(REG_OPEN_DEFAULT + 2, TO_SEAL);
    h.write(REG_OPEN_DEFAULT + 3, TO_CLEAR);
    tally_start(watched);

    run_pair("39-byte ARP, no gap, UDP", first_short_frame(), 32, h.host_frame(stray(), payload_for(80)), 1'b0);
    run_pair("39-byte ARP, no gap, fragment", first_short_frame(), 32,
             h.host_frame(stray(17, 1'b0, 1'b1), payload_for(80)), 1'b1);

    for (int pair = 2; pair < 52; pair++) begin
      int kind = pair % 3;
      int length = kind == 0 ? plain_lengths[draw(pair, 3) % 8]
                 : kind == 1 ? tag_lengths[draw(pair, 3) % 7] : version_6_lengths[draw(pair, 3) % 3];
      int good_length = 62 + draw(pair, 4) % 60;
      bit fragment = pair % 10 == 0;
      tb_frame short_one = short_frame(pair, kind, length);
      tb_frame good = h.host_frame(stray(17, 1'b0, fragment), payload_for(good_length));
      short_one.no_gap = draw(pair, 5) % 2 == 1;
      if (draw(pair, 6) % 3 != 0) begin
        short_one.pause_after = 3 + draw(pair, 7) % ((length + 3) / 4 - 4);
        short_one.pause_words = 1 + draw(pair, 8) % 6;
      end
      run_pair(pair_name(pair, short_one, kind, good_length, fragment), short_one, kind == 2 ? 33 : 32, good,
               fragment);
    end

    $display("[%s] %0d of %0d second frames lost", h.scenario, short_losses, short_pairs);
  endtask
