# Clocks of tests/cases/cdc_struct/cases.sv
create_clock -name ref_clk -period 40.000 [get_pins {ref_clk$tr_io/O}]
create_clock -name core_clk -period 10.667 [get_pins {u_core_pll/CLKOP}]
create_clock -name host_tx_clk -period 3.333 [get_pins {host_tx_clk$tr_io/O}]
create_generated_clock -name host_tx_sclk -master_clock host_tx_clk -divide_by 2 \
  -source [get_pins {u_divider/CLKI}] [get_pins {u_divider/CDIVX}]
