// SPI port timing probe: the engine's SPI port on its own pins, with one
// register behind it on ref_clk and the board reset and interrupt beside it
module spi_probe (
  input  logic ref_clk,
  input  logic rst_n,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n
);

  logic        rst;
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_rdone;
  logic [31:0] word;
  logic        miso;
  logic        miso_oe;

  reset_sync u_reset (.clk(ref_clk), .rst_in(!rst_n), .rst(rst));

  always_ff @(posedge ref_clk) begin
    bus_rdone <= bus_valid && !bus_write;
    if (rst)
      word <= '0;
    else if (bus_valid && bus_write)
      word <= bus_wdata ^ {16'h0, bus_address};
    irq_n <= !word[0];
  end

  spi_port u_spi (
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso (miso), .spi_miso_oe (miso_oe),
    .core_clk (ref_clk), .core_rst (rst),
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_rdone, .bus_rvalid (1'b1), .bus_rdata (word),
    .bus_refused (1'b0), .bus_busy (1'b0)
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

endmodule
