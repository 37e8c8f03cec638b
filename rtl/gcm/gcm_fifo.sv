// Small first-word-fall-through FIFO in distributed RAM; skip with pop drops one more entry
module gcm_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             skip,
  output logic [WIDTH-1:0] head,
  output logic [AW:0]      count
);

  localparam int SLICE  = 32;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [AW-1:0] write_ptr, read_ptr;
  logic [AW:0]   count_next;

  assign count_next = count + (AW+1)'(push) - (AW+1)'(pop) - (AW+1)'(pop && skip);

  // The free entry at the write pointer is written in every cycle that the FIFO is not full, so
  // push only moves the pointer and never reaches the RAM's write enables. Each slice of the
  // RAM takes its enable from its own copy of the room flag.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW  = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    (* ram_style = "distributed" *) logic [BITS-1:0] mem [DEPTH];
    logic room;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) room <= 1'b1;
      else     room <= count_next != (AW+1)'(DEPTH);
    end

    always_ff @(posedge clk) begin
      if (room && !rst) mem[write_ptr] <= push_data[LOW +: BITS];
    end

    assign head[LOW +: BITS] = mem[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + AW'(1) + AW'(skip);
      count <= count_next;
    end
  end

endmodule

// First-word-fall-through FIFO in block RAM, read through the block's output register. Reads
// run ahead into a four-word queue in distributed RAM, whose head is the FIFO's head, so a word
// is at the head four cycles after its push and the FIFO still moves one word a cycle. Skip
// with pop drops the entry behind the head as well, which must already have been pushed.
/* verilator lint_off DECLFILENAME */
module gcm_bram_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             skip,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [AW:0]      count
);

  localparam int QUEUE = 4;

  // Block RAM
  // Stored counts the words in the RAM that have not been read. A word is read at the earliest
  // in the cycle after its push, so a read never meets a write.
  logic [AW-1:0]    write_ptr;
  logic [AW-1:0]    read_ptr;
  logic [AW:0]      stored;
  logic             read;
  logic [WIDTH-1:0] ram_data;
  logic [1:0]       flight;
  logic [2:0]       ahead;
  logic [2:0]       queue_count;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTREG(1), .NO_RW_CHECK(1)) u_ram (
    .clk,
    .we    (push && !rst),
    .waddr (write_ptr),
    .wdata (push_data),
    .re    (read),
    .raddr (read_ptr),
    .rdata (ram_data)
  );

  assign ahead = {1'b0, flight[0]} + {1'b0, flight[1]} + queue_count;
  assign read  = stored != '0 && ahead < 3'(QUEUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      flight    <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (read) read_ptr  <= read_ptr + 1'b1;
      stored <= stored + (AW+1)'(push) - (AW+1)'(read);
      flight <= {flight[0], read};
    end
  end

  // Read-ahead queue
  // Every arriving word is written, so the queue's write enable is the flight register alone.
  // The entry that a skip drops is in the queue, arriving in the same cycle, or still behind
  // the output register. In the first two cases the read pointer steps over it at once, in the
  // last one it steps over the next word to arrive.
  (* ram_style = "distributed" *) logic [WIDTH-1:0] queue [QUEUE];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic       arrive;
  logic       drop;
  logic       drop_now;
  logic       drop_late;
  logic       drop_pending;

  assign arrive    = flight[1];
  assign drop      = pop && skip;
  assign drop_now  = drop && (queue_count > 3'd1 || arrive);
  assign drop_late = arrive && drop_pending;

  always_ff @(posedge clk) begin
    if (arrive && !rst) queue[queue_write_ptr] <= ram_data;
  end

  assign head       = queue[queue_read_ptr];
  assign head_valid = queue_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      drop_pending    <= 1'b0;
      count           <= '0;
    end else begin
      if (arrive) queue_write_ptr <= queue_write_ptr + 1'b1;
      queue_read_ptr <= queue_read_ptr + 2'(pop) + 2'(drop_now) + 2'(drop_late);
      queue_count    <= queue_count + 3'(arrive) - 3'(pop) - 3'(drop_now) - 3'(drop_late);
      if (arrive)                   drop_pending <= 1'b0;
      else if (drop && !drop_now)   drop_pending <= 1'b1;
      count <= count + (AW+1)'(push) - (AW+1)'(pop) - (AW+1)'(drop);
    end
  end

endmodule

// Two-entry output buffer. Its room is a register, and the far ready only moves the read
// pointer and clears a valid bit. Each entry loads in every cycle that it is free, from its
// own copies of the free flag, so neither push nor ready reaches the data enables.
module gcm_skid #(
  parameter int WIDTH = 64,
  parameter int SLICE = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] head
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [1:0] filled, filled_next;
  logic       write_select, read_select, pop;

  assign valid = filled != '0;
  assign room  = filled != 2'b11;
  assign pop   = valid && ready;

  always_comb begin
    filled_next = filled;
    if (pop)  filled_next[read_select]  = 1'b0;
    if (push) filled_next[write_select] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled       <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      filled <= filled_next;
      if (push) write_select <= !write_select;
      if (pop)  read_select  <= !read_select;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW  = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [BITS-1:0] entry [2];
    logic [1:0]      free;
    logic            select;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        free   <= 2'b11;
        select <= 1'b0;
      end else begin
        free   <= ~filled_next;
        if (pop) select <= !select;
      end
    end

    always_ff @(posedge clk) begin
      if (free[0]) entry[0] <= push_data[LOW +: BITS];
      if (free[1]) entry[1] <= push_data[LOW +: BITS];
    end

    assign head[LOW +: BITS] = select ? entry[1] : entry[0];
  end

endmodule
/* verilator lint_on DECLFILENAME */
