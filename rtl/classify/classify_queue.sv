// Small first-word-fall-through queue in distributed RAM
module classify_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16,
  parameter bit REGISTERED_HEAD = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int SLICE  = 36;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [AW:0] wr_ptr;
  logic [AW:0] rd_ptr;
  logic        full_next, empty_next, full_after_push, empty_after_pop;

  // Empty and full are registered. Their next values are formed from the pointers alone, so push
  // and pop reach them through one multiplexer and not through the pointer adders.
  assign full_after_push = wr_ptr + 1'b1 == {~rd_ptr[AW], rd_ptr[AW-1:0]};
  assign empty_after_pop = rd_ptr + 1'b1 == wr_ptr;
  assign full_next  = (push && !pop) ? full_after_push : (pop && !push) ? 1'b0 : full;
  assign empty_next = (pop && !push) ? empty_after_pop : (push && !pop) ? 1'b0 : empty;

  // The entry at the write pointer is written in every cycle that the queue is not full, so
  // push only moves the pointer and never reaches the RAM's write enables, which take their
  // term from a copy of the room flag per slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW  = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [BITS-1:0] mem [DEPTH];
    logic room;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) room <= 1'b1;
      else     room <= !full_next;
    end

    always_ff @(posedge clk) if (room && !rst) mem[wr_ptr[AW-1:0]] <= push_data[LOW +: BITS];

    // A registered head is read from the next address a cycle early, so the
    // RAM and the pointer stay out of the paths behind it. The word written in
    // the same cycle is taken from the write data, as the RAM would return it.
    if (REGISTERED_HEAD) begin : g_head
      logic [BITS-1:0] head_word;
      logic [AW-1:0]   read_next;
      logic            write_ahead;

      assign read_next   = rst ? '0 : rd_ptr[AW-1:0] + AW'(pop);
      assign write_ahead = room && !rst && wr_ptr[AW-1:0] == read_next;

      always_ff @(posedge clk) head_word <= write_ahead ? push_data[LOW +: BITS] : mem[read_next];

      assign head[LOW +: BITS] = head_word;
    end else begin : g_read
      assign head[LOW +: BITS] = mem[rd_ptr[AW-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      empty  <= 1'b1;
      full   <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      empty <= empty_next;
      full  <= full_next;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && !rst && (empty != (wr_ptr == rd_ptr) || full != (wr_ptr == {~rd_ptr[AW], rd_ptr[AW-1:0]})))
      $error("classify_queue: registered empty or full flag out of step");
  end

  // a push into a full queue would move the write pointer over an unwritten entry
  always @(posedge clk) begin
    if (reset_seen && !rst && push && full)
      $fatal(1, "classify_queue: push into a full queue");
    if (reset_seen && !rst && pop && empty)
      $fatal(1, "classify_queue: pop from an empty queue");
  end

  if (REGISTERED_HEAD) begin : g_head_check
    logic [WIDTH-1:0] stored_head;

    for (genvar s = 0; s < SLICES; s++) begin : g_stored
      localparam int LOW  = s * SLICE;
      localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;
      assign stored_head[LOW +: BITS] = g_slice[s].mem[rd_ptr[AW-1:0]];
    end

    always @(posedge clk)
      if (reset_seen && !rst && head !== stored_head)
        $fatal(1, "classify_queue: registered head %h differs from the stored entry %h", head, stored_head);
  end
`endif

endmodule
