source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/hold_cells.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)

# design and constraints
read_repair_corners $views
read_db $build/4_cts.odb
set_kit_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# h-tree on M6 and M7
# The global router does not hold clock nets to a clock layer range, so the
# trunk, bar and legs are routed alone first with M6 and M7 as the only
# layers, and their guides replace the general ones before the database is
# written.
set tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^htree_(root|trunk_\d+|centre|leg_\w+)$} [$inst getName]]} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
if {![llength $tree_nets]} {
  error "the database holds no h-tree"
}
set set_aside {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [lsearch -exact $tree_nets $net] < 0} {
    lappend set_aside $net
    $net setSpecial
  }
}
set_routing_layers -signal M6-M7
global_route
set tree_guides {}
foreach net $tree_nets {
  foreach guide [$net getGuides] {
    lappend tree_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
}
foreach net $set_aside {
  $net clearSpecial
}

# global route
# signals use M2 to M7 over the spine and only M6 and M7 over the partitions,
# whose obstructions stand in the database
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on routed wires
# The router's incremental mode starts ahead of each round of edits, so that
# it reroutes every net that the round touches. The constraints are read on
# the routed estimates, because the port budgets count from the register that
# the SDC picks nearest the mean clock arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
# The south repeaters' outputs run tens of um to the south partitions' pins,
# and 26 of them ended over the slew limit on the eco's new wires (run
# p10-thyme_fbc-route), so slew is repaired with a margin from here on.
repair_design -slew_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
# Setup on the routed wires came out 24.3 ps below this stage's estimate on
# the header address and AW address paths (+1.4 ps here, -22.9 ps extracted,
# run p11-thyme_fbc-grt), so setup is repaired with a 20 ps margin here.
repair_timing -setup -repair_tns 100 -setup_margin 20
set before_hold [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "hold cells moved to their registers: [hold_cells_to_sinks $before_hold]"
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

# h-tree guides back
foreach net $tree_nets {
  $net clearGuides
}
foreach saved $tree_guides {
  lassign $saved net layer via_layer box congested
  odb::dbGuide_create $net $layer $via_layer $box $congested
}

write_db $build/5_1_grt.odb
