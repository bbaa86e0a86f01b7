set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# eviction streams
set ev_inputs [get_ports {ev*_valid ev*_data[*] ev*_line[*] ev*_surf[*]}]
set_input_delay {*}$core -max 490 $ev_inputs
set_input_delay {*}$core -min 0 $ev_inputs
set_output_delay {*}$core -max 445 [get_ports ev*_ready]
set_output_delay {*}$core -min 0 [get_ports ev*_ready]

# axi write port
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awid[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$core -max 355 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 355 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# test
# Chains 0 to 3 are timed on clk and chain 4 on pclk. Both are left free here
# so that the flow repairs the shift paths too.
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 200 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# The test enables are static in functional operation. In test they change
# only between shift and capture, at least four core cycles ahead of the next
# clock edge, which the top's scan-shift testbench asserts. They reach every
# flop and clock gate of both domains, so every path from them is bounded by
# those four cycles instead of one.
set test_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 200 $test_enables
set_input_delay {*}$core -min 0 $test_enables
set_max_delay 3556 -ignore_clock_latency -from $test_enables

# The resets assert asynchronously and are released through synchronizers in
# their own domain, so only a bound on their spread is kept: one core period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation at the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# Every signal between clk and pclk passes a two-stage synchronizer or is a
# record held stable under a synchronized request and acknowledge. The bound
# keeps a record's bits within one core period of each other, well inside the
# two synchronizer cycles before it is sampled.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the synchronizers make a hold relation between the clocks meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
