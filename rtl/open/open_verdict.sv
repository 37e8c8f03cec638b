// Decides every frame written into the hold buffer, in frame order. A clear
// frame is kept when the link said good, unless it was held for its end and
// keeps its early drop. An opened frame is checked for its
// link status, tag and receive policy, and only then asks the replay tracker,
// whose accept is the commit. The received tag is aligned one byte per cycle
// while the cipher's tag is still on its way.
module open_verdict
  import tse_pkg::*;
  import open_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         verdict_valid,
  input  verdict_t     verdict,
  output logic         verdict_pop,

  input  logic         written,          // a frame's last beat entered the hold buffer

  input  logic         tag_valid,
  input  logic [127:0] tag,
  output logic         tag_ready,

  output logic         chk_valid,
  input  logic         chk_ready,
  output logic [11:0]  chk_index,
  output logic [9:0]   chk_group,
  output logic [47:0]  chk_sender,
  output logic [47:0]  chk_sequence,
  input  logic         rsp_valid,
  input  logic [2:0]   rsp_verdict,

  output logic         commit_valid,
  output logic         commit_keep,

  output logic         stat_valid,
  output logic [10:0]  stat_word,

  output logic         ev_valid,
  output logic [6:0]   ev_index
);

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    DECIDE,
    CHECK,
    RESPONSE
  } state_t;

  state_t       state;
  logic [4:0]   frames_written;
  logic         current_bad;
  logic         current_truncated;
  logic         current_refused;
  logic         current_policy_ok;
  logic [183:0] window;
  logic [2:0]   shift;
  logic         tag_match;
  logic         pending;
  logic         refuse;

  assign verdict_pop = state == IDLE && verdict_valid && pending;
  assign tag_ready   = state == ALIGN && shift == '0 && tag_valid;
  assign refuse      = current_bad || current_truncated || !tag_match || !current_policy_ok;

  // frames written and not yet decided
  logic [4:0] frames_next;

  assign frames_next = frames_written + 5'(written) - 5'(verdict_pop);

  always_ff @(posedge clk)
    if (rst) begin
      frames_written <= '0;
      pending        <= 1'b0;
    end else begin
      frames_written <= frames_next;
      pending        <= frames_next != '0;
    end

  // The head verdict is copied in every idle cycle, a slice per flag copy,
  // so the copy taken with verdict_pop stays and the pop enables nothing
  // wide. A clear frame's decision is made from the head itself.
  (* keep *) logic [3:0] idle;

  (* keep *) always_ff @(posedge clk)
    if (rst)
      idle <= '1;
    else if (verdict_pop && verdict.opened)
      idle <= '0;
    else if (state == DECIDE && refuse || state == RESPONSE && rsp_valid)
      idle <= '1;

  always_ff @(posedge clk) begin
    if (idle[0]) begin
      current_bad       <= verdict.bad;
      current_truncated <= verdict.truncated;
      current_refused   <= verdict.refused;
      current_policy_ok <= verdict.policy_ok;
      shift             <= verdict.tag_shift;
    end else if (state == ALIGN && shift != '0) begin
      shift <= shift - 1'b1;
    end
    if (idle[1]) begin
      chk_index    <= verdict.replay_index;
      chk_group    <= verdict.group;
      chk_sender   <= verdict.sender;
      chk_sequence <= verdict.sequence_number;
    end
    if (tag_ready) tag_match <= window[127:0] == tag;
  end

  for (genvar q = 0; q < 2; q++) begin : g_window
    always_ff @(posedge clk)
      if (idle[q+2])
        window[92*q +: 92] <= verdict.tag_window[92*q +: 92];
      else if (state == ALIGN && shift != '0)
        window[92*q +: 92] <= q == 0 ? window[8 +: 92] : {8'd0, window[100 +: 84]};
  end

  // decision sequence
  always_ff @(posedge clk)
    if (rst) begin
      state        <= IDLE;
      chk_valid    <= 1'b0;
      commit_valid <= 1'b0;
      stat_valid   <= 1'b0;
      ev_valid     <= 1'b0;
    end else begin
      commit_valid <= 1'b0;
      stat_valid   <= 1'b0;
      ev_valid     <= 1'b0;
      case (state)
        IDLE:
          if (verdict_pop) begin
            if (verdict.opened) state <= ALIGN;
            else begin
              commit_valid <= 1'b1;
              commit_keep  <= !verdict.bad && !verdict.truncated && !verdict.dropped;
              ev_valid     <= !verdict.bad;
              ev_index     <= verdict.dropped    ? verdict.drop_index :
                              !verdict.truncated ? COUNT_OPEN_CLEAR :
                              verdict.refused    ? DROP_OPEN_CLEAR_POLICY : DROP_OPEN_MALFORMED;
            end
          end

        ALIGN:
          if (tag_ready) state <= DECIDE;

        DECIDE:
          if (refuse) begin
            commit_valid <= 1'b1;
            commit_keep  <= 1'b0;
            ev_valid     <= !current_bad;
            ev_index     <= current_truncated && current_refused ? DROP_OPEN_CLEAR_POLICY :
                            current_truncated ? DROP_OPEN_MALFORMED :
                            !tag_match        ? DROP_OPEN_TAG : DROP_OPEN_POLICY;
            state        <= IDLE;
          end else begin
            chk_valid <= 1'b1;
            state     <= CHECK;
          end

        CHECK:
          if (chk_ready) begin
            chk_valid <= 1'b0;
            state     <= RESPONSE;
          end

        RESPONSE:
          if (rsp_valid) begin
            commit_valid <= 1'b1;
            commit_keep  <= rsp_verdict == 3'd0;
            ev_valid     <= 1'b1;
            case (rsp_verdict)
              3'd0:    ev_index <= COUNT_OPENED;
              3'd1:    ev_index <= DROP_OPEN_REPLAY_ENTRY;
              3'd2:    ev_index <= DROP_OPEN_REPLAY_OLD;
              3'd3:    ev_index <= DROP_OPEN_REPLAY_DUP;
              default: ev_index <= DROP_OPEN_ECC;
            endcase
            stat_valid <= rsp_verdict == 3'd0;
            stat_word  <= {chk_group, 1'b1};
            state      <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
