set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# design and constraints
read_db $build/4_cts.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# clock nets on M4 and M5
# The global router does not hold clock nets to the clock layer range, and on
# M2 and M3 the tree came out 80 ps slower than on M5. The clock nets are
# routed alone on M4 and M5 in a session of their own, and those guides
# replace theirs at the end of this stage.
exec openroad -exit -no_init -threads 4 $flow/clock_route.tcl >@ stdout 2>@ stderr
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_density_adjustment
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on routed wires
# Repair reroutes every net that it changes, and that router stops on one net
# of the header tracker (GRT-0183, heap underflow in 3D maze routing), so
# repair leaves that net alone. A full route after repair moved so many wires
# that 60 nets broke the slew limit by up to 196 ps, so routing stays
# incremental here.
set route_fixed_nets [list {u_header_tracker.count_next\[250\]}]
foreach name $route_fixed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  $net setDoNotTouch true
}

# the constraints pick the register that the port budgets count from when
# they are read, so they follow the routed estimates
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $tree_setup_margin

# No hold repair here. Until the clock guides go back at the end of the stage,
# the clock nets carry the full route's wires on M2 and M3, and hold repair on
# them crashed three times (GlobalRouter::addDirtyNet, after DRT-0300). Hold is
# repaired after the tree and again in the eco, on extracted parasitics.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
foreach name $route_fixed_nets {
  [$block findNet $name] setDoNotTouch false
}
check_placement -verbose
global_connect
check_supplies

# clock guides back
# Every route above wrote the guides of all nets, clock nets included, so the
# guides of the clock-only route are put back. Where repair moved or resized a
# tree cell, the router extends the guide to its pin.
set tech [ord::get_db_tech]
set file [open $build/5_1_clock_guides.txt]
set cleared [dict create]
while {[gets $file line] >= 0} {
  lassign $line name layer via x0 y0 x1 y1 congested
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name"
  }
  if {![dict exists $cleared $name]} {
    $net clearGuides
    dict set cleared $name 1
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] $box $congested
}
close $file
puts "guides of [dict size $cleared] clock nets put back"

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
