// Register bus of the engine. It decodes the requests of spi_port and runs one
// host command at a time, and it refuses writes while the epoch scrub runs or
// a command is in progress. The staging registers, read latches and command
// handshakes sit in stage blocks that the placer can put beside their units.
// Each block hears the writes, the offset and its command starts through its
// own register stages, and answers with a done and one 32-bit read word
// through stages of its own, so no net of the bus crosses the die and even the
// reset reaches each block as one bit of its own stages. A read is answered on
// bus_rdone READ_CYCLES cycles after its request, invalid during the scrub.
module reg_bus
  import tse_pkg::*;
#(
  parameter int WINDOW    = 64,
  parameter int CHANNELS  = 8,
  parameter int CORRECTED = 8,
  parameter int ALARMS    = 2,
  parameter logic [16*64-1:0] EVENT_MASK = regs_pkg::EVENT_MASK_DEFAULT,
  parameter logic [4*64-1:0]  FLUSH_MASK = regs_pkg::FLUSH_MASK_DEFAULT,
  parameter int AMOUNT    = 7,
  // register stages each way between this block and a stage block
  parameter int STAGES    = 3,
  // cycles from a source's reset to the arrival of its last event
  parameter int EVENT_DELAY = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // spi_port
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [15:0]               bus_address,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_rdone,
  output logic                      bus_rvalid,
  output logic [31:0]               bus_rdata,
  output logic                      bus_refused,
  output logic                      bus_busy,

  // status and alarms
  input  logic                      scrub_busy,
  input  logic                      any_slot_valid,
  input  logic                      host_rx_locked,
  input  logic                      host_partner_locked,
  input  logic                      line_rx_locked,
  input  logic                      line_partner_locked,
  input  logic [ALARMS-1:0]         ecc_alarm,
  input  logic                      exhausted,
  output logic                      irq_n,

  // configuration
  output logic [15:0]               sealed_port,
  output logic [4:0]                seal_mask,
  output logic [4:0]                open_mask,
  output logic [3:0][11:0]          seal_default,
  output logic [3:0][11:0]          open_default,
  output logic                      transmit_enable,
  output logic [47:0]               sender_id,

  // key_epoch
  output logic                      ke_cmd_valid,
  input  logic                      ke_cmd_ready,
  output logic [3:0]                ke_cmd_op,
  output logic [9:0]                ke_cmd_group,
  output logic                      ke_cmd_slot,
  output logic [255:0]              ke_cmd_key,
  output logic [127:0]              ke_cmd_h,
  input  logic                      ke_cmd_done,
  input  logic                      ke_cmd_refused,
  input  logic [3:0]                ke_cmd_state,

  // send_counters
  output logic                      seq_host_valid,
  input  logic                      seq_host_ready,
  output logic [3:0]                seq_host_op,
  output logic [9:0]                seq_host_group,
  output logic [47:0]               seq_host_value,
  output logic [11:0]               seq_host_index,
  input  logic                      seq_host_done,
  input  logic [47:0]               seq_host_rd_value,
  input  logic [11:0]               seq_host_rd_index,
  input  logic                      seq_host_rd_uncorrectable,

  // replay_tracker
  output logic                      rp_host_valid,
  input  logic                      rp_host_ready,
  output logic [3:0]                rp_host_op,
  output logic [11:0]               rp_host_index,
  output logic [9:0]                rp_host_group,
  output logic [47:0]               rp_host_sender,
  output logic [47:0]               rp_host_mark,
  input  logic                      rp_host_done,
  input  logic                      rp_host_rd_valid,
  input  logic                      rp_host_rd_uncorrectable,
  input  logic [9:0]                rp_host_rd_group,
  input  logic [47:0]               rp_host_rd_sender,
  input  logic [47:0]               rp_host_rd_mark,
  input  logic [127:0]              rp_host_rd_bitmap,

  // classifier tables
  output logic                      seal_tbl_valid,
  output logic                      seal_tbl_write,
  output logic [8:0]                seal_tbl_row,
  output logic [103:0]              seal_tbl_key,
  output logic [12:0]               seal_tbl_entry,
  input  logic                      seal_tbl_done,
  input  logic [103:0]              seal_tbl_rd_key,
  input  logic [12:0]               seal_tbl_rd_entry,
  input  logic                      seal_tbl_rd_uncorrectable,
  output logic                      open_tbl_valid,
  output logic                      open_tbl_write,
  output logic [8:0]                open_tbl_row,
  output logic [103:0]              open_tbl_key,
  output logic [12:0]               open_tbl_entry,
  input  logic                      open_tbl_done,
  input  logic [103:0]              open_tbl_rd_key,
  input  logic [12:0]               open_tbl_rd_entry,
  input  logic                      open_tbl_rd_uncorrectable,

  // statistics
  output logic                      stat_rd_valid,
  output logic [10:0]               stat_rd_word,
  input  logic                      stat_rd_done,
  input  logic [63:0]               stat_rd_count,

  // event channels, each one addition a cycle from an event tally
  input  logic [CHANNELS-1:0]       ev_valid,
  input  logic [CHANNELS-1:0][6:0]  ev_index,
  input  logic [CHANNELS-1:0][AMOUNT-1:0] ev_amount,
  input  logic [3:0]                flush_valid,
  input  logic [3:0][6:0]           flush_index,
  input  logic [3:0][11:0]          flush_frames,
  input  logic [CORRECTED-1:0]      ecc_corrected
);

  localparam int READ_CYCLES = 2 * STAGES + 3;

  typedef enum logic [2:0] {
    IDLE,
    KEY_EPOCH,
    SEQUENCE,
    REPLAY,
    TABLE,
    STATISTICS
  } state_t;

  typedef enum logic [1:0] {
    USE_EPOCH,
    USE_QUERY,
    USE_SEQ_CHECK
  } epoch_use_t;

  // what every stage block hears
  typedef struct packed {
    logic        rst;
    logic        write;
    logic        low_space;
    logic [6:0]  offset;
    logic [31:0] wdata;
  } bus_write_t;

  state_t     state;
  epoch_use_t epoch_use;

  // Kept through every reset
  logic [31:0] sender_stage;
  logic [47:0] sender_value;
  logic        sender_written;

  initial begin
    sender_stage   = '0;
    sender_value   = '0;
    sender_written = 1'b0;
  end

  // Control and configuration
  logic        control_enable;
  logic [8:0]  error_bits;
  logic [8:0]  irq_enable;
  logic [11:0] key_written;
  logic [4:0]  epoch_result;
  logic        epoch_query_done;

  // Commands and their operands
  logic        table_open;
  logic        table_write;
  logic        ke_start;
  logic        seq_start;
  logic        rp_start;
  logic        seal_tbl_start;
  logic        open_tbl_start;
  logic        stat_start;
  logic [3:0]  ke_op;
  logic [9:0]  ke_group;
  logic        ke_slot;
  logic [3:0]  seq_op;
  logic [9:0]  seq_group;
  logic [3:0]  rp_op;
  logic [11:0] rp_index;
  logic [10:0] stat_word_select;

  // Answers from the stage blocks
  logic        ke_done;
  logic        ke_refused;
  logic [3:0]  ke_state;
  logic        seq_done;
  logic        rp_done;
  logic        seal_tbl_done_q;
  logic        open_tbl_done_q;
  logic        stat_done;

  logic        startup;
  logic        busy;
  logic        low_space;
  logic        counter_space;
  logic [6:0]  offset;
  logic        write;
  logic [3:0]  command;
  logic [8:0]  error_set;
  logic [8:0]  error_clear;
  logic        table_done;
  logic        sender_load;
  logic        seal_captured;
  logic        open_captured;
  bus_write_t  bus_out;

  assign busy          = scrub_busy || startup;
  assign bus_busy      = busy;
  assign low_space     = bus_address[15:7] == '0;
  assign counter_space = bus_address[15:6] == REG_COUNTER[15:6];
  assign offset        = bus_address[6:0];
  assign command       = bus_wdata[31:28];
  assign write         = bus_valid && bus_write && !busy && state == IDLE && low_space;
  assign bus_refused   = bus_valid && bus_write && (busy || state != IDLE);
  assign table_done    = table_open ? open_tbl_done_q : seal_tbl_done_q;

  assign sender_load   = write && offset == REG_SENDER_HI[6:0] && !any_slot_valid;
  assign seal_captured = state == TABLE && !table_open && seal_tbl_done_q && !table_write;
  assign open_captured = state == TABLE && table_open && open_tbl_done_q && !table_write;

  assign transmit_enable = control_enable;

  assign bus_out = '{rst: rst, write: write, low_space: low_space, offset: offset, wdata: bus_wdata};

  // Identifier, never reset. The copy read back here and the one beside the
  // seal pipeline take the same writes, and both are marked keep because
  // synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst && write && offset == REG_SENDER_LO[6:0]) sender_stage <= bus_wdata;
    if (!rst && sender_load) begin
      sender_value   <= {bus_wdata[15:0], sender_stage};
      sender_written <= 1'b1;
    end
  end

  // Errors and interrupt
  always_comb begin
    error_set   = '0;
    error_clear = '0;

    error_set[ERR_BUSY_WRITE]    = bus_refused;
    error_set[ERR_ECC_ALARM]     = |ecc_alarm;
    error_set[ERR_EXHAUSTED]     = exhausted;
    error_set[ERR_ECC_CORRECTED] = |ecc_corrected;

    if (write) begin
      case (offset)
        REG_ERROR[6:0]:     error_clear = bus_wdata[8:0];
        REG_CONTROL[6:0]:   error_set[ERR_ENABLE_REFUSED] = bus_wdata[0] && !sender_written;
        REG_SENDER_HI[6:0]: error_set[ERR_SENDER_REFUSED] = any_slot_valid;
        REG_EPOCH_CMD[6:0]: error_set[ERR_STAGING] = command == EPOCH_INSTALL && key_written != '1;
        default: ;
      endcase
    end

    if (state == KEY_EPOCH && ke_done) begin
      error_set[ERR_EPOCH_REFUSED] = epoch_use == USE_EPOCH && ke_refused;
      error_set[ERR_SEQ_REFUSED]   = epoch_use == USE_SEQ_CHECK && ke_state[1:0] != 2'b00;
    end
  end

  // irq_n is high from configuration, before the core PLL has locked and the
  // first core clock edge has come
  initial irq_n = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
      irq_n      <= 1'b1;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      irq_n      <= (error_bits & irq_enable) == '0;
    end
  end

  // Register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      startup        <= 1'b1;
      control_enable <= 1'b0;
      irq_enable     <= '0;
      sealed_port    <= '0;
      key_written    <= '0;
    end else begin
      startup <= 1'b0;

      if (write) begin
        case (offset)
          REG_CONTROL[6:0]:
            if (sender_written || !bus_wdata[0]) control_enable <= bus_wdata[0];
          REG_IRQ_ENABLE[6:0]:  irq_enable  <= bus_wdata[8:0];
          REG_SEALED_PORT[6:0]: sealed_port <= bus_wdata[15:0];
          default: ;
        endcase

        for (int w = 0; w < 12; w++)
          if (offset == REG_KEY_STAGE[6:0] + 7'(w)) key_written[w] <= 1'b1;
      end

      // an accepted INSTALL consumes the staging words
      if (state == KEY_EPOCH && ke_done && epoch_use == USE_EPOCH && ke_op == EPOCH_INSTALL && !ke_refused)
        key_written <= '0;
    end
  end

  // Commands
  // A command starts with a one-cycle pulse to its stage block, which holds
  // the unit's valid until the unit takes it, and ends when the block's done
  // comes back. One command runs at a time, so the operands stay put.
  always_ff @(posedge clk) begin
    ke_start       <= 1'b0;
    seq_start      <= 1'b0;
    rp_start       <= 1'b0;
    seal_tbl_start <= 1'b0;
    open_tbl_start <= 1'b0;
    stat_start     <= 1'b0;

    if (rst) begin
      state            <= IDLE;
      epoch_use        <= USE_EPOCH;
      ke_op            <= '0;
      ke_group         <= '0;
      ke_slot          <= 1'b0;
      seq_op           <= '0;
      seq_group        <= '0;
      rp_op            <= '0;
      rp_index         <= '0;
      table_open       <= 1'b0;
      table_write      <= 1'b0;
      stat_word_select <= '0;
      epoch_result     <= '0;
      epoch_query_done <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (write) begin
            case (offset)
              REG_EPOCH_CMD[6:0]:
                if (command >= EPOCH_INSTALL && command <= EPOCH_RETIRE &&
                    (command != EPOCH_INSTALL || key_written == '1)) begin
                  state     <= KEY_EPOCH;
                  epoch_use <= USE_EPOCH;
                  ke_start  <= 1'b1;
                  ke_op     <= command;
                  ke_group  <= bus_wdata[9:0];
                  ke_slot   <= bus_wdata[10];
                end
              REG_EPOCH_QUERY[6:0]: begin
                state            <= KEY_EPOCH;
                epoch_use        <= USE_QUERY;
                epoch_query_done <= 1'b0;
                ke_start         <= 1'b1;
                ke_op            <= 4'd0;
                ke_group         <= bus_wdata[9:0];
                ke_slot          <= 1'b0;
              end
              REG_SEQ_CMD[6:0]:
                if (command == SEQ_SET) begin
                  state     <= KEY_EPOCH;
                  epoch_use <= USE_SEQ_CHECK;
                  ke_start  <= 1'b1;
                  ke_op     <= 4'd0;
                  ke_group  <= bus_wdata[9:0];
                  ke_slot   <= 1'b0;
                  seq_op    <= SEQ_SET;
                  seq_group <= bus_wdata[9:0];
                end else if (command == SEQ_READ) begin
                  state     <= SEQUENCE;
                  seq_start <= 1'b1;
                  seq_op    <= SEQ_READ;
                  seq_group <= bus_wdata[9:0];
                end
              REG_RP_CMD[6:0]:
                if (command >= RP_INIT && command <= RP_READ) begin
                  state    <= REPLAY;
                  rp_start <= 1'b1;
                  rp_op    <= command;
                  rp_index <= bus_wdata[11:0];
                end
              REG_CT_CMD[6:0]:
                if (command == CT_WRITE || command == CT_READ) begin
                  state          <= TABLE;
                  seal_tbl_start <= !bus_wdata[16];
                  open_tbl_start <= bus_wdata[16];
                  table_open     <= bus_wdata[16];
                  table_write    <= command == CT_WRITE;
                end
              REG_STAT_SELECT[6:0]: begin
                state            <= STATISTICS;
                stat_start       <= 1'b1;
                stat_word_select <= {bus_wdata[9:0], bus_wdata[10]};
              end
              default: ;
            endcase
          end

        KEY_EPOCH:
          if (ke_done) begin
            state <= IDLE;
            if (epoch_use == USE_QUERY) begin
              epoch_result     <= {1'b0, ke_state};
              epoch_query_done <= 1'b1;
            end
            if (epoch_use == USE_SEQ_CHECK && ke_state[1:0] == 2'b00) begin
              state     <= SEQUENCE;
              seq_start <= 1'b1;
            end
          end

        SEQUENCE:   if (seq_done) state <= IDLE;
        REPLAY:     if (rp_done) state <= IDLE;
        TABLE:      if (table_done) state <= IDLE;
        STATISTICS: if (stat_done) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // the interface document promises every command within 64 cycles
  int command_cycles;

  always_ff @(posedge clk)
    if (rst || state == IDLE) begin
      command_cycles <= 0;
    end else begin
      command_cycles <= command_cycles + 1;
      if (command_cycles == 64) $error("reg_bus: command in state %s for more than 64 cycles", state.name());
    end
`endif

  // Stage blocks
  logic [31:0] seal_word;
  logic [31:0] open_word;
  logic [31:0] seq_word;
  logic [31:0] rp_word;
  logic [31:0] stat_word;

  // seal classifier
  bus_write_t seal_bus;
  logic       seal_start_q;
  logic       seal_other_q;
  logic       seal_done_local;
  logic [31:0] seal_word_local;

  level_stage #(.WIDTH ($bits(bus_write_t) + 2), .STAGES (STAGES)) u_seal_down (
    .clk, .core_rst (1'b0),
    .in_data  ({bus_out, seal_tbl_start, open_captured}),
    .out_data ({seal_bus, seal_start_q, seal_other_q})
  );

  table_stage #(.OPEN_SIDE (1'b0)) u_seal_stage (
    .clk, .rst (seal_bus.rst), .write (seal_bus.write), .low_space (seal_bus.low_space),
    .offset (seal_bus.offset), .wdata (seal_bus.wdata),
    .start (seal_start_q), .capture_other (seal_other_q),
    .tbl_valid (seal_tbl_valid), .tbl_done (seal_tbl_done),
    .tbl_write (seal_tbl_write), .tbl_row (seal_tbl_row),
    .tbl_key (seal_tbl_key), .tbl_entry (seal_tbl_entry),
    .tbl_rd_key (seal_tbl_rd_key), .tbl_rd_entry (seal_tbl_rd_entry),
    .tbl_rd_uncorrectable (seal_tbl_rd_uncorrectable),
    .field_mask (seal_mask), .default_action (seal_default),
    .done (seal_done_local), .word (seal_word_local)
  );

  level_stage #(.WIDTH (33), .STAGES (STAGES)) u_seal_up (
    .clk, .core_rst (1'b0),
    .in_data  ({seal_done_local, seal_word_local}),
    .out_data ({seal_tbl_done_q, seal_word})
  );

  // open classifier
  bus_write_t open_bus;
  logic       open_start_q;
  logic       open_other_q;
  logic       open_done_local;
  logic [31:0] open_word_local;

  level_stage #(.WIDTH ($bits(bus_write_t) + 2), .STAGES (STAGES)) u_open_down (
    .clk, .core_rst (1'b0),
    .in_data  ({bus_out, open_tbl_start, seal_captured}),
    .out_data ({open_bus, open_start_q, open_other_q})
  );

  table_stage #(.OPEN_SIDE (1'b1)) u_open_stage (
    .clk, .rst (open_bus.rst), .write (open_bus.write), .low_space (open_bus.low_space),
    .offset (open_bus.offset), .wdata (open_bus.wdata),
    .start (open_start_q), .capture_other (open_other_q),
    .tbl_valid (open_tbl_valid), .tbl_done (open_tbl_done),
    .tbl_write (open_tbl_write), .tbl_row (open_tbl_row),
    .tbl_key (open_tbl_key), .tbl_entry (open_tbl_entry),
    .tbl_rd_key (open_tbl_rd_key), .tbl_rd_entry (open_tbl_rd_entry),
    .tbl_rd_uncorrectable (open_tbl_rd_uncorrectable),
    .field_mask (open_mask), .default_action (open_default),
    .done (open_done_local), .word (open_word_local)
  );

  level_stage #(.WIDTH (33), .STAGES (STAGES)) u_open_up (
    .clk, .core_rst (1'b0),
    .in_data  ({open_done_local, open_word_local}),
    .out_data ({open_tbl_done_q, open_word})
  );

  // send counters
  bus_write_t  seq_bus;
  logic        seq_start_q;
  logic [3:0]  seq_op_q;
  logic [9:0]  seq_group_q;
  logic        seq_done_local;
  logic [31:0] seq_word_local;

  level_stage #(.WIDTH ($bits(bus_write_t) + 15), .STAGES (STAGES)) u_seq_down (
    .clk, .core_rst (1'b0),
    .in_data  ({bus_out, seq_start, seq_op, seq_group}),
    .out_data ({seq_bus, seq_start_q, seq_op_q, seq_group_q})
  );

  sequence_stage u_sequence_stage (
    .clk, .rst (seq_bus.rst), .write (seq_bus.write), .low_space (seq_bus.low_space),
    .offset (seq_bus.offset), .wdata (seq_bus.wdata),
    .start (seq_start_q), .op_in (seq_op_q), .group_in (seq_group_q),
    .host_valid (seq_host_valid), .host_ready (seq_host_ready), .host_done (seq_host_done),
    .op (seq_host_op), .group (seq_host_group),
    .value (seq_host_value), .index (seq_host_index),
    .rd_value (seq_host_rd_value), .rd_index (seq_host_rd_index),
    .rd_uncorrectable (seq_host_rd_uncorrectable),
    .done (seq_done_local), .word (seq_word_local)
  );

  level_stage #(.WIDTH (33), .STAGES (STAGES)) u_seq_up (
    .clk, .core_rst (1'b0),
    .in_data  ({seq_done_local, seq_word_local}),
    .out_data ({seq_done, seq_word})
  );

  // replay tracker
  bus_write_t  rp_bus;
  logic        rp_start_q;
  logic [3:0]  rp_op_q;
  logic [11:0] rp_index_q;
  logic        rp_done_local;
  logic [31:0] rp_word_local;

  level_stage #(.WIDTH ($bits(bus_write_t) + 17), .STAGES (STAGES)) u_rp_down (
    .clk, .core_rst (1'b0),
    .in_data  ({bus_out, rp_start, rp_op, rp_index}),
    .out_data ({rp_bus, rp_start_q, rp_op_q, rp_index_q})
  );

  replay_stage #(.WINDOW (WINDOW)) u_replay_stage (
    .clk, .rst (rp_bus.rst), .write (rp_bus.write), .low_space (rp_bus.low_space),
    .offset (rp_bus.offset), .wdata (rp_bus.wdata),
    .start (rp_start_q), .op_in (rp_op_q), .index_in (rp_index_q),
    .host_valid (rp_host_valid), .host_ready (rp_host_ready), .host_done (rp_host_done),
    .op (rp_host_op), .index (rp_host_index),
    .group (rp_host_group), .sender (rp_host_sender), .mark (rp_host_mark),
    .rd_valid (rp_host_rd_valid), .rd_uncorrectable (rp_host_rd_uncorrectable),
    .rd_group (rp_host_rd_group), .rd_sender (rp_host_rd_sender),
    .rd_mark (rp_host_rd_mark), .rd_bitmap (rp_host_rd_bitmap),
    .done (rp_done_local), .word (rp_word_local)
  );

  level_stage #(.WIDTH (33), .STAGES (STAGES)) u_rp_up (
    .clk, .core_rst (1'b0),
    .in_data  ({rp_done_local, rp_word_local}),
    .out_data ({rp_done, rp_word})
  );

  // key store, whose staging words never come back
  typedef struct packed {
    logic        rst;
    logic        write;
    logic [6:0]  offset;
    logic [31:0] wdata;
  } bus_store_t;

  bus_store_t ke_bus;
  logic       ke_start_q;
  logic [3:0] ke_op_q;
  logic [9:0] ke_group_q;
  logic       ke_slot_q;
  logic [5:0] ke_answer;

  level_stage #(.WIDTH ($bits(bus_store_t) + 16), .STAGES (STAGES)) u_ke_down (
    .clk, .core_rst (1'b0),
    .in_data  ({rst, write, offset, bus_wdata, ke_start, ke_op, ke_group, ke_slot}),
    .out_data ({ke_bus, ke_start_q, ke_op_q, ke_group_q, ke_slot_q})
  );

  epoch_stage u_epoch_stage (
    .clk, .rst (ke_bus.rst), .write (ke_bus.write), .offset (ke_bus.offset), .wdata (ke_bus.wdata),
    .start (ke_start_q), .op_in (ke_op_q), .group_in (ke_group_q), .slot_in (ke_slot_q),
    .cmd_valid (ke_cmd_valid), .cmd_ready (ke_cmd_ready), .cmd_op (ke_cmd_op),
    .cmd_group (ke_cmd_group), .cmd_slot (ke_cmd_slot), .cmd_key (ke_cmd_key), .cmd_h (ke_cmd_h),
    .cmd_done (ke_cmd_done), .cmd_refused (ke_cmd_refused), .cmd_state (ke_cmd_state),
    .answer (ke_answer)
  );

  level_stage #(.WIDTH (6), .STAGES (STAGES)) u_ke_up (
    .clk, .core_rst (1'b0),
    .in_data  (ke_answer),
    .out_data ({ke_done, ke_refused, ke_state})
  );

  // sender identifier beside the seal pipeline
  bus_store_t sender_bus;
  logic       sender_load_q;

  level_stage #(.WIDTH ($bits(bus_store_t) + 1), .STAGES (STAGES)) u_sender_down (
    .clk, .core_rst (1'b0),
    .in_data  ({rst, write, offset, bus_wdata, sender_load}),
    .out_data ({sender_bus, sender_load_q})
  );

  sender_copy u_sender_copy (
    .clk, .rst (sender_bus.rst), .write (sender_bus.write), .offset (sender_bus.offset),
    .wdata (sender_bus.wdata), .load (sender_load_q), .sender_id
  );

  // statistics
  logic        stat_rst;
  logic        stat_low_space;
  logic [6:0]  stat_offset;
  logic        stat_start_q;
  logic [10:0] stat_select_q;
  logic        stat_done_local;
  logic [31:0] stat_word_local;

  level_stage #(.WIDTH (21), .STAGES (STAGES)) u_stat_down (
    .clk, .core_rst (1'b0),
    .in_data  ({rst, low_space, offset, stat_start, stat_word_select}),
    .out_data ({stat_rst, stat_low_space, stat_offset, stat_start_q, stat_select_q})
  );

  statistics_stage u_statistics_stage (
    .clk, .rst (stat_rst), .low_space (stat_low_space), .offset (stat_offset),
    .start (stat_start_q), .select_in (stat_select_q),
    .rd_valid (stat_rd_valid), .rd_word (stat_rd_word), .rd_done (stat_rd_done), .count (stat_rd_count),
    .done (stat_done_local), .word (stat_word_local)
  );

  level_stage #(.WIDTH (33), .STAGES (STAGES)) u_stat_up (
    .clk, .core_rst (1'b0),
    .in_data  ({stat_done_local, stat_word_local}),
    .out_data ({stat_done, stat_word})
  );

  // Read data
  logic [31:0] center_word;
  logic [31:0] shadow_word;
  logic [READ_CYCLES-2:0] read_pending;
  logic [READ_CYCLES-2:0] read_counter;
  logic [READ_CYCLES-2:0] read_busy;
  logic [31:0] counter_value;

  reg_read_port #(
    .WORDS   (8),
    .ADDRESS ({REG_ID[6:0], REG_CONFIG[6:0], REG_STATUS[6:0], REG_CONTROL[6:0],
               REG_ERROR[6:0], REG_SENDER_LO[6:0], REG_SENDER_HI[6:0], REG_EPOCH_STATE[6:0]})
  ) u_center_read (
    .clk, .low_space, .offset,
    .show  ('1),
    .value ({ENGINE_ID,
             {16'h0, 8'd1, 8'(WINDOW)},
             {23'h0, state != IDLE, any_slot_valid, control_enable, sender_written,
              line_partner_locked, line_rx_locked, host_partner_locked, host_rx_locked, scrub_busy},
             {31'h0, control_enable},
             {23'h0, error_bits},
             sender_value[31:0],
             {16'h0, sender_value[47:32]},
             {epoch_query_done, 26'h0, epoch_result}}),
    .word  (center_word)
  );

  reg_shadow u_shadow (
    .clk, .rst, .write, .low_space, .offset, .wdata (bus_wdata),
    .word (shadow_word)
  );

  // bus_address holds its value until the next request, so the selects run
  // freely and the words of the stage blocks settle once their stages have
  // passed the address out and the word back. The counters answer two
  // cycles after bus_valid and hold their word.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      bus_rdone    <= 1'b0;
    end else begin
      read_pending <= {read_pending[READ_CYCLES-3:0], bus_valid && !bus_write};
      bus_rdone    <= read_pending[READ_CYCLES-2];
    end

    read_busy    <= {read_busy[READ_CYCLES-3:0], busy};
    read_counter <= {read_counter[READ_CYCLES-3:0], counter_space};

    bus_rvalid <= !read_busy[READ_CYCLES-2];
    bus_rdata  <= (read_counter[READ_CYCLES-2] ? counter_value : '0) | center_word | shadow_word |
                  seal_word | open_word | seq_word | rp_word | stat_word;
  end

  // Counters
  event_counters #(
    .CHANNELS   (CHANNELS),
    .CORRECTED  (CORRECTED),
    .EVENT_MASK (EVENT_MASK),
    .FLUSH_MASK (FLUSH_MASK),
    .AMOUNT     (AMOUNT),
    .DELAY      (EVENT_DELAY)
  ) u_counters (
    .clk           (clk),
    .rst           (rst),
    .ev_valid      (ev_valid),
    .ev_index      (ev_index),
    .ev_amount     (ev_amount),
    .flush_valid   (flush_valid),
    .flush_index   (flush_index),
    .flush_frames  (flush_frames),
    .ecc_corrected (ecc_corrected),
    .rd_valid      (bus_valid && !bus_write),
    .rd_index      (bus_address[5:0]),
    .rd_count      (counter_value)
  );

endmodule


// One 32-bit read word from a set of registers. The select is registered as a
// one-hot vector, so the mux maps to an AND-OR tree that takes two readable
// bits per LUT, and the word is registered where it is formed.
module reg_read_port #(
  parameter int WORDS = 1,
  parameter logic [WORDS-1:0][6:0] ADDRESS = '0
) (
  input  logic                   clk,
  input  logic                   low_space,
  input  logic [6:0]             offset,
  input  logic [WORDS-1:0]       show,
  input  logic [WORDS-1:0][31:0] value,
  output logic [31:0]            word
);

  logic [WORDS-1:0] select;
  logic [31:0]      selected;

  always_ff @(posedge clk)
    for (int w = 0; w < WORDS; w++) select[w] <= low_space && offset == ADDRESS[w];

  always_comb begin
    selected = '0;
    for (int w = 0; w < WORDS; w++) selected |= select[w] && show[w] ? value[w] : '0;
  end

  always_ff @(posedge clk) word <= selected;

endmodule


// Table staging, lookup settings and the command handshake of one classifier,
// placed beside it. Both sides take the same CT_KEY, CT_ACTION and CT_CMD
// writes into their own copies. Each side latches its own table reads, and
// the side that captured last answers CT_READ.
module table_stage
  import tse_pkg::*;
#(
  parameter logic OPEN_SIDE = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              write,
  input  logic              low_space,
  input  logic [6:0]        offset,
  input  logic [31:0]       wdata,
  input  logic              start,
  input  logic              capture_other,

  output logic              tbl_valid,
  input  logic              tbl_done,
  output logic              tbl_write,
  output logic [8:0]        tbl_row,
  output logic [103:0]      tbl_key,
  output logic [12:0]       tbl_entry,
  input  logic [103:0]      tbl_rd_key,
  input  logic [12:0]       tbl_rd_entry,
  input  logic              tbl_rd_uncorrectable,
  output logic [4:0]        field_mask,
  output logic [3:0][11:0]  default_action,

  output logic              done,
  output logic [31:0]       word
);

  localparam logic [6:0] MASK_ADDRESS    = OPEN_SIDE ? REG_OPEN_MASK[6:0] : REG_SEAL_MASK[6:0];
  localparam logic [6:0] DEFAULT_ADDRESS = OPEN_SIDE ? REG_OPEN_DEFAULT[6:0] : REG_SEAL_DEFAULT[6:0];

  logic [3:0]   command;
  logic [103:0] read_key;
  logic [12:0]  read_entry;
  logic         read_uncorrectable;
  logic         read_shown;
  logic         capture;

  assign command = wdata[31:28];

  // The table port has no ready, so valid is held until done.
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (start)         tbl_valid <= 1'b1;
      else if (tbl_done) tbl_valid <= 1'b0;
      done <= tbl_done && tbl_valid;
    end
  end

  assign capture = tbl_done && tbl_valid && !tbl_write;

  // The two sides hold equal copies, which synthesis must not merge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_write <= 1'b0;
      tbl_row   <= '0;
      tbl_key   <= '0;
      tbl_entry <= '0;
    end else if (write) begin
      if (offset == REG_CT_CMD[6:0] && (command == CT_WRITE || command == CT_READ)) begin
        tbl_write <= command == CT_WRITE;
        tbl_row   <= wdata[8:0];
      end
      if (offset == REG_CT_ACTION[6:0]) tbl_entry <= wdata[12:0];
      for (int w = 0; w < 3; w++)
        if (offset == REG_CT_KEY[6:0] + 7'(w)) tbl_key[32*w +: 32] <= wdata;
      if (offset == REG_CT_KEY[6:0] + 7'd3) tbl_key[103:96] <= wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_mask     <= 5'h1F;
      default_action <= '0;
    end else if (write) begin
      if (offset == MASK_ADDRESS) field_mask <= wdata[4:0];
      for (int w = 0; w < 4; w++)
        if (offset == DEFAULT_ADDRESS + 7'(w)) default_action[w] <= wdata[11:0];
    end
  end

  // Table reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_key           <= '0;
      read_entry         <= '0;
      read_uncorrectable <= 1'b0;
      read_shown         <= 1'b0;
    end else if (capture) begin
      read_key           <= tbl_rd_key;
      read_entry         <= tbl_rd_entry;
      read_uncorrectable <= tbl_rd_uncorrectable;
      read_shown         <= 1'b1;
    end else if (capture_other) begin
      read_shown <= 1'b0;
    end
  end

  reg_read_port #(
    .WORDS   (5),
    .ADDRESS ({REG_CT_READ_KEY[6:0], REG_CT_READ_KEY[6:0] + 7'd1, REG_CT_READ_KEY[6:0] + 7'd2,
               REG_CT_READ_KEY[6:0] + 7'd3, REG_CT_READ_ACTION[6:0]})
  ) u_read (
    .clk, .low_space, .offset,
    .show  ({5{read_shown}}),
    .value ({read_key[31:0], read_key[63:32], read_key[95:64], {24'h0, read_key[103:96]},
             {18'h0, read_uncorrectable, read_entry}}),
    .word  (word)
  );

endmodule


// Send counter staging, the command handshake and the result of the last
// counter READ, beside the send counters
module sequence_stage
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        low_space,
  input  logic [6:0]  offset,
  input  logic [31:0] wdata,
  input  logic        start,
  input  logic [3:0]  op_in,
  input  logic [9:0]  group_in,

  output logic        host_valid,
  input  logic        host_ready,
  input  logic        host_done,
  output logic [3:0]  op,
  output logic [9:0]  group,
  output logic [47:0] value,
  output logic [11:0] index,
  input  logic [47:0] rd_value,
  input  logic [11:0] rd_index,
  input  logic        rd_uncorrectable,

  output logic        done,
  output logic [31:0] word
);

  logic busy;
  logic capture;

  assign op      = op_in;
  assign group   = group_in;
  assign capture = host_done && busy && op == SEQ_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (start)           host_valid <= 1'b1;
      else if (host_ready) host_valid <= 1'b0;
      if (start)           busy <= 1'b1;
      else if (host_done)  busy <= 1'b0;
      done <= host_done && busy;
    end
  end

  logic [47:0] read_value;
  logic [11:0] read_index;
  logic        read_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
      index <= '0;
    end else if (write) begin
      if (offset == REG_SEQ_LO[6:0])    value[31:0]  <= wdata;
      if (offset == REG_SEQ_HI[6:0])    value[47:32] <= wdata[15:0];
      if (offset == REG_SEQ_INDEX[6:0]) index        <= wdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_value         <= '0;
      read_index         <= '0;
      read_uncorrectable <= 1'b0;
    end else if (capture) begin
      read_value         <= rd_value;
      read_index         <= rd_index;
      read_uncorrectable <= rd_uncorrectable;
    end
  end

  reg_read_port #(
    .WORDS   (3),
    .ADDRESS ({REG_SEQ_READ_LO[6:0], REG_SEQ_READ_HI[6:0], REG_SEQ_READ_INDEX[6:0]})
  ) u_read (
    .clk, .low_space, .offset,
    .show  ('1),
    .value ({read_value[31:0], {16'h0, read_value[47:32]}, {read_uncorrectable, 19'h0, read_index}}),
    .word  (word)
  );

endmodule


// Replay entry staging, the command handshake and the result of the last
// entry READ, beside the replay tracker
module replay_stage
  import tse_pkg::*;
#(
  parameter int WINDOW = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic         low_space,
  input  logic [6:0]   offset,
  input  logic [31:0]  wdata,
  input  logic         start,
  input  logic [3:0]   op_in,
  input  logic [11:0]  index_in,

  output logic         host_valid,
  input  logic         host_ready,
  input  logic         host_done,
  output logic [3:0]   op,
  output logic [11:0]  index,
  output logic [9:0]   group,
  output logic [47:0]  sender,
  output logic [47:0]  mark,
  input  logic         rd_valid,
  input  logic         rd_uncorrectable,
  input  logic [9:0]   rd_group,
  input  logic [47:0]  rd_sender,
  input  logic [47:0]  rd_mark,
  /* verilator lint_off UNUSEDSIGNAL */
  // the upper half is zero while WINDOW is 64
  input  logic [127:0] rd_bitmap,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         done,
  output logic [31:0]  word
);

  localparam int BITMAP_WORDS = WINDOW / 32;
  localparam int WORDS        = 5 + BITMAP_WORDS;

  function automatic logic [WORDS-1:0][6:0] addresses();
    logic [WORDS-1:0][6:0] table_out;
    for (int w = 0; w < 5; w++) table_out[w] = REG_RP_READ[6:0] + 7'(w);
    for (int w = 0; w < BITMAP_WORDS; w++) table_out[5 + w] = REG_RP_BITMAP[6:0] + 7'(w);
    return table_out;
  endfunction

  logic [47:0]       read_mark;
  logic [47:0]       read_sender;
  logic [9:0]        read_group;
  logic              read_valid;
  logic              read_uncorrectable;
  logic [WINDOW-1:0] read_bitmap;
  logic [WORDS-1:0][31:0] value;
  logic              busy;
  logic              capture;

  assign op      = op_in;
  assign index   = index_in;
  assign capture = host_done && busy && op == RP_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (start)           host_valid <= 1'b1;
      else if (host_ready) host_valid <= 1'b0;
      if (start)           busy <= 1'b1;
      else if (host_done)  busy <= 1'b0;
      done <= host_done && busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark   <= '0;
      sender <= '0;
      group  <= '0;
    end else if (write) begin
      if (offset == REG_RP_MARK_LO[6:0])   mark[31:0]    <= wdata;
      if (offset == REG_RP_MARK_HI[6:0])   mark[47:32]   <= wdata[15:0];
      if (offset == REG_RP_SENDER_LO[6:0]) sender[31:0]  <= wdata;
      if (offset == REG_RP_SENDER_HI[6:0]) sender[47:32] <= wdata[15:0];
      if (offset == REG_RP_GROUP[6:0])     group         <= wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_mark          <= '0;
      read_sender        <= '0;
      read_group         <= '0;
      read_valid         <= 1'b0;
      read_uncorrectable <= 1'b0;
      read_bitmap        <= '0;
    end else if (capture) begin
      read_mark          <= rd_mark;
      read_sender        <= rd_sender;
      read_group         <= rd_group;
      read_valid         <= rd_valid;
      read_uncorrectable <= rd_uncorrectable;
      read_bitmap        <= rd_bitmap[WINDOW-1:0];
    end
  end

  always_comb begin
    value[0] = read_mark[31:0];
    value[1] = {16'h0, read_mark[47:32]};
    value[2] = read_sender[31:0];
    value[3] = {16'h0, read_sender[47:32]};
    value[4] = {read_valid, read_uncorrectable, 20'h0, read_group};
    for (int w = 0; w < BITMAP_WORDS; w++) value[5 + w] = read_bitmap[32*w +: 32];
  end

  reg_read_port #(.WORDS (WORDS), .ADDRESS (addresses())) u_read (
    .clk, .low_space, .offset,
    .show  ('1),
    .value (value),
    .word  (word)
  );

endmodule


// Copy of the sender identifier beside the seal pipeline, kept through every
// reset
module sender_copy
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [6:0]  offset,
  input  logic [31:0] wdata,
  input  logic        load,
  output logic [47:0] sender_id
);

  logic [31:0] staged;

  initial begin
    staged    = '0;
    sender_id = '0;
  end

  // equal to the registers read back in reg_bus, which synthesis must not merge
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst && write && offset == REG_SENDER_LO[6:0]) staged <= wdata;
    if (!rst && load) sender_id <= {wdata[15:0], staged};
  end

endmodule


// Per-group count of the last STAT_SELECT and its request, beside the
// statistics unit
module statistics_stage
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        low_space,
  input  logic [6:0]  offset,
  input  logic        start,
  input  logic [10:0] select_in,
  output logic        rd_valid,
  output logic [10:0] rd_word,
  input  logic        rd_done,
  input  logic [63:0] count,
  output logic        done,
  output logic [31:0] word
);

  logic [63:0] latched;

  assign rd_word = select_in;

  // The statistics port has no ready, so valid is held until done.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      done     <= 1'b0;
      latched  <= '0;
    end else begin
      if (start)        rd_valid <= 1'b1;
      else if (rd_done) rd_valid <= 1'b0;
      done <= rd_done && rd_valid;
      if (rd_done && rd_valid) latched <= count;
    end
  end

  reg_read_port #(
    .WORDS   (2),
    .ADDRESS ({REG_STAT_LO[6:0], REG_STAT_HI[6:0]})
  ) u_read (
    .clk, .low_space, .offset,
    .show  ('1),
    .value ({latched[31:0], latched[63:32]}),
    .word  (word)
  );

endmodule


// Key row staging and the command handshake of the key store, beside it. The
// staging words are write-only, so nothing is read back from here.
module epoch_stage
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic [6:0]   offset,
  input  logic [31:0]  wdata,
  input  logic         start,
  input  logic [3:0]   op_in,
  input  logic [9:0]   group_in,
  input  logic         slot_in,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [3:0]   cmd_op,
  output logic [9:0]   cmd_group,
  output logic         cmd_slot,
  output logic [255:0] cmd_key,
  output logic [127:0] cmd_h,
  input  logic         cmd_done,
  input  logic         cmd_refused,
  input  logic [3:0]   cmd_state,

  output logic [5:0]   answer
);

  logic [31:0] key_stage [12];
  logic        busy;

  assign cmd_op    = op_in;
  assign cmd_group = group_in;
  assign cmd_slot  = slot_in;

  for (genvar w = 0; w < 8; w++) begin : g_key
    assign cmd_key[32*w +: 32] = key_stage[w];
  end
  for (genvar w = 0; w < 4; w++) begin : g_h
    assign cmd_h[32*w +: 32] = key_stage[8+w];
  end

  // The words are write-only, and an INSTALL needs all twelve written since
  // the last reset, so they need no reset of their own and keep a 384-load
  // reset net out of the block.
  always_ff @(posedge clk)
    if (!rst && write)
      for (int w = 0; w < 12; w++)
        if (offset == REG_KEY_STAGE[6:0] + 7'(w)) key_stage[w] <= wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      busy      <= 1'b0;
      answer    <= '0;
    end else begin
      if (start)          cmd_valid <= 1'b1;
      else if (cmd_ready) cmd_valid <= 1'b0;
      if (start)          busy <= 1'b1;
      else if (cmd_done)  busy <= 1'b0;
      answer <= {cmd_done && busy, cmd_refused, cmd_state};
    end
  end

endmodule


// Read-back copy of the read-write staging and configuration words in LUT RAM,
// in place of a read mux over their registers. Every write stores the whole
// data word, and a read masks it to the field. The RAM keeps its contents
// through a reset, so a word not written since the last reset reads its
// reset value instead.
module reg_shadow
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        low_space,
  input  logic [6:0]  offset,
  input  logic [31:0] wdata,
  output logic [31:0] word
);

  localparam int WORDS = 25;

  typedef struct packed {
    logic [6:0] address;
    logic [5:0] width;
    logic [4:0] reset_value;
  } entry_t;

  localparam entry_t ENTRY [WORDS] = '{
    '{REG_IRQ_ENABLE[6:0],          6'd9,  5'h00},
    '{REG_SEALED_PORT[6:0],         6'd16, 5'h00},
    '{REG_SEAL_DEFAULT[6:0],        6'd12, 5'h00},
    '{REG_SEAL_DEFAULT[6:0] + 7'd1, 6'd12, 5'h00},
    '{REG_SEAL_DEFAULT[6:0] + 7'd2, 6'd12, 5'h00},
    '{REG_SEAL_DEFAULT[6:0] + 7'd3, 6'd12, 5'h00},
    '{REG_OPEN_DEFAULT[6:0],        6'd12, 5'h00},
    '{REG_OPEN_DEFAULT[6:0] + 7'd1, 6'd12, 5'h00},
    '{REG_OPEN_DEFAULT[6:0] + 7'd2, 6'd12, 5'h00},
    '{REG_OPEN_DEFAULT[6:0] + 7'd3, 6'd12, 5'h00},
    '{REG_SEAL_MASK[6:0],           6'd5,  5'h1F},
    '{REG_OPEN_MASK[6:0],           6'd5,  5'h1F},
    '{REG_SEQ_LO[6:0],              6'd32, 5'h00},
    '{REG_SEQ_HI[6:0],              6'd16, 5'h00},
    '{REG_SEQ_INDEX[6:0],           6'd12, 5'h00},
    '{REG_RP_MARK_LO[6:0],          6'd32, 5'h00},
    '{REG_RP_MARK_HI[6:0],          6'd16, 5'h00},
    '{REG_RP_SENDER_LO[6:0],        6'd32, 5'h00},
    '{REG_RP_SENDER_HI[6:0],        6'd16, 5'h00},
    '{REG_RP_GROUP[6:0],            6'd10, 5'h00},
    '{REG_CT_KEY[6:0],              6'd32, 5'h00},
    '{REG_CT_KEY[6:0] + 7'd1,       6'd32, 5'h00},
    '{REG_CT_KEY[6:0] + 7'd2,       6'd32, 5'h00},
    '{REG_CT_KEY[6:0] + 7'd3,       6'd8,  5'h00},
    '{REG_CT_ACTION[6:0],           6'd13, 5'h00}
  };

  typedef struct packed {
    logic        hit;
    logic [4:0]  index;
    logic [31:0] mask;
    logic [4:0]  reset_value;
  } slot_t;

  function automatic slot_t find(logic [6:0] address);
    slot_t slot = '0;
    for (int i = 0; i < WORDS; i++)
      if (address == ENTRY[i].address) begin
        slot.hit         = 1'b1;
        slot.index       = 5'(i);
        slot.mask        = 32'((64'd1 << ENTRY[i].width) - 64'd1);
        slot.reset_value = ENTRY[i].reset_value;
      end
    return slot;
  endfunction

  (* ram_style = "distributed" *)
  logic [31:0] shadow [32];
  logic [31:0] written;
  slot_t       slot;
  slot_t       read_slot;
  logic [31:0] data;
  logic        valid;

  assign slot = find(offset);

  always_ff @(posedge clk)
    if (!rst && write && slot.hit) shadow[slot.index] <= wdata;

  always_ff @(posedge clk) begin
    if (rst) written <= '0;
    else if (write && slot.hit) written[slot.index] <= 1'b1;
  end

  // same timing as reg_read_port
  always_ff @(posedge clk) begin
    read_slot     <= slot;
    read_slot.hit <= low_space && slot.hit;
  end

  assign data  = shadow[read_slot.index];
  assign valid = written[read_slot.index];

  always_ff @(posedge clk) begin
    if (!read_slot.hit) word <= '0;
    else if (valid)     word <= data & read_slot.mask;
    else                word <= {27'h0, read_slot.reset_value};
  end

endmodule
