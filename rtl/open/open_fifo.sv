// Synchronous FIFO in distributed RAM with a registered head entry.
//
// A wide FIFO can be split into column slices that each keep their own copy
// of the pointers, counts and head flag, so no write or head-load enable
// spans the whole word. With LATE_WRITE the push and its data are registered
// first and written a cycle later. The push then drives only a few flip-flops,
// and level and full still count it at once.
module open_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 16,
  parameter bit LATE_WRITE = 1'b0,
  parameter int SLICES     = 1,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [AW:0]      level,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  logic [SLICES-1:0] slice_load;
  logic [SLICES-1:0] slice_head_valid;
  logic [AW:0]       loaded_count;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW  = s * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH < WIDTH ? LOW + SLICE_WIDTH : WIDTH) - 1;

    (* ram_style = "distributed" *) logic [HIGH:LOW] mem [DEPTH];
    logic                     write;
    logic [HIGH:LOW]          write_data;
    logic                     load;
    logic [HIGH:LOW]          head;
    // The pointers carry one bit more than the address, so they tell a full
    // RAM from an empty one and no count is kept on the pop path.
    (* keep *) logic [AW:0] write_pointer;
    (* keep *) logic [AW:0] read_pointer;
    (* keep *) logic        filled;
    (* keep *) logic        loaded;
    logic [AW:0]            write_next;
    logic [AW:0]            read_next;
    logic [AW:0]            read_advanced;

    if (LATE_WRITE) begin : g_late
      (* keep *) logic   push_late;
      logic [HIGH:LOW]   data_late;

      (* keep *) always_ff @(posedge clk) begin
        push_late <= push && !rst;
        data_late <= push_data[HIGH:LOW];
      end

      assign write      = push_late;
      assign write_data = data_late;
    end else begin : g_direct
      assign write      = push;
      assign write_data = push_data[HIGH:LOW];
    end

    // The head register refills from RAM whenever it is empty or being
    // popped, so an entry reaches the head two cycles after its write. The
    // RAM's fill flag is registered from the next pointers, so a pop reaches
    // the head register through one gate. Load only selects between the
    // pointer and its increment, to keep it out of the carry chain and the
    // pointer comparison behind the fill flag.
    assign load          = filled && (!loaded || pop);
    assign write_next    = write_pointer + (AW+1)'(write);
    assign read_advanced = read_pointer + 1'b1;
    assign read_next     = load ? read_advanced : read_pointer;

    always_ff @(posedge clk)
      if (write && !rst) mem[write_pointer[AW-1:0]] <= write_data;

    always_ff @(posedge clk)
      if (load) head <= mem[read_pointer[AW-1:0]];

    (* keep *) always_ff @(posedge clk)
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        filled        <= 1'b0;
        loaded        <= 1'b0;
      end else begin
        write_pointer <= write_next;
        read_pointer  <= read_next;
        filled        <= load ? write_next != read_advanced : write_next != read_pointer;
        if (load)     loaded <= 1'b1;
        else if (pop) loaded <= 1'b0;
      end

    assign head_data[HIGH:LOW] = head;
    assign slice_load[s]       = load;
    assign slice_head_valid[s] = loaded;

    if (s == 0) begin : g_count
      assign loaded_count = read_pointer;
    end
  end

  assign head_valid = slice_head_valid[0];

  // Entries accepted and not yet at the head, pushes counted from the cycle
  // they are made. Level is the difference of two counters, so neither push
  // nor pop reaches a carry chain.
  logic [AW:0] accepted;

  assign level = accepted - loaded_count;

  always_ff @(posedge clk)
    if (rst) begin
      accepted <= '0;
      full     <= 1'b0;
    end else begin
      if (push) accepted <= accepted + 1'b1;
      if (push && !slice_load[0])      full <= level == (AW+1)'(DEPTH - 1);
      else if (slice_load[0] && !push) full <= 1'b0;
    end

  logic unused;
  assign unused = &{1'b0, slice_load, slice_head_valid};

endmodule
