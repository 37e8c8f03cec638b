// Register bus of the engine. It decodes the requests of spi_port and runs one
// host command at a time on the unit ports, and it refuses writes while the
// epoch scrub runs or a command is in progress. A read is answered on
// bus_rdone three cycles after its request, invalid during the scrub. The wide
// staging registers and read latches sit in stage blocks that the placer can
// put beside their units, so only the write data, the offset, a few enables
// and one 32-bit read word per block cross the die, and the read-write words
// are read back from a LUT RAM copy kept here.
module reg_bus
  import tse_pkg::*;
#(
  parameter int WINDOW    = 64,
  parameter int CHANNELS  = 8,
  parameter int CORRECTED = 8,
  parameter int ALARMS    = 2,
  parameter logic [16*64-1:0] EVENT_MASK = regs_pkg::EVENT_MASK_DEFAULT,
  parameter logic [4*64-1:0]  FLUSH_MASK = regs_pkg::FLUSH_MASK_DEFAULT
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

  // event channels
  input  logic [CHANNELS-1:0]       ev_valid,
  input  logic [CHANNELS-1:0][6:0]  ev_index,
  input  logic [3:0]                flush_valid,
  input  logic [3:0][6:0]           flush_index,
  input  logic [3:0][11:0]          flush_frames,
  input  logic [CORRECTED-1:0]      ecc_corrected
);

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
  logic [31:0] key_stage [12];
  logic [11:0] key_written;
  logic [4:0]  epoch_result;
  logic        epoch_query_done;

  // Command operands
  logic table_open;
  logic table_write;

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
  logic        seal_capture;
  logic        open_capture;
  logic        seq_capture;
  logic        rp_capture;
  logic        stat_capture;

  assign busy          = scrub_busy || startup;
  assign bus_busy      = busy;
  assign low_space     = bus_address[15:7] == '0;
  assign counter_space = bus_address[15:6] == REG_COUNTER[15:6];
  assign offset        = bus_address[6:0];
  assign command       = bus_wdata[31:28];
  assign write         = bus_valid && bus_write && !busy && state == IDLE && low_space;
  assign bus_refused   = bus_valid && bus_write && (busy || state != IDLE);
  assign table_done    = table_open ? open_tbl_done : seal_tbl_done;

  assign sender_load  = write && offset == REG_SENDER_HI[6:0] && !any_slot_valid;
  assign seal_capture = state == TABLE && !table_open && seal_tbl_done && !table_write;
  assign open_capture = state == TABLE && table_open && open_tbl_done && !table_write;
  assign seq_capture  = state == SEQUENCE && seq_host_done && seq_host_op == SEQ_READ;
  assign rp_capture   = state == REPLAY && rp_host_done && rp_host_op == RP_READ;
  assign stat_capture = state == STATISTICS && stat_rd_done;

  assign transmit_enable = control_enable;

  for (genvar w = 0; w < 8; w++) begin : g_key
    assign ke_cmd_key[32*w +: 32] = key_stage[w];
  end
  for (genvar w = 0; w < 4; w++) begin : g_h
    assign ke_cmd_h[32*w +: 32] = key_stage[8+w];
  end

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

    if (state == KEY_EPOCH && ke_cmd_done) begin
      error_set[ERR_EPOCH_REFUSED] = epoch_use == USE_EPOCH && ke_cmd_refused;
      error_set[ERR_SEQ_REFUSED]   = epoch_use == USE_SEQ_CHECK && ke_cmd_state[1:0] != 2'b00;
    end
  end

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
      for (int w = 0; w < 12; w++) key_stage[w] <= '0;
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
          if (offset == REG_KEY_STAGE[6:0] + 7'(w)) begin
            key_stage[w]   <= bus_wdata;
            key_written[w] <= 1'b1;
          end
      end

      // an accepted INSTALL consumes the staging words
      if (state == KEY_EPOCH && ke_cmd_done && epoch_use == USE_EPOCH &&
          ke_cmd_op == EPOCH_INSTALL && !ke_cmd_refused)
        key_written <= '0;
    end
  end

  // Commands
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      epoch_use        <= USE_EPOCH;
      ke_cmd_valid     <= 1'b0;
      seq_host_valid   <= 1'b0;
      rp_host_valid    <= 1'b0;
      seal_tbl_valid   <= 1'b0;
      open_tbl_valid   <= 1'b0;
      stat_rd_valid    <= 1'b0;
      ke_cmd_op        <= '0;
      ke_cmd_group     <= '0;
      ke_cmd_slot      <= 1'b0;
      seq_host_op      <= '0;
      seq_host_group   <= '0;
      rp_host_op       <= '0;
      rp_host_index    <= '0;
      table_open       <= 1'b0;
      table_write      <= 1'b0;
      stat_rd_word     <= '0;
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
                  state        <= KEY_EPOCH;
                  epoch_use    <= USE_EPOCH;
                  ke_cmd_valid <= 1'b1;
                  ke_cmd_op    <= command;
                  ke_cmd_group <= bus_wdata[9:0];
                  ke_cmd_slot  <= bus_wdata[10];
                end
              REG_EPOCH_QUERY[6:0]: begin
                state            <= KEY_EPOCH;
                epoch_use        <= USE_QUERY;
                epoch_query_done <= 1'b0;
                ke_cmd_valid     <= 1'b1;
                ke_cmd_op        <= 4'd0;
                ke_cmd_group     <= bus_wdata[9:0];
                ke_cmd_slot      <= 1'b0;
              end
              REG_SEQ_CMD[6:0]:
                if (command == SEQ_SET) begin
                  state          <= KEY_EPOCH;
                  epoch_use      <= USE_SEQ_CHECK;
                  ke_cmd_valid   <= 1'b1;
                  ke_cmd_op      <= 4'd0;
                  ke_cmd_group   <= bus_wdata[9:0];
                  ke_cmd_slot    <= 1'b0;
                  seq_host_op    <= SEQ_SET;
                  seq_host_group <= bus_wdata[9:0];
                end else if (command == SEQ_READ) begin
                  state          <= SEQUENCE;
                  seq_host_valid <= 1'b1;
                  seq_host_op    <= SEQ_READ;
                  seq_host_group <= bus_wdata[9:0];
                end
              REG_RP_CMD[6:0]:
                if (command >= RP_INIT && command <= RP_READ) begin
                  state         <= REPLAY;
                  rp_host_valid <= 1'b1;
                  rp_host_op    <= command;
                  rp_host_index <= bus_wdata[11:0];
                end
              REG_CT_CMD[6:0]:
                if (command == CT_WRITE || command == CT_READ) begin
                  state          <= TABLE;
                  seal_tbl_valid <= !bus_wdata[16];
                  open_tbl_valid <= bus_wdata[16];
                  table_open     <= bus_wdata[16];
                  table_write    <= command == CT_WRITE;
                end
              REG_STAT_SELECT[6:0]: begin
                state         <= STATISTICS;
                stat_rd_valid <= 1'b1;
                stat_rd_word  <= {bus_wdata[9:0], bus_wdata[10]};
              end
              default: ;
            endcase
          end

        KEY_EPOCH: begin
          if (ke_cmd_ready) ke_cmd_valid <= 1'b0;
          if (ke_cmd_done) begin
            state <= IDLE;
            if (epoch_use == USE_QUERY) begin
              epoch_result     <= {1'b0, ke_cmd_state};
              epoch_query_done <= 1'b1;
            end
            if (epoch_use == USE_SEQ_CHECK && ke_cmd_state[1:0] == 2'b00) begin
              state          <= SEQUENCE;
              seq_host_valid <= 1'b1;
            end
          end
        end

        SEQUENCE: begin
          if (seq_host_ready) seq_host_valid <= 1'b0;
          if (seq_host_done) state <= IDLE;
        end

        REPLAY: begin
          if (rp_host_ready) rp_host_valid <= 1'b0;
          if (rp_host_done) state <= IDLE;
        end

        // The table and statistics ports have no ready, so valid is held
        // until done.
        TABLE:
          if (table_done) begin
            state          <= IDLE;
            seal_tbl_valid <= 1'b0;
            open_tbl_valid <= 1'b0;
          end

        STATISTICS:
          if (stat_rd_done) begin
            state         <= IDLE;
            stat_rd_valid <= 1'b0;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // Stage blocks
  logic [31:0] seal_word;
  logic [31:0] open_word;
  logic [31:0] seq_word;
  logic [31:0] rp_word;
  logic [31:0] stat_word;

  table_stage #(.OPEN_SIDE (1'b0)) u_seal_stage (
    .clk, .rst, .write, .low_space, .offset, .wdata (bus_wdata),
    .capture (seal_capture), .capture_other (open_capture),
    .tbl_write (seal_tbl_write), .tbl_row (seal_tbl_row),
    .tbl_key (seal_tbl_key), .tbl_entry (seal_tbl_entry),
    .tbl_rd_key (seal_tbl_rd_key), .tbl_rd_entry (seal_tbl_rd_entry),
    .tbl_rd_uncorrectable (seal_tbl_rd_uncorrectable),
    .field_mask (seal_mask), .default_action (seal_default),
    .word (seal_word)
  );

  table_stage #(.OPEN_SIDE (1'b1)) u_open_stage (
    .clk, .rst, .write, .low_space, .offset, .wdata (bus_wdata),
    .capture (open_capture), .capture_other (seal_capture),
    .tbl_write (open_tbl_write), .tbl_row (open_tbl_row),
    .tbl_key (open_tbl_key), .tbl_entry (open_tbl_entry),
    .tbl_rd_key (open_tbl_rd_key), .tbl_rd_entry (open_tbl_rd_entry),
    .tbl_rd_uncorrectable (open_tbl_rd_uncorrectable),
    .field_mask (open_mask), .default_action (open_default),
    .word (open_word)
  );

  sequence_stage u_sequence_stage (
    .clk, .rst, .write, .low_space, .offset, .wdata (bus_wdata),
    .capture (seq_capture),
    .value (seq_host_value), .index (seq_host_index),
    .rd_value (seq_host_rd_value), .rd_index (seq_host_rd_index),
    .rd_uncorrectable (seq_host_rd_uncorrectable),
    .word (seq_word)
  );

  replay_stage #(.WINDOW (WINDOW)) u_replay_stage (
    .clk, .rst, .write, .low_space, .offset, .wdata (bus_wdata),
    .capture (rp_capture),
    .group (rp_host_group), .sender (rp_host_sender), .mark (rp_host_mark),
    .rd_valid (rp_host_rd_valid), .rd_uncorrectable (rp_host_rd_uncorrectable),
    .rd_group (rp_host_rd_group), .rd_sender (rp_host_rd_sender),
    .rd_mark (rp_host_rd_mark), .rd_bitmap (rp_host_rd_bitmap),
    .word (rp_word)
  );

  sender_copy u_sender_copy (
    .clk, .rst, .write, .offset, .wdata (bus_wdata),
    .load (sender_load), .sender_id
  );

  statistics_stage u_statistics_stage (
    .clk, .rst, .low_space, .offset,
    .capture (stat_capture), .count (stat_rd_count),
    .word (stat_word)
  );

  // Read data
  logic [31:0] center_word;
  logic [31:0] shadow_word;
  logic [1:0]  read_pending;
  logic [1:0]  read_counter;
  logic [1:0]  read_busy;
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
  // freely. The counters answer two cycles after bus_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      bus_rdone    <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], bus_valid && !bus_write};
      bus_rdone    <= read_pending[1];
    end

    read_busy    <= {read_busy[0], busy};
    read_counter <= {read_counter[0], counter_space};

    bus_rvalid <= !read_busy[1];
    bus_rdata  <= (read_counter[1] ? counter_value : '0) | center_word | shadow_word | seal_word | open_word |
                  seq_word | rp_word | stat_word;
  end

  // Counters
  event_counters #(
    .CHANNELS   (CHANNELS),
    .CORRECTED  (CORRECTED),
    .EVENT_MASK (EVENT_MASK),
    .FLUSH_MASK (FLUSH_MASK)
  ) u_counters (
    .clk           (clk),
    .rst           (rst),
    .ev_valid      (ev_valid),
    .ev_index      (ev_index),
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


// Table staging and lookup settings of one classifier, placed beside it. Both
// sides take the same CT_KEY, CT_ACTION and CT_CMD writes into their own
// copies. Each side latches its own table reads, and the side that captured
// last answers CT_READ.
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
  input  logic              capture,
  input  logic              capture_other,

  output logic              tbl_write,
  output logic [8:0]        tbl_row,
  output logic [103:0]      tbl_key,
  output logic [12:0]       tbl_entry,
  input  logic [103:0]      tbl_rd_key,
  input  logic [12:0]       tbl_rd_entry,
  input  logic              tbl_rd_uncorrectable,
  output logic [4:0]        field_mask,
  output logic [3:0][11:0]  default_action,

  output logic [31:0]       word
);

  localparam logic [6:0] MASK_ADDRESS    = OPEN_SIDE ? REG_OPEN_MASK[6:0] : REG_SEAL_MASK[6:0];
  localparam logic [6:0] DEFAULT_ADDRESS = OPEN_SIDE ? REG_OPEN_DEFAULT[6:0] : REG_SEAL_DEFAULT[6:0];

  logic [3:0]   command;
  logic [103:0] read_key;
  logic [12:0]  read_entry;
  logic         read_uncorrectable;
  logic         read_shown;

  assign command = wdata[31:28];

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


// Send counter staging and the result of the last counter READ, beside the
// send counters
module sequence_stage
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        low_space,
  input  logic [6:0]  offset,
  input  logic [31:0] wdata,
  input  logic        capture,

  output logic [47:0] value,
  output logic [11:0] index,
  input  logic [47:0] rd_value,
  input  logic [11:0] rd_index,
  input  logic        rd_uncorrectable,

  output logic [31:0] word
);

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


// Replay entry staging and the result of the last entry READ, beside the
// replay tracker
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
  input  logic         capture,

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


// Per-group count of the last STAT_SELECT, beside the statistics unit
module statistics_stage
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        low_space,
  input  logic [6:0]  offset,
  input  logic        capture,
  input  logic [63:0] count,
  output logic [31:0] word
);

  logic [63:0] latched;

  always_ff @(posedge clk) begin
    if (rst)          latched <= '0;
    else if (capture) latched <= count;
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
