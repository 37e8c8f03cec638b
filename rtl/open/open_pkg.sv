// Records passed between the stages of the open pipeline
package open_pkg;

  typedef enum logic [1:0] {
    JOB_DROP  = 2'd0,
    JOB_CLEAR = 2'd1,
    JOB_OPEN  = 2'd2
  } job_kind_t;

  // one frame, from the fetch stage to the front stage
  typedef struct packed {
    job_kind_t   kind;
    logic [6:0]  drop_index;
    logic        vlan;
    logic        lane6;           // UDP header starts in byte lane 6, else lane 2
    logic [3:0]  header_last;     // beat holding the last UDP header byte
    // patch values for the opened frame, as byte strings in frame order
    logic [15:0] ip_length;
    logic [15:0] checksum;
    logic [15:0] udp_length;
    logic [15:0] original_port;
    logic [9:0]  words;           // cipher words, ceil(L / 8)
    logic [9:0]  tag_word;        // first cipher-aligned word holding tag bytes
    logic [2:0]  tag_shift;       // tag byte lane inside that word
    logic [12:0] end_required;    // frame bytes needed to reach the end of the tag
    logic [9:0]  out_beats;
    logic [2:0]  out_last_bytes;  // bytes in the last output beat, minus one
    logic        policy_ok;
    logic        short_drop;      // a frame that ends before end_required is dropped
    logic        short_refused;   // and counted as clear policy, not malformed
    logic        held;            // an early drop kept as clear, since running short would pass it
    logic [11:0] replay_index;
    logic [9:0]  group;
    logic [47:0] sender;
    logic [47:0] sequence_number;
  } job_t;

  // output layout of one frame, from the front stage to the back stage
  typedef struct packed {
    logic        opened;
    logic        lane6;
    logic [3:0]  header_last;
    logic [9:0]  words;
    logic [9:0]  out_beats;
    logic [2:0]  out_last_bytes;
  } layout_t;

  // end-of-frame facts, from the front stage to the verdict stage
  typedef struct packed {
    logic         opened;
    logic         bad;            // link error on the last beat
    logic         truncated;      // ended before its datagram, malformed default drops it
    logic         refused;        // truncated, counted as clear policy
    logic         dropped;        // a held frame that did not run short keeps its early drop
    logic [6:0]   drop_index;
    logic         policy_ok;
    logic [2:0]   tag_shift;
    logic [183:0] tag_window;     // the three tag words, the last without its top byte
    logic [11:0]  replay_index;
    logic [9:0]   group;
    logic [47:0]  sender;
    logic [47:0]  sequence_number;
  } verdict_t;

  // header beat or clear beat, from the front stage to the back stage
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [2:0]  bytes;           // bytes in a last beat, minus one
  } beat_t;

  function automatic logic [15:0] be16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [47:0] be48(input logic [47:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24], value[39:32], value[47:40]};
  endfunction

endpackage
