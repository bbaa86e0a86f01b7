# times in ps, loads in fF

# shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift holds the scan enable and the test mode high, which selects the scan
# inputs of every flop and keeps the reset synchronizer released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source flow/fbc_enc/ports.sdc
