# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have only a typical view, so they carry 10% at every corner
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every pin is registered inside, so the spine's register, wire and repeater
# take 45% of the period on each side and the partition keeps the rest
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.45 * $period}]

# reset and test
set test_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# A scan input is driven by a lockup latch in the spine, which passes its bit
# only after the falling edge. The partition keeps what is left of the period
# after half of it and 150 ps for the latch and its short wire.
set scan_budget [expr {0.5 * $period + 150}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# The test enables are static in functional operation. In test they change
# only between shift and capture, at least four core cycles ahead of the next
# clock edge, which the top's scan-shift testbench asserts. Their trees reach
# every flop and clock gate, so they are given those four cycles.
set test_enables [get_ports {scan_en test_mode}]
set_multicycle_path 4 -setup -from $test_enables
# the hold check stays at the launch edge
set_multicycle_path 3 -hold -from $test_enables

# line ingest
set ingest_inputs [get_ports {in_valid in_data[*] in_line[*] in_surf[*]}]
set_input_delay {*}$outside -max $budget $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# slot allocation
set grant_inputs [get_ports {alloc_gnt alloc_ptr[*] alloc_addr[*] alloc_half[*]}]
set request_outputs [get_ports {alloc_req alloc_slots[*] alloc_surf[*]}]
set_input_delay {*}$outside -max $budget $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set_output_delay {*}$outside -max $budget $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# payload write link
set write_outputs [get_ports {wr_valid wr_beat[*] wr_data[*] wr_addr[*] wr_entry[*]}]
set_input_delay {*}$outside -max $budget [get_ports wr_credit]
set_input_delay {*}$outside -min 0 [get_ports wr_credit]
set_output_delay {*}$outside -max $budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# header link
set header_outputs [get_ports {hdr_valid hdr_data[*] hdr_surf[*] hdr_sb[*]}]
set_input_delay {*}$outside -max $budget [get_ports hdr_done]
set_input_delay {*}$outside -min 0 [get_ports hdr_done]
set_output_delay {*}$outside -max $budget $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# responses
set response_inputs [get_ports {rsp_valid rsp_entry[*]}]
set_input_delay {*}$outside -max $budget $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs

# configuration and status
set status_outputs [get_ports {sts_open sts_open_surf[*] sts_retire sts_retire_surf[*] sts_retire_half[*] sts_drop sts_drop_surf[*] sts_proto_err}]
set_input_delay {*}$outside -max $budget [get_ports cfg_force_raw]
set_input_delay {*}$outside -min 0 [get_ports cfg_force_raw]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
