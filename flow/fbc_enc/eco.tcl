set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/eco_nets.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# design, constraints and parasitics of the routed database
# the parasitics come from a session of their own, since extraction drops the
# router's patches from the database it runs on
read_db $build/5_2_route.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
source $platform/setRC.tcl
# Placement estimates come first and the extracted parasitics then replace
# them. Repair estimates only the nets that it changes, and without an
# estimate of its own it falls back to wire-load models (EST-0027), which
# hid the wire of every new hold and slew buffer.
estimate_parasitics -placement
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
# the constraints pick the register that the port budgets count from, so
# they are read on the extracted parasitics
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

utl::redirectFileBegin $build/reports/5_3_eco_before.rpt
report_corner_slack
report_hold_endpoints $hold_margin
utl::redirectFileEnd

# repair
# only new and resized cells may move, so every other cell is locked around
# detailed placement
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_pins [signal_net_pins $block]
# the eco aims at a smaller hold margin than the stages before, since these
# parasitics are extracted
set eco_hold_margin 4
# the router's incremental mode stops on one net of the header tracker
# (GRT-0183), so repair leaves that net alone as at global route
set route_fixed_nets [list {u_header_tracker.count_next\[250\]}]
foreach name $route_fixed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  $net setDoNotTouch true
}
global_route -start_incremental
# The inverter ahead of an output port drives its 10 fF load at about the
# 320 ps slew limit, and one came out 5.9 ps over it at sign-off (run
# p8-fbc_enc-route), so slew is repaired with a margin here. The eco's route
# takes every signal net from its guides again, and a 53 um net of an AND5x1
# repaired to within 10% came out 11.3 ps over the limit (run
# p10-fbc_enc-route), so the margin is 20%.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin

# hold endpoints that repair leaves
# Repair gave up on 14 scan inputs (RSZ-0064) whose drivers also feed tight
# functional paths. Each endpoint still under 0 at the fast corner gets a
# delay cell of its own in front of the pin, a round at a time.
set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_L]
set delay_index 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [$path pin]
  }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$delay_index -net_name eco_hold_net_$delay_index
    incr delay_index
  }
}
puts "eco: $delay_index delay cells in front of hold endpoints"

# nets whose pins changed
# The changed cells alone do not name every such net when repair swaps pins
# or moves loads to a clone.
set stale [changed_signal_nets $block $net_pins $before]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed are routed again
set changed 0
foreach net $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $stale] nets changed, wires of $changed removed"
global_route -end_incremental
foreach name $route_fixed_nets {
  [$block findNet $name] setDoNotTouch false
}
global_connect

# detailed route in sessions of its own (flow/common/eco_route.tcl)
write_db $build/5_3_eco_repair.odb
