set_units -time ps -capacitance fF

# The partition's timing views are written from this file alone. It sets no
# driving cell, since write_timing_model would count the clock driver into
# every arc of the view.
create_clock -name clk -period 889 [get_ports clk]
