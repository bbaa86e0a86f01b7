set_units -time ps -capacitance fF

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift mode: every scan flop takes its scan input, and scan_en opens every
# clock gate. test_mode only holds the reset synchronizers' outputs inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core ports and chains 0 to 3
set core_inputs [get_ports {ev*_valid ev*_data[*] ev*_line[*] ev*_surf[*] m_axi_awready m_axi_wready m_axi_bvalid
  m_axi_bid[*] m_axi_bresp[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {ev*_ready m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awid[*] m_axi_wvalid
  m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb ports and chain 4
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[4]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[4]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The resets assert asynchronously and are released through synchronizers in
# their own domain, so only a bound on their spread is kept: one core period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation at the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# The functional crossings keep the bound of the functional mode, since the
# chains never cross between the clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the synchronizers make a hold relation between the clocks meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
