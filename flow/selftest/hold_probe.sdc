# Hold check probe, one 100 MHz clock at its port
create_clock -name clk -period 10.000 [get_ports clk]
set_propagated_clock [all_clocks]

# The data ports are timed so that the port check passes. Their paths have
# slack to spare, and only the internal path decides the probe's outcome.
set_input_delay -clock clk 2.000 [get_ports d]
set_output_delay -clock clk 1.000 [get_ports q]
