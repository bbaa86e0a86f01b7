set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# design and constraints
read_db $build/4_cts.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global route
set_global_routing_layer_adjustment $signal_layers $route_density_adjustment
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -global_routing
utl::redirectFileBegin $build/reports/5_1_grt.rpt
report_cell_summary
report_design_area
report_hold_buffers
report_corner_slack
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths 20
utl::redirectFileEnd

write_db $build/5_1_grt.odb
