# times in ps, loads in fF

# core clock
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/fbc_enc/ports.sdc
