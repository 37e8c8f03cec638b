// Lost-clock monitor of a receive domain. It runs in the ref domain and
// counts edges of a divided copy of the receive SCLK in 1 us windows. With
// fewer than two edges it holds the domain in reset; once the clock has run
// for RETURN_CYCLES it runs the ECLKSYNCB stop and CLKDIVF reset sequence and
// releases the domain, which then trains again.
module link_clock_monitor #(
  parameter int WINDOW_CYCLES = 25,
  parameter int RETURN_CYCLES = 250
) (
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic rx_sclk,
  output logic rx_reset,
  output logic eclk_stop,
  output logic divider_reset
);

  typedef enum logic [1:0] {S_LOST, S_SEQUENCE, S_RUN} state_t;

  // Free-running divider in the receive domain, outside its reset, so that
  // the monitor still sees the clock while it holds the domain in reset.
  logic [4:0] divider;
  initial divider = '0;
  always_ff @(posedge rx_sclk) divider <= divider + 1'b1;

  logic toggle_sync;
  logic toggle_seen;
  sync_bit #(.STAGES(3)) u_toggle (.clk(ref_clk), .arst(1'b0), .d(divider[4]), .q(toggle_sync));

  // The clock has run long enough once RETURN_WINDOWS windows in a row saw
  // two edges or more, so the monitor counts windows and caps edges at two.
  localparam int RETURN_WINDOWS = (RETURN_CYCLES + WINDOW_CYCLES - 1) / WINDOW_CYCLES;
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);
  localparam int RUN_BITS = $clog2(RETURN_WINDOWS + 1);

  state_t                 state;
  logic [WINDOW_BITS-1:0] window;
  logic [1:0]             edges;
  logic [RUN_BITS-1:0]    running;
  logic [3:0]             step;
  logic                   window_end;
  logic                   clock_seen;

  assign window_end = (window == WINDOW_BITS'(WINDOW_CYCLES - 1));
  assign clock_seen = (edges == 2'd2);

  always_ff @(posedge ref_clk) begin
    toggle_seen <= toggle_sync;
    if (ref_rst) begin
      state         <= S_LOST;
      window        <= '0;
      edges         <= '0;
      running       <= '0;
      step          <= '0;
      rx_reset      <= 1'b1;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
    end else begin
      // edge count per window
      window <= window_end ? '0 : window + 1'b1;
      if (window_end)
        edges <= '0;
      else if (toggle_sync != toggle_seen && !clock_seen)
        edges <= edges + 1'b1;

      case (state)
        S_LOST: begin
          rx_reset <= 1'b1;
          if (window_end) begin
            if (!clock_seen) running <= '0;
            else             running <= running + 1'b1;
            if (clock_seen && running >= RUN_BITS'(RETURN_WINDOWS - 1)) begin
              state <= S_SEQUENCE;
              step  <= '0;
            end
          end
        end

        // stop the edge clock, reset the divider under it, restart the clock
        S_SEQUENCE: begin
          step          <= step + 1'b1;
          eclk_stop     <= (step < 4'd10);
          divider_reset <= (step >= 4'd3) && (step < 4'd7);
          if (step == 4'd14) begin
            rx_reset <= 1'b0;
            state    <= S_RUN;
            window   <= '0;
            edges    <= '0;
          end
        end

        S_RUN:
          if (window_end && !clock_seen) begin
            rx_reset <= 1'b1;
            running  <= '0;
            state    <= S_LOST;
          end

        default: state <= S_LOST;
      endcase
    end
  end

endmodule

// Transmit gearing start-up. The transmit domain stays in reset while its PLL
// is unlocked; after lock has been stable for LOCK_CYCLES the same stop and
// divider reset sequence aligns SCLK with ECLK before the domain is released.
module link_tx_clocking #(
  parameter int LOCK_CYCLES = 25
) (
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic tx_lock,
  output logic tx_reset,
  output logic eclk_stop,
  output logic divider_reset
);

  typedef enum logic [1:0] {S_WAIT, S_SEQUENCE, S_RUN} state_t;

  localparam int STABLE_BITS = $clog2(LOCK_CYCLES);

  logic                   lock_sync;
  state_t                 state;
  logic [STABLE_BITS-1:0] stable;
  logic [3:0]             step;

  sync_bit u_lock (.clk(ref_clk), .arst(1'b0), .d(tx_lock), .q(lock_sync));

  always_ff @(posedge ref_clk) begin
    if (ref_rst || !lock_sync) begin
      state         <= S_WAIT;
      stable        <= '0;
      step          <= '0;
      tx_reset      <= 1'b1;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
    end else begin
      case (state)
        S_WAIT: begin
          stable <= stable + 1'b1;
          if (stable == STABLE_BITS'(LOCK_CYCLES - 1)) state <= S_SEQUENCE;
        end

        S_SEQUENCE: begin
          step          <= step + 1'b1;
          eclk_stop     <= (step < 4'd10);
          divider_reset <= (step >= 4'd3) && (step < 4'd7);
          if (step == 4'd14) begin
            tx_reset <= 1'b0;
            state    <= S_RUN;
          end
        end

        default: ;
      endcase
    end
  end

endmodule

// Receive domain reset in several copies. Every copy asserts at once with
// the request and releases on the same edge, three clocks after it, so the
// receive logic can be split between copies without one part leaving reset
// before another.
module link_reset_copies #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              arst_in,
  output logic [COPIES-1:0] rst
);

  logic early;

  reset_async #(.STAGES(2)) u_chain (.clk(clk), .arst_in(arst_in), .rst(early));

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic copy;

    (* keep *)
    always_ff @(posedge clk or posedge arst_in)
      if (arst_in) copy <= 1'b1;
      else         copy <= early;

    assign rst[i] = copy;
  end

endmodule
