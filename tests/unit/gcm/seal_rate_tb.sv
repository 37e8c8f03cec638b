// Line rate of seal_pipe with its cipher on back-to-back host frames
`timescale 1ns / 1ps

module seal_rate_tb;
  import tse_pkg::*;
  import link_pkg::*;

  // The core clock is 10 ns here and the line clock is 1.6 times as fast, as 150 MHz is to
  // 93.75 MHz. A line frame of N bytes takes N / 4 link words, its CRC word and a gap.
  localparam int WARMUP = 8;
  localparam int EPOCH_CYCLES = 8;
  localparam int COUNTER_CYCLES = 10;
  localparam int FIFO_ENTRIES = 512;

  // +frame_bytes host frame size, +frames count, +limit_x100 cycles a frame times 100 with a
  // transmit side that is always ready, or +line=1 for the line path of tse_top, whose limit
  // is the line itself
  int frame_bytes = 256;
  int frames = 40;
  int line = 0;
  int limit_x100 = 4750;
  string name = "gcm_seal_pipe_line_rate";

  initial begin
    void'($value$plusargs("frame_bytes=%d", frame_bytes));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("line=%d", line));
    void'($value$plusargs("limit_x100=%d", limit_x100));
    void'($value$plusargs("name=%s", name));
  end

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic line_clk = 1'b0;
  initial begin
    #0.3;
    forever #3.125 line_clk = ~line_clk;
  end

  logic          desc_valid = 1'b0, desc_ready;
  frame_desc_t   desc;
  logic          in_valid = 1'b0, in_ready, in_last = 1'b0, in_error = 1'b0;
  logic [63:0]   in_data = '0;
  logic [3:0]    in_bytes = 4'd8;
  logic          seal_req_valid, seal_req_ready = 1'b1, seal_rsp_valid = 1'b0;
  logic [9:0]    seal_req_group;
  logic          seq_req_valid, seq_req_ready = 1'b1, seq_rsp_valid = 1'b0;
  logic [9:0]    seq_req_group;
  logic          tx_valid, tx_ready, tx_last, tx_error;
  logic [63:0]   tx_data;
  logic [3:0]    tx_bytes;
  logic          stat_valid, ev_valid, ev2_valid;
  logic [10:0]   stat_word;
  logic [6:0]    ev_index, ev2_index;

  seal_pipe #(.SBOX_RAM(14'b00_0000_0111_1111)) dut (
    .clk, .rst,
    .transmit_enable(1'b1), .sender_id(48'h0200_0000_0001), .sealed_port(16'd4791),
    .desc_valid, .desc_ready, .desc,
    .in_valid, .in_ready, .in_data, .in_last, .in_bytes, .in_error,
    .seal_req_valid, .seal_req_ready, .seal_req_group,
    .seal_rsp_valid, .seal_rsp_state(4'b1001), .seal_rsp_key({8{32'h0123_4567}}),
    .seal_rsp_h(128'h66E9_4BD4_EF8A_2C3B_884C_FA59_CA34_2B2E), .seal_rsp_uncorrectable(1'b0),
    .seq_req_valid, .seq_req_ready, .seq_req_group,
    .seq_rsp_valid, .seq_rsp_sequence(48'd1000), .seq_rsp_index(12'd7), .seq_rsp_status(2'd0),
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes, .tx_error,
    .stat_valid, .stat_word, .ev_valid, .ev_index, .ev2_valid, .ev2_index
  );

  // the flag copies inside the seal pipe, checked by tb/copy_checks.sv
  copy_census #(.EXPECTED("bus_stage=1 classify_queue=4 gcm_core=1 gcm_fifo=5 gcm_skid=2 ghash_core=1 seal_pipe=1"),
              .ARMED_BY(1.0e6)) copy_census ();

  // Epoch, key and counter fetches answer after the longest time that their units allow
  int epoch_wait = -1, counter_wait = -1;

  always @(posedge clk) begin
    seal_rsp_valid <= epoch_wait == 1;
    seq_rsp_valid  <= counter_wait == 1;
    if (epoch_wait > 0) epoch_wait <= epoch_wait - 1;
    if (counter_wait > 0) counter_wait <= counter_wait - 1;
    if (seal_req_valid && seal_req_ready) epoch_wait <= EPOCH_CYCLES - 1;
    if (seq_req_valid && seq_req_ready) counter_wait <= COUNTER_CYCLES - 1;
  end

  // IPv4 and UDP frame to one flow, without options or tag
  function automatic logic [7:0] frame_byte(int i);
    case (i)
      12: return 8'h08;
      13: return 8'h00;
      14: return 8'h45;
      16: return 8'((frame_bytes - 14) >> 8);
      17: return 8'(frame_bytes - 14);
      22: return 8'd64;
      23: return 8'd17;
      38: return 8'((frame_bytes - 34) >> 8);
      39: return 8'(frame_bytes - 34);
      default: return 8'(i * 7 + 3);
    endcase
  endfunction

  initial begin
    desc = '0;
    desc.action = ACT_SEAL;
    desc.group = 10'd5;
    desc.ihl = 4'd5;
    #1 desc.ip_length = 16'(frame_bytes - 14);
  end

  // Store side: descriptors and beats always offered
  int desc_sent = 0, beat = 0, frame_in = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (desc_valid && desc_ready) desc_sent <= desc_sent + 1;
      if (in_valid && in_ready) begin
        if (in_last) begin
          beat     <= 0;
          frame_in <= frame_in + 1;
        end else begin
          beat <= beat + 1;
        end
      end
    end
  end

  always_comb begin
    desc_valid = !rst && desc_sent < frames;
    in_valid   = !rst && frame_in < frames;
    in_last    = beat == frame_bytes / 8 - 1;
    for (int b = 0; b < 8; b++) in_data[8*b +: 8] = frame_byte(8 * beat + b);
  end

  // Line path as in tse_top: the two boundary stages, the transmit FIFO writer, and the FIFO
  // drained one link word per line clock with a gap after each CRC word
  logic                   stage_valid, stage_ready, stage_last, stage_error;
  logic [63:0]            stage_data;
  logic [3:0]             stage_bytes;
  logic                   stage_in_ready;
  logic                   fifo_write, fifo_frame, fifo_full = 1'b0, tx_abort;
  logic [ENTRY_WIDTH-1:0] fifo_data;

  assign tx_ready = line != 0 ? stage_in_ready : 1'b1;

  bus_stage #(.WIDTH(70), .STAGES(2), .READY(1'b1)) u_line_stage (
    .clk, .core_rst(rst),
    .in_valid(tx_valid && line != 0), .in_ready(stage_in_ready),
    .in_data({tx_data, tx_bytes, tx_last, tx_error}),
    .out_valid(stage_valid), .out_ready(stage_ready),
    .out_data({stage_data, stage_bytes, stage_last, stage_error})
  );

  link_tx_core u_tx_core (
    .clk, .rst, .hold(1'b0),
    .tx_valid(stage_valid), .tx_ready(stage_ready), .tx_data(stage_data),
    .tx_last(stage_last), .tx_bytes(stage_bytes), .tx_error(stage_error),
    .fifo_write, .fifo_frame, .fifo_data, .fifo_full, .ev_abort(tx_abort)
  );

  // Writes are taken at the falling edge, where the writer's outputs are settled, and full is
  // raised one entry early because the writer sees it a cycle late.
  logic [ENTRY_WIDTH-1:0] fifo [$];

  always @(negedge clk) begin
    if (fifo_write) fifo.push_back(fifo_data);
    fifo_full = fifo.size() >= FIFO_ENTRIES - 1;
  end

  logic [ENTRY_WIDTH-1:0] entry;
  logic second = 1'b0, gap = 1'b0;
  int line_cycle = 0, line_frames = 0, line_idle = 0, fifo_peak = 0;
  int line_end[$];

  always @(posedge line_clk) begin
    line_cycle++;
    if (fifo.size() > fifo_peak) fifo_peak = fifo.size();
    if (gap) begin
      gap = 1'b0;
    end else if (fifo.size() == 0) begin
      if (line_frames >= WARMUP && line_frames < frames) line_idle++;
    end else begin
      entry = fifo[0];
      if ((second ? entry[70:68] : entry[66:64]) == LINK_CRC) begin
        gap = 1'b1;
        line_end.push_back(line_cycle);
        line_frames++;
      end
      if (second || entry[70:68] == LINK_IDLE) begin
        void'(fifo.pop_front());
        second = 1'b0;
      end else begin
        second = 1'b1;
      end
    end
  end

  // Pipeline side: count the bytes of every frame and time the frame ends
  int cycle = 0, frame_out = 0, bytes = 0, errors = 0;
  int end_cycle[$];

  always @(posedge clk) begin
    cycle++;
    if (!rst && tx_valid && tx_ready) begin
      bytes += int'(tx_bytes);
      if (tx_last) begin
        if (bytes != frame_bytes + 40 || tx_error) begin
          if (errors < 4) $display("  frame %0d: %0d bytes, error %b, expected %0d bytes", frame_out, bytes,
                                   tx_error, frame_bytes + 40);
          errors++;
        end
        end_cycle.push_back(cycle);
        frame_out++;
        bytes = 0;
      end
    end
  end

  // A sealed frame of frame_bytes + 40 bytes takes (frame_bytes + 40) / 4 + 2 link words
  initial begin
    int span, limit_cycles, line_span, line_words;
    real pipe_rate, line_rate;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    limit_cycles = 200 * frames;
    while ((frame_out < frames || (line != 0 && line_frames < frames)) && limit_cycles > 0) begin
      @(posedge clk);
      limit_cycles--;
    end
    if (frame_out < frames || (line != 0 && line_frames < frames)) begin
      $display("FAIL %s: %0d of %0d frames left the pipeline, %0d reached the line", name, frame_out, frames,
               line_frames);
    end else begin
      span = end_cycle[frames - 1] - end_cycle[WARMUP - 1];
      pipe_rate = real'(span) / (frames - WARMUP);
      if (line == 0) begin
        if (errors != 0 || 100 * span > limit_x100 * (frames - WARMUP))
          $display("FAIL %s: %0d cycles for %0d frames of %0d bytes, %0.2f a frame, limit %0.2f; %0d bad frames",
                   name, span, frames - WARMUP, frame_bytes, pipe_rate, limit_x100 / 100.0, errors);
        else
          $display("PASS %s (%0d cycles for %0d frames of %0d bytes, %0.2f a frame, limit %0.2f)",
                   name, span, frames - WARMUP, frame_bytes, pipe_rate, limit_x100 / 100.0);
      end else begin
        // the line is full when it leaves no IDLE word beyond the gaps
        line_words = (frame_bytes + 40) / 4 + 2;
        line_span  = line_end[frames - 1] - line_end[WARMUP - 1];
        line_rate  = real'(line_span) / 1.6 / (frames - WARMUP);
        if (errors != 0 || line_idle != 0 || line_span > line_words * (frames - WARMUP))
          $display("FAIL %s: line %0.2f cycles a frame with %0d IDLE words beyond the gaps, limit %0.2f, pipeline %0.2f, FIFO peak %0d entries; %0d bad frames",
                   name, line_rate, line_idle, line_words / 1.6, pipe_rate, fifo_peak, errors);
        else
          $display("PASS %s (line %0.2f cycles a frame over %0d frames of %0d bytes, no IDLE word beyond the gaps, limit %0.2f, pipeline %0.2f, FIFO peak %0d entries)",
                   name, line_rate, frames - WARMUP, frame_bytes, line_words / 1.6, pipe_rate, fifo_peak);
      end
    end
    $finish;
  end

endmodule
