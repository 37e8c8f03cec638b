// SPI mode 0 master at just under 25 MHz with the specification's shortest CS_n timing
`timescale 1ps / 1fs

module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // 24.9 MHz; the high phase ends just before CS_n may rise
  real period_ps = 1.0e6 / 24.9;
  real high_ps = 19900.0;
  real lead_ps = 20000.0;       // CS_n low to first rising SCK edge
  real lag_ps = 20000.0;        // last rising SCK edge to CS_n high
  real gap_ps = 40000.0;        // CS_n high time

  bit      busy;
  int      transactions;
  realtime last_end;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    // a shorter lead, only to see the pin check below fail
    void'($value$plusargs("spi_lead_ps=%f", lead_ps));
  end

  // Pin timing that the CS_n hold exception of flow/tse.sdc rests on: SCK is
  // low when CS_n falls and rises no sooner than 20 ns later, so the release
  // of the asynchronous clear never meets an SCK edge.
  realtime select_time;

  function automatic void pin_fail(string what);
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "spi";
    $display("FAIL %s: SPI pin timing: %s at %0t", scenario, what, $realtime);
    $fatal(1, "SPI pin timing");
  endfunction

  always @(negedge cs_n) begin
    select_time = $realtime;
    if (sck !== 1'b0) pin_fail("SCK high when CS_n fell");
  end

  always @(posedge sck)
    if (cs_n === 1'b0 && $realtime - select_time < 20000.0) pin_fail("SCK rose under 20 ns after CS_n fell");

  // Shifts bits out MSB first and samples MISO on each rising edge.
  task automatic transfer(input logic [71:0] out_bits, input int count, output logic [71:0] in_bits);
    realtime edge_time;
    while (busy) #(1000.0);
    busy = 1'b1;
    if ($realtime < last_end + gap_ps) #(last_end + gap_ps - $realtime);
    in_bits = '0;
    cs_n = 1'b0;
    mosi = out_bits[count - 1];
    #(lead_ps);
    for (int i = count - 1; i >= 0; i--) begin
      sck = 1'b1;
      edge_time = $realtime;
      in_bits = {in_bits[70:0], miso};
      #(high_ps);
      sck = 1'b0;
      if (i > 0) begin
        mosi = out_bits[i - 1];
        #(period_ps - high_ps);
      end
    end
    #(edge_time + lag_ps - $realtime);
    cs_n = 1'b1;
    mosi = 1'b0;
    last_end = $realtime;
    transactions++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [71:0] unused;
    transfer({16'h0, 8'h02, address, data}, 56, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [71:0] in_bits;
    transfer({8'h03, address, 8'h00, 40'h0}, 72, in_bits);
    status = in_bits[39:32];
    data = in_bits[31:0];
  endtask

endmodule
