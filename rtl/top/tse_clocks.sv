// Board clocking: the three PLLs from the 25 MHz reference and the ref and core resets
module tse_clocks (
  input  logic ref_clk,
  input  logic rst_n,
  output logic ref_rst,
  output logic core_clk,
  output logic core_lock,
  output logic core_rst,
  output logic host_tx_eclk,
  output logic host_tx_lock,
  output logic line_tx_eclk,
  output logic line_tx_lock
);

  // core: 25 MHz / 4 x 15 = 93.75 MHz, VCO 750 MHz through the output divider of 8
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(15), .CLKOP_DIV(8), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) u_core_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // transmit edge clocks: 25 MHz x 12 = 300 MHz, VCO 600 MHz through the output divider of 2.
  // The lower-left PLL feeds the edge clocks of bank 6 and the lower-right one those of bank 3.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) u_host_tx_pll (
    .CLKI(ref_clk), .CLKFB(host_tx_eclk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(host_tx_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(host_tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) u_line_tx_pll (
    .CLKI(ref_clk), .CLKFB(line_tx_eclk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(line_tx_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(line_tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // resets
  reset_sync_n #(.INPUTS(1)) u_ref_reset  (.clk(ref_clk),  .run(rst_n),              .rst(ref_rst));
  reset_sync_n #(.INPUTS(2)) u_core_reset (.clk(core_clk), .run({rst_n, core_lock}), .rst(core_rst));

endmodule
