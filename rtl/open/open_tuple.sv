// Captures the outer addresses and UDP header of every received frame for
// the AAD. It parses only the 802.1Q tag and the IHL, the same way the
// classifier does, and queues one entry per frame in frame order: when the
// UDP header has passed, or at the last beat of a shorter frame. Fields are
// byte strings in frame order. Beats are taken a cycle after the stream,
// from registers, and the beat positions are kept as registered flags, so
// every capture enable is one gate after flip-flops.
module open_tuple #(
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_seen,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,

  output logic [AW:0]  level,
  input  logic         pop,
  output logic         tuple_valid,
  output logic [127:0] tuple          // {IPv4 checksum, UDP length, dst port, src port, dst addr, src addr}
);

  // beat from the stream, one cycle late
  (* keep *) logic seen;
  logic        last;
  logic [63:0] data;

  always_ff @(posedge clk) begin
    seen <= beat_seen && !rst;
    last <= beat_last;
    data <= beat_data;
  end

  logic [3:0]  beat_index;
  logic [63:16] previous;
  logic        vlan;
  logic [3:0]  ihl;
  logic        udp_odd;          // UDP header in lane 6
  logic        at_three;
  logic        at_four;
  logic        at_udp;
  logic        addresses_done;
  logic        udp_done;
  logic        queued;
  logic [95:0] window;

  logic [3:0]  index_next;
  logic        vlan_next;
  logic [3:0]  ihl_next;
  logic [4:0]  quad_next;        // UDP offset is 2 + 4 * quad_next
  logic [3:0]  udp_beat_next;

  logic [15:0] checksum;
  logic [63:0] addresses;
  logic [47:0] udp_header;
  logic        push;
  logic        unused_full;

  assign window = {data[47:0], previous};

  // beat position after this cycle
  always_comb begin
    index_next = beat_index;
    vlan_next  = vlan;
    ihl_next   = ihl;
    if (seen) begin
      if (beat_index != 4'hF) index_next = beat_index + 1'b1;
      if (beat_index == 4'd1) begin
        vlan_next = data[39:32] == 8'h81 && data[47:40] == 8'h00;
        ihl_next  = data[51:48];
      end
      if (beat_index == 4'd2 && vlan) ihl_next = data[19:16];
      if (last) begin
        index_next = '0;
        vlan_next  = 1'b0;
      end
    end
  end

  assign quad_next     = 5'd3 + 5'(vlan_next) + 5'(ihl_next);
  assign udp_beat_next = quad_next[4:1] + 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      beat_index     <= '0;
      vlan           <= 1'b0;
      ihl            <= '0;
      udp_odd        <= 1'b1;
      at_three       <= 1'b0;
      at_four        <= 1'b0;
      at_udp         <= 1'b0;
      addresses_done <= 1'b0;
      udp_done       <= 1'b0;
      queued         <= 1'b0;
      push           <= 1'b0;
    end else begin
      push <= 1'b0;

      beat_index <= index_next;
      vlan       <= vlan_next;
      ihl        <= ihl_next;
      udp_odd    <= quad_next[0];
      at_three   <= index_next == 4'd3;
      at_four    <= index_next == 4'd4;
      at_udp     <= index_next == udp_beat_next && index_next >= 4'd2;

      if (seen) begin
        if (at_four) addresses_done <= 1'b1;
        if (at_udp)  udp_done <= 1'b1;

        if (!queued && (last || (addresses_done || at_four) && (udp_done || at_udp))) begin
          push   <= 1'b1;
          queued <= 1'b1;
        end

        if (last) begin
          addresses_done <= 1'b0;
          udp_done       <= 1'b0;
          queued         <= 1'b0;
        end
      end
    end

  // IPv4 addresses and UDP ports from the last two beats
  always_ff @(posedge clk) begin
    if (seen) previous <= data[63:16];
    if (seen && at_three)
      checksum <= vlan ? data[47:32] : data[15:0];
    if (seen && at_four)
      addresses <= vlan ? window[95:32] : window[63:0];
    if (seen && at_udp)
      udp_header <= udp_odd ? window[79:32] : window[47:0];
  end

  open_fifo #(.WIDTH(128), .DEPTH(DEPTH), .LATE_WRITE(1'b1), .SLICES(4)) u_queue (
    .clk, .rst,
    .push,
    .push_data  ({checksum, udp_header, addresses}),
    .level,
    .full       (unused_full),
    .pop,
    .head_valid (tuple_valid),
    .head_data  (tuple)
  );

endmodule
