# Clocks of the routed engine for OpenSTA, on the pins of the cells that drive them

# board clocks
create_clock -name ref_clk -period 40.000 [get_pins {ref_clk$tr_io/O}]
create_clock -name spi_sck -period 40.000 [get_pins {spi_sck$tr_io/O}]

# core PLL, 25 MHz / 4 x 15
create_clock -name core_clk -period 10.667 [get_pins {u_clocks.u_core_pll/CLKOP}]

# receive links, forwarded 300 MHz edge clock and its divided SCLK
create_clock -name host_rx_clk -period 3.333 [get_pins {host_rx_clk$tr_io/O}]
create_clock -name line_rx_clk -period 3.333 [get_pins {line_rx_clk$tr_io/O}]
create_generated_clock -name host_rx_sclk -master_clock host_rx_clk -divide_by 2 \
  -source [get_pins {u_host_link.u_rx_io.u_divider/CLKI}] [get_pins {u_host_link.u_rx_io.u_divider/CDIVX}]
create_generated_clock -name line_rx_sclk -master_clock line_rx_clk -divide_by 2 \
  -source [get_pins {u_line_link.u_rx_io.u_divider/CLKI}] [get_pins {u_line_link.u_rx_io.u_divider/CDIVX}]

# transmit links, 300 MHz edge clock from each PLL and its divided SCLK
create_clock -name host_tx_eclk -period 3.333 [get_pins {u_clocks.u_host_tx_pll/CLKOP}]
create_clock -name line_tx_eclk -period 3.333 [get_pins {u_clocks.u_line_tx_pll/CLKOP}]
create_generated_clock -name host_tx_sclk -master_clock host_tx_eclk -divide_by 2 \
  -source [get_pins {u_host_link.u_tx_io.u_divider/CLKI}] [get_pins {u_host_link.u_tx_io.u_divider/CDIVX}]
create_generated_clock -name line_tx_sclk -master_clock line_tx_eclk -divide_by 2 \
  -source [get_pins {u_line_link.u_tx_io.u_divider/CLKI}] [get_pins {u_line_link.u_tx_io.u_divider/CDIVX}]

set_propagated_clock [all_clocks]

# Uncertainty. nextpnr's delay model gives each clock network a fixed insertion delay, with no
# skew and no jitter, so both come in here (doc/io_timing.rst, Clock uncertainty). Setup takes
# the period jitter of each source, hold the skew of the network that distributes it.
set_clock_uncertainty -setup 0.250 [get_clocks {core_clk host_tx_eclk line_tx_eclk host_tx_sclk line_tx_sclk}]
set_clock_uncertainty -setup 0.250 [get_clocks {host_rx_clk line_rx_clk host_rx_sclk line_rx_sclk}]
set_clock_uncertainty -setup 0.200 [get_clocks {ref_clk spi_sck}]
set_clock_uncertainty -hold 0.300 [get_clocks {ref_clk spi_sck core_clk host_rx_sclk line_rx_sclk host_tx_sclk line_tx_sclk}]
set_clock_uncertainty -hold 0.100 [get_clocks {host_rx_clk line_rx_clk host_tx_eclk line_tx_eclk}]

# Every crossing between these groups goes through a synchronizer, a gray
# pointer or a held bus, and flow/cdc.py bounds those in the routed delays.
set_clock_groups -asynchronous \
  -group {ref_clk} -group {spi_sck} -group {core_clk} \
  -group {host_rx_clk host_rx_sclk} -group {line_rx_clk line_rx_sclk} \
  -group {host_tx_eclk host_tx_sclk} -group {line_tx_eclk line_tx_sclk}

# Management SPI, mode 0. The master launches MOSI and CS_n on its falling edge
# and we take them on the rising edge. MISO leaves our falling-edge register and
# the master takes it on its rising edge. Each delay is taken at the pad cell's
# fabric pin against spi_sck after its input buffer, so it carries the master, the
# board, both LVCMOS33 buffers and the part of the global network beyond its DCCA,
# none of which nextpnr's SDF holds (I/O timing budgets, Management SPI).
set_input_delay -clock spi_sck -clock_fall -max 10.000 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min -6.970 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -max -1.000 [get_ports spi_cs_n]
set_output_delay -clock spi_sck -max 15.160 [get_ports spi_miso]
set_output_delay -clock spi_sck -min -7.000 [get_ports spi_miso]

# CS_n is the asynchronous clear of the SPI registers. Its rise may meet any SCK
# edge, because the clear holds them while CS_n is high, and its fall comes with
# SCK low and 20 ns before the next rising edge, which the setup check above and
# the pin check of the testbench's SPI master (tb/spi_master.sv) hold. CS_n
# therefore has no hold check.
set_false_path -hold -from [get_ports spi_cs_n]
