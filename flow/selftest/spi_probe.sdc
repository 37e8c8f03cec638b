# SPI port probe clocks, as in flow/tse.sdc; the SPI section of flow/tse.sdc is appended
create_clock -name ref_clk -period 40.000 [get_pins {ref_clk$tr_io/O}]
create_clock -name spi_sck -period 40.000 [get_pins {spi_sck$tr_io/O}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.200 [get_clocks {ref_clk spi_sck}]
set_clock_uncertainty -hold 0.300 [get_clocks {ref_clk spi_sck}]
set_clock_groups -asynchronous -group {ref_clk} -group {spi_sck}
