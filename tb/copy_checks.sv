// Checkers bound into the engine that keep its registered flag copies in step
`timescale 1ps / 1fs

package copy_check_pkg;

  int enrolled [string];
  int armed [string];

  function automatic void enrol(string kind);
    if (!enrolled.exists(kind)) enrolled[kind] = 0;
    enrolled[kind]++;
  endfunction

  function automatic void arm(string kind);
    if (!armed.exists(kind)) armed[kind] = 0;
    armed[kind]++;
  endfunction

  function automatic string tally(ref int counts [string]);
    string text = "";
    foreach (counts[kind]) text = {text, text == "" ? "" : " ", $sformatf("%s=%0d", kind, counts[kind])};
    return text;
  endfunction

  function automatic void fail(string copy, string what, longint cycle);
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "copy_check";
    $display("FAIL %s: copy check: %s %s, at edge %0d of its clock (%0.3f ns)", scenario, copy, what, cycle,
             $realtime / 1000.0);
    $fatal(1, "copies out of step");
  endfunction

endpackage


// One copy against its reference, from the first edge at which enable is set
module copy_compare #(
  parameter int    WIDTH     = 1,
  parameter string REFERENCE = "its reference"
) (
  input logic             clk,
  input logic             enable,
  input longint           cycle,
  input logic [WIDTH-1:0] copy,
  input logic [WIDTH-1:0] expected
);

  always @(posedge clk)
    if (enable && copy !== expected)
      copy_check_pkg::fail($sformatf("%m"), $sformatf("is %h, %s is %h", copy, REFERENCE, expected), cycle);

endmodule


// Edge count and arming of one checker. Copies with a reset of their own are
// compared once that reset has been seen at an edge, because before it
// nothing sets them equal. Copies loaded from a term in every cycle need only
// one earlier edge.
module copy_clock #(
  parameter string KIND = ""
) (
  input  logic   clk,
  input  logic   rst,
  output longint cycle,
  output logic   started,
  output logic   armed
);

  initial begin
    cycle   = 0;
    started = 1'b0;
    armed   = 1'b0;
    copy_check_pkg::enrol(KIND);
  end

  always @(posedge clk) begin
    cycle   <= cycle + 1;
    started <= 1'b1;
    if (rst && !armed) begin
      armed <= 1'b1;
      copy_check_pkg::arm(KIND);
    end
  end

endmodule


// ---------------------------------------------------------------------------
// Core reset tree

// Every unit's copy of core_rst is core_rst one cycle late.
module tse_top_copies #(
  parameter int COPIES = 1
) (
  input logic clk,
  input logic core_rst
);

  longint cycle;
  logic   started, armed;
  logic   previous = 1'b0;

  copy_clock #(.KIND("tse_top")) edges (.clk, .rst(core_rst), .cycle, .started, .armed);

  always @(posedge clk) previous <= core_rst;

  for (genvar i = 0; i < COPIES; i++) begin : g_reset
    copy_compare #(.REFERENCE("core_rst a cycle earlier")) copy (
      .clk, .enable(started), .cycle, .copy(tse_top.g_reset[i].copy), .expected(previous)
    );
  end

endmodule

module bus_stage_copies #(
  parameter int STAGES = 1
) (
  input logic clk,
  input logic core_rst
);

  longint cycle;
  logic   started, armed;
  logic   previous = 1'b0;

  copy_clock #(.KIND("bus_stage")) edges (.clk, .rst(core_rst), .cycle, .started, .armed);

  always @(posedge clk) previous <= core_rst;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    copy_compare #(.REFERENCE("core_rst a cycle earlier")) rst (
      .clk, .enable(started), .cycle, .copy(bus_stage.g_stage[s].rst), .expected(previous)
    );
  end

endmodule

// Only the stages built with RESET hold a reset copy.
module level_stage_copies #(
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b0
) (
  input logic clk,
  input logic core_rst
);

  if (RESET) begin : g_reset
    longint cycle;
    logic   started, armed;
    logic   previous = 1'b0;

    copy_clock #(.KIND("level_stage")) edges (.clk, .rst(core_rst), .cycle, .started, .armed);

    always @(posedge clk) previous <= core_rst;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      copy_compare #(.REFERENCE("core_rst a cycle earlier")) rst (
        .clk, .enable(started), .cycle, .copy(level_stage.g_stage[s].g_reset.rst), .expected(previous)
      );
    end
  end

endmodule

module event_tally_copies (
  input logic clk,
  input logic core_rst,
  input logic copy
);

  longint cycle;
  logic   started, armed;
  logic   previous = 1'b0;

  copy_clock #(.KIND("event_tally")) edges (.clk, .rst(core_rst), .cycle, .started, .armed);

  always @(posedge clk) previous <= core_rst;

  copy_compare #(.REFERENCE("core_rst a cycle earlier")) rst (
    .clk, .enable(started), .cycle, .copy, .expected(previous)
  );

endmodule

// The open pipe's stage copies are its own rst one cycle late.
module open_pipe_copies #(
  parameter int COPIES = 1
) (
  input logic clk,
  input logic rst
);

  longint cycle;
  logic   started, armed;
  logic   previous = 1'b0;

  copy_clock #(.KIND("open_pipe")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) previous <= rst;

  for (genvar i = 0; i < COPIES; i++) begin : g_reset
    copy_compare #(.REFERENCE("rst a cycle earlier")) copy (
      .clk, .enable(started), .cycle, .copy(open_pipe.g_reset[i].copy), .expected(previous)
    );
  end

endmodule


// ---------------------------------------------------------------------------
// Cipher

// Each group's empty flag is the inverse of its stage's valid flag, and
// next_empty the inverse of next_valid.
module gcm_core_copies #(
  parameter int STAGES = 1,
  parameter int GROUPS = 1
) (
  input logic              clk,
  input logic              rst,
  input logic [STAGES-1:0] filled,
  input logic              feed_valid,
  input logic              next_valid,
  input logic              next_empty
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("gcm_core")) edges (.clk, .rst, .cycle, .started, .armed);

  copy_compare #(.REFERENCE("!next_valid")) next_empty_copy (
    .clk, .enable(armed), .cycle, .copy(next_empty), .expected(!next_valid)
  );

  for (genvar i = 0; i < STAGES; i++) begin : g_pend_stage
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      copy_compare #(.REFERENCE("the stage's !filled")) empty (
        .clk, .enable(armed), .cycle, .copy(gcm_core.g_pend_stage[i].g_group[g].empty), .expected(!filled[i])
      );
    end
  end

  for (genvar g = 0; g < 12; g++) begin : g_feed_group
    copy_compare #(.REFERENCE("!feed_valid")) empty (
      .clk, .enable(armed), .cycle, .copy(gcm_core.g_feed_group[g].empty), .expected(!feed_valid)
    );
  end

endmodule

module gcm_fifo_copies #(
  parameter int SLICES = 1
) (
  input logic clk,
  input logic rst,
  input logic not_full
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("gcm_fifo")) edges (.clk, .rst, .cycle, .started, .armed);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    copy_compare #(.REFERENCE("count != DEPTH")) room (
      .clk, .enable(armed), .cycle, .copy(gcm_fifo.g_slice[s].room), .expected(not_full)
    );
  end

endmodule

// Each slice's free flags are the inverse of filled, and its select is read_select.
module gcm_skid_copies #(
  parameter int SLICES = 1
) (
  input logic       clk,
  input logic       rst,
  input logic [1:0] filled,
  input logic       read_select
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("gcm_skid")) edges (.clk, .rst, .cycle, .started, .armed);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    copy_compare #(.WIDTH(2), .REFERENCE("~filled")) free (
      .clk, .enable(armed), .cycle, .copy(gcm_skid.g_slice[s].free), .expected(~filled)
    );
    copy_compare #(.REFERENCE("read_select")) select (
      .clk, .enable(armed), .cycle, .copy(gcm_skid.g_slice[s].select), .expected(read_select)
    );
  end

endmodule

// Digit and operand copies are the next digit and operand of the cycle before.
module ghash_core_copies #(
  parameter int DIGIT_COPIES   = 1,
  parameter int OPERAND_COPIES = 1
) (
  input logic         clk,
  input logic         rst,
  input logic [63:0]  digit_next,
  input logic [127:0] operand_next
);

  longint       cycle;
  logic         started, armed;
  logic [63:0]  digit_before = '0;
  logic [127:0] operand_before = '0;

  copy_clock #(.KIND("ghash_core")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) begin
    digit_before   <= digit_next;
    operand_before <= operand_next;
  end

  for (genvar q = 0; q < DIGIT_COPIES; q++) begin : g_digit_copy
    copy_compare #(.WIDTH(64), .REFERENCE("digit_next a cycle earlier")) copy (
      .clk, .enable(started), .cycle, .copy(ghash_core.g_digit_copy[q].copy), .expected(digit_before)
    );
  end

  for (genvar p = 0; p < OPERAND_COPIES; p++) begin : g_operand_copy
    copy_compare #(.WIDTH(128), .REFERENCE("operand_next a cycle earlier")) copy (
      .clk, .enable(started), .cycle, .copy(ghash_core.g_operand_copy[p].copy), .expected(operand_before)
    );
  end

endmodule


// ---------------------------------------------------------------------------
// Seal pipe and the queues of the seal side

module seal_pipe_copies (
  input logic clk,
  input logic rst,
  input logic epoch_wait_next,
  input logic sequence_wait_next,
  input logic tag_held
);

  longint cycle;
  logic   started, armed;
  logic   epoch_before = 1'b0;
  logic   sequence_before = 1'b0;

  copy_clock #(.KIND("seal_pipe")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) begin
    epoch_before    <= !rst && epoch_wait_next;
    sequence_before <= !rst && sequence_wait_next;
  end

  for (genvar g = 0; g < 12; g++) begin : g_key_group
    copy_compare #(.REFERENCE("epoch_wait_next a cycle earlier")) waiting (
      .clk, .enable(started), .cycle, .copy(seal_pipe.g_key_group[g].waiting), .expected(epoch_before)
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_sequence_group
    copy_compare #(.REFERENCE("sequence_wait_next a cycle earlier")) waiting (
      .clk, .enable(started), .cycle, .copy(seal_pipe.g_sequence_group[g].waiting), .expected(sequence_before)
    );
  end

  for (genvar q = 0; q < 4; q++) begin : g_tag_quarter
    copy_compare #(.REFERENCE("!tag_held")) empty (
      .clk, .enable(armed), .cycle, .copy(seal_pipe.g_tag_quarter[q].empty), .expected(!tag_held)
    );
  end

endmodule

module classify_queue_copies #(
  parameter int SLICES = 1
) (
  input logic clk,
  input logic rst,
  input logic full
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("classify_queue")) edges (.clk, .rst, .cycle, .started, .armed);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    copy_compare #(.REFERENCE("!full")) room (
      .clk, .enable(armed), .cycle, .copy(classify_queue.g_slice[s].room), .expected(!full)
    );
  end

endmodule


// ---------------------------------------------------------------------------
// Open pipe

// The running bits have no separate master, so bits 1 to 3 follow bit 0.
module open_back_copies (
  input logic       clk,
  input logic       rst,
  input logic [3:0] running,
  input logic       hold_valid
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("open_back")) edges (.clk, .rst, .cycle, .started, .armed);

  for (genvar k = 1; k < 4; k++) begin : g_running
    copy_compare #(.REFERENCE("running[0]")) running_copy (
      .clk, .enable(armed), .cycle, .copy(running[k]), .expected(running[0])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    copy_compare #(.REFERENCE("hold_valid")) held (
      .clk, .enable(armed), .cycle, .copy(open_back.g_half[h].held), .expected(hold_valid)
    );
  end

endmodule

// open_front and open_verdict keep their idle flag as four bits without a master.
module idle_copies #(
  parameter string KIND = ""
) (
  input logic       clk,
  input logic       rst,
  input logic [3:0] idle
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND(KIND)) edges (.clk, .rst, .cycle, .started, .armed);

  for (genvar k = 1; k < 4; k++) begin : g_idle
    copy_compare #(.REFERENCE("idle[0]")) idle_copy (
      .clk, .enable(armed), .cycle, .copy(idle[k]), .expected(idle[0])
    );
  end

endmodule

// deciding is the ARITH state a cycle late, and idle and waiting follow copy 0.
module open_fetch_copies #(
  parameter int COPIES = 1
) (
  input logic clk,
  input logic rst,
  input logic arith
);

  longint cycle;
  logic   started, armed;
  logic   arith_before = 1'b0;

  copy_clock #(.KIND("open_fetch")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) arith_before <= !rst && arith;

  for (genvar q = 0; q < COPIES; q++) begin : g_capture
    copy_compare #(.REFERENCE("state == ARITH a cycle earlier")) deciding_copy (
      .clk, .enable(started), .cycle, .copy(open_fetch.g_capture[q].deciding_copy), .expected(arith_before)
    );
    if (q > 0) begin : g_sibling
      copy_compare #(.REFERENCE("g_capture[0].idle_copy")) idle_copy (
        .clk, .enable(armed), .cycle,
        .copy(open_fetch.g_capture[q].idle_copy), .expected(open_fetch.g_capture[0].idle_copy)
      );
      copy_compare #(.REFERENCE("g_capture[0].waiting_copy")) waiting_copy (
        .clk, .enable(armed), .cycle,
        .copy(open_fetch.g_capture[q].waiting_copy), .expected(open_fetch.g_capture[0].waiting_copy)
      );
    end
  end

endmodule

// Every slice keeps its own pointers and flags. Slice 0's write pointer
// trails the count of accepted pushes by the push still on its way in, and
// each late push is the push of the cycle before.
module open_fifo_copies #(
  parameter int SLICES     = 1,
  parameter bit LATE_WRITE = 1'b0,
  parameter int AW         = 1
) (
  input logic        clk,
  input logic        rst,
  input logic        push,
  input logic [AW:0] accepted
);

  typedef struct packed {
    logic [AW:0] write_pointer;
    logic [AW:0] read_pointer;
    logic        filled;
    logic        loaded;
  } slice_t;

  longint      cycle;
  logic        started, armed;
  logic        push_before = 1'b0;
  logic [AW:0] in_flight;
  slice_t      first;

  copy_clock #(.KIND("open_fifo")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) push_before <= push && !rst;

  assign first = '{open_fifo.g_slice[0].write_pointer, open_fifo.g_slice[0].read_pointer,
                   open_fifo.g_slice[0].filled, open_fifo.g_slice[0].loaded};

  if (LATE_WRITE) begin : g_late_count
    assign in_flight = (AW+1)'(open_fifo.g_slice[0].g_late.push_late);
  end else begin : g_direct_count
    assign in_flight = '0;
  end

  copy_compare #(.WIDTH(AW+1), .REFERENCE("accepted less the late push")) write_pointer (
    .clk, .enable(armed), .cycle, .copy(first.write_pointer), .expected(accepted - in_flight)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    if (s > 0) begin : g_sibling
      slice_t state;

      assign state = '{open_fifo.g_slice[s].write_pointer, open_fifo.g_slice[s].read_pointer,
                       open_fifo.g_slice[s].filled, open_fifo.g_slice[s].loaded};

      copy_compare #(.WIDTH($bits(slice_t)), .REFERENCE("slice 0's {write_pointer, read_pointer, filled, loaded}")) pointers (
        .clk, .enable(armed), .cycle, .copy(state), .expected(first)
      );
    end
    if (LATE_WRITE) begin : g_late
      copy_compare #(.REFERENCE("push && !rst a cycle earlier")) push_late (
        .clk, .enable(started), .cycle, .copy(open_fifo.g_slice[s].g_late.push_late), .expected(push_before)
      );
    end
  end

endmodule


// ---------------------------------------------------------------------------
// Link receive side: the hand-off to the core on the core clock, training and
// reset copies on the receive SCLK

module link_rx_core_copies #(
  parameter int E_COPIES   = 1,
  parameter int H_COPIES   = 1,
  parameter int OUT_COPIES = 1
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  load_next,
  input logic                  move_next,
  input logic [OUT_COPIES-1:0] s_valid,
  input logic [OUT_COPIES-1:0] out_valid
);

  longint cycle;
  logic   started, armed;
  logic   load_before = 1'b0;
  logic   move_before = 1'b0;

  copy_clock #(.KIND("link_rx_core")) edges (.clk, .rst, .cycle, .started, .armed);

  always @(posedge clk) begin
    load_before <= load_next;
    move_before <= move_next;
  end

  for (genvar k = 0; k <= E_COPIES; k++) begin : g_load_flag
    copy_compare #(.REFERENCE("load_next a cycle earlier")) load_copy (
      .clk, .enable(started), .cycle, .copy(link_rx_core.g_load_flag[k].load_copy), .expected(load_before)
    );
  end

  for (genvar k = 0; k <= H_COPIES; k++) begin : g_move_flag
    copy_compare #(.REFERENCE("move_next a cycle earlier")) move_copy (
      .clk, .enable(started), .cycle, .copy(link_rx_core.g_move_flag[k].move_copy), .expected(move_before)
    );
  end

  for (genvar k = 1; k < OUT_COPIES; k++) begin : g_out
    copy_compare #(.REFERENCE("s_valid[0]")) s_valid_copy (
      .clk, .enable(armed), .cycle, .copy(s_valid[k]), .expected(s_valid[0])
    );
    copy_compare #(.REFERENCE("out_valid[0]")) out_valid_copy (
      .clk, .enable(armed), .cycle, .copy(out_valid[k]), .expected(out_valid[0])
    );
  end

endmodule

// The ring enables and clears reset asynchronously with rst[1], which only
// rises between edges and falls on one. A copy therefore holds its reset
// value at every edge at which rst[1] is high or was high at the edge
// before, and the next-state term of the edge before at every other edge.
module link_rx_train_copies #(
  parameter int RING_COPIES = 1
) (
  input logic clk,
  input logic reset,
  input logic turning_next,
  input logic loading_next,
  input logic slip_clear,
  input logic skew_clear
);

  longint cycle;
  logic   started, armed;
  logic   reset_before = 1'b1;
  logic   turning_before = 1'b0;
  logic   loading_before = 1'b1;
  logic   turning_expected, loading_expected;

  copy_clock #(.KIND("link_rx_train")) edges (.clk, .rst(reset), .cycle, .started, .armed);

  always @(posedge clk) begin
    reset_before   <= reset;
    turning_before <= turning_next;
    loading_before <= loading_next;
  end

  assign turning_expected = (reset || reset_before) ? 1'b0 : turning_before;
  assign loading_expected = (reset || reset_before) ? 1'b1 : loading_before;

  for (genvar k = 0; k < RING_COPIES; k++) begin : g_ring_enable
    copy_compare #(.REFERENCE("turning_next a cycle earlier")) turning_copy (
      .clk, .enable(started), .cycle, .copy(link_rx_train.g_ring_enable[k].turning_copy), .expected(turning_expected)
    );
    copy_compare #(.REFERENCE("loading_next a cycle earlier")) loading_copy (
      .clk, .enable(started), .cycle, .copy(link_rx_train.g_ring_enable[k].loading_copy), .expected(loading_expected)
    );
  end

  copy_compare #(.REFERENCE("loading_next a cycle earlier")) slip_clear_copy (
    .clk, .enable(started), .cycle, .copy(slip_clear), .expected(loading_expected)
  );
  copy_compare #(.REFERENCE("loading_next a cycle earlier")) skew_clear_copy (
    .clk, .enable(started), .cycle, .copy(skew_clear), .expected(loading_expected)
  );

endmodule

// Every copy is set with arst_in and otherwise loads early, so once early
// has been high at an edge all copies agree for good. The term itself is
// compared only across edges without an assertion of arst_in in between.
module link_reset_copies_copies #(
  parameter int COPIES = 1
) (
  input logic clk,
  input logic arst_in,
  input logic early
);

  longint cycle;
  logic   started, armed;
  logic   early_previous = 1'b0;
  logic   quiet_previous = 1'b0;
  int     assertions = 0;
  int     assertions_seen = 0;
  logic   quiet;

  copy_clock #(.KIND("link_reset_copies")) edges (.clk, .rst(early), .cycle, .started, .armed);

  always @(posedge arst_in) assertions <= assertions + 1;

  assign quiet = !arst_in && assertions == assertions_seen;

  always @(posedge clk) begin
    early_previous  <= early;
    quiet_previous  <= quiet;
    assertions_seen <= assertions;
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    copy_compare #(.REFERENCE("early a cycle earlier")) copy (
      .clk, .enable(started && quiet_previous && quiet), .cycle,
      .copy(link_reset_copies.g_copy[i].copy), .expected(early_previous)
    );
    if (i > 0) begin : g_sibling
      copy_compare #(.REFERENCE("g_copy[0].copy")) sibling (
        .clk, .enable(armed), .cycle,
        .copy(link_reset_copies.g_copy[i].copy), .expected(link_reset_copies.g_copy[0].copy)
      );
    end
  end

endmodule


// ---------------------------------------------------------------------------
// Register bus and key store

// The identifier beside the seal pipeline takes the writes STAGES cycles
// after the read-back copy, and neither is ever reset. Both table stages
// take the same staged writes in the same cycle.
module reg_bus_copies #(
  parameter int STAGES = 1
) (
  input logic         clk,
  input logic         rst,
  input logic [31:0]  sender_stage,
  input logic [47:0]  sender_value,
  input logic [31:0]  staged,
  input logic [47:0]  sender_id,
  input logic         table_rst,
  input logic [126:0] seal_table,
  input logic [126:0] open_table
);

  longint      cycle;
  logic        started, armed;
  logic        table_armed = 1'b0;
  logic [79:0] history [STAGES];
  int          edges_seen = 0;

  copy_clock #(.KIND("reg_bus")) edges (.clk, .rst, .cycle, .started, .armed);

  initial for (int k = 0; k < STAGES; k++) history[k] = '0;

  always @(posedge clk) begin
    history[0] <= {sender_value, sender_stage};
    for (int k = 1; k < STAGES; k++) history[k] <= history[k-1];
    if (edges_seen < STAGES) edges_seen <= edges_seen + 1;
    if (table_rst) table_armed <= 1'b1;
  end

  copy_compare #(.WIDTH(48), .REFERENCE("sender_value STAGES cycles earlier")) sender_copy (
    .clk, .enable(edges_seen == STAGES), .cycle, .copy(sender_id), .expected(history[STAGES-1][79:32])
  );
  copy_compare #(.WIDTH(32), .REFERENCE("sender_stage STAGES cycles earlier")) sender_staged (
    .clk, .enable(edges_seen == STAGES), .cycle, .copy(staged), .expected(history[STAGES-1][31:0])
  );
  copy_compare #(.WIDTH(127), .REFERENCE("u_seal_stage's {tbl_write, tbl_row, tbl_key, tbl_entry}")) open_table_copy (
    .clk, .enable(table_armed), .cycle, .copy(open_table), .expected(seal_table)
  );

endmodule

// The capture enable stands for an idle command engine.
module key_epoch_copies (
  input logic clk,
  input logic rst,
  input logic command_capture,
  input logic command_idle
);

  longint cycle;
  logic   started, armed;

  copy_clock #(.KIND("key_epoch")) edges (.clk, .rst, .cycle, .started, .armed);

  copy_compare #(.REFERENCE("command_step == 0")) capture (
    .clk, .enable(armed), .cycle, .copy(command_capture), .expected(command_idle)
  );

endmodule


// ---------------------------------------------------------------------------
// Census

// A bind whose target is misspelt or renamed is dropped without a word, so
// each bench states how many checkers of each kind it must hold, and every
// one of them must have seen its reset by ARMED_BY.
module copy_census #(
  parameter string EXPECTED = "",
  parameter real   ARMED_BY = 0.0
) ();

  task automatic stop(string what);
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "copy_check";
    $display("FAIL %s: copy check census: %s", scenario, what);
    $fatal(1, "copy check census");
  endtask

  initial begin
    string found;
    #1;
    found = copy_check_pkg::tally(copy_check_pkg::enrolled);
    if (found != EXPECTED) stop($sformatf("checkers %s, expected %s", found, EXPECTED));
    $display("copy checks: %s", found);
    #(ARMED_BY);
    if (copy_check_pkg::tally(copy_check_pkg::armed) != found)
      stop($sformatf("armed by %0.3f ns: %s of %s", ARMED_BY / 1000.0, copy_check_pkg::tally(copy_check_pkg::armed), found));
  end

endmodule


// ---------------------------------------------------------------------------
// Binds

bind tse_top tse_top_copies #(.COPIES(RESET_COPIES)) copies (.clk, .core_rst);
bind bus_stage bus_stage_copies #(.STAGES(STAGES)) copies (.clk, .core_rst);
bind level_stage level_stage_copies #(.STAGES(STAGES), .RESET(RESET)) copies (.clk, .core_rst);
bind event_tally event_tally_copies copies (.clk, .core_rst, .copy(rst));
bind open_pipe open_pipe_copies #(.COPIES(RESET_COPIES)) copies (.clk, .rst);

bind gcm_core gcm_core_copies #(.STAGES(GH_PENDING + 1), .GROUPS((PEND_BITS + 31) / 32)) copies (
  .clk, .rst, .filled(stage_filled), .feed_valid, .next_valid, .next_empty
);
bind gcm_fifo gcm_fifo_copies #(.SLICES(SLICES)) copies (.clk, .rst, .not_full(count != (AW+1)'(DEPTH)));
bind gcm_skid gcm_skid_copies #(.SLICES(SLICES)) copies (.clk, .rst, .filled, .read_select);
bind ghash_core ghash_core_copies #(.DIGIT_COPIES(DIGIT_COPIES), .OPERAND_COPIES(OPERAND_COPIES)) copies (
  .clk, .rst, .digit_next, .operand_next
);

bind seal_pipe seal_pipe_copies copies (.clk, .rst, .epoch_wait_next, .sequence_wait_next, .tag_held);
bind classify_queue classify_queue_copies #(.SLICES(SLICES)) copies (.clk, .rst, .full);

bind open_back open_back_copies copies (.clk, .rst, .running, .hold_valid);
bind open_front idle_copies #(.KIND("open_front")) copies (.clk, .rst, .idle);
bind open_verdict idle_copies #(.KIND("open_verdict")) copies (.clk, .rst, .idle);
bind open_fetch open_fetch_copies #(.COPIES(COPIES)) copies (.clk, .rst, .arith(state == ARITH));
bind open_fifo open_fifo_copies #(.SLICES(SLICES), .LATE_WRITE(LATE_WRITE), .AW(AW)) copies (
  .clk, .rst, .push, .accepted
);

bind link_rx_core link_rx_core_copies #(.E_COPIES(E_COPIES), .H_COPIES(H_COPIES), .OUT_COPIES(OUT_COPIES)) copies (
  .clk, .rst, .load_next, .move_next, .s_valid, .out_valid
);
bind link_rx_train link_rx_train_copies #(.RING_COPIES(RING_COPIES)) copies (
  .clk, .reset(rst[1]), .turning_next, .loading_next, .slip_clear, .skew_clear
);
bind link_reset_copies link_reset_copies_copies #(.COPIES(COPIES)) copies (.clk, .arst_in, .early);

bind reg_bus reg_bus_copies #(.STAGES(STAGES)) copies (
  .clk, .rst, .sender_stage, .sender_value,
  .staged(u_sender_copy.staged), .sender_id(u_sender_copy.sender_id),
  .table_rst(u_seal_stage.rst),
  .seal_table({u_seal_stage.tbl_write, u_seal_stage.tbl_row, u_seal_stage.tbl_key, u_seal_stage.tbl_entry}),
  .open_table({u_open_stage.tbl_write, u_open_stage.tbl_row, u_open_stage.tbl_key, u_open_stage.tbl_entry})
);
bind key_epoch key_epoch_copies copies (.clk, .rst, .command_capture, .command_idle(command_step == '0));

// Every checker of the engine, on a clock that has been running through a
// reset by 40 us, long before the links lock
bind tb_top copy_census #(
  .EXPECTED({"bus_stage=18 classify_queue=12 event_tally=6 gcm_core=2 gcm_fifo=10 gcm_skid=4 ghash_core=2 ",
             "key_epoch=1 level_stage=10 link_reset_copies=2 link_rx_core=2 link_rx_train=2 open_back=1 ",
             "open_fetch=1 open_fifo=9 open_front=1 open_pipe=1 open_verdict=1 reg_bus=1 seal_pipe=1 tse_top=1"}),
  .ARMED_BY(40.0e6)
) copy_census ();
