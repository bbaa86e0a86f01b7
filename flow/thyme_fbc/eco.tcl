source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_nets.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)

# design, constraints and parasitics of the routed database
# the parasitics come from a session of their own, since extraction drops the
# router's patches from the database it runs on
read_repair_corners $views
read_db $build/5_2_route.odb
set_kit_rc
# Placement estimates come first and the extracted parasitics then replace
# them. Repair estimates only the nets that it changes, and without an
# estimate of its own it falls back to wire-load models (EST-0027), which
# hid the wire of every new hold and slew buffer.
estimate_parasitics -placement
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
# read after the parasitics, so that the port budgets count from the routed
# mean clock arrival
set ::clock_tree_built 1
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells $dont_use]

set eco_hold_margin 4
# The route after the eco moves slack by a few ps both ways: the eco's setup
# repair ended at +0.1 ps and sign-off read -4.9 ps on the routed result (run
# p14-thyme_fbc-route). Setup is therefore repaired, and hold cells judged,
# with a margin.
set eco_setup_margin 10
utl::redirectFileBegin $build/reports/5_3_eco_before.rpt
report_corner_slack
report_tns -digits 1
report_hold_endpoints $eco_hold_margin
report_check_types -max_slew -max_capacitance -violators
report_worst_paths 20
utl::redirectFileEnd

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_pins [signal_net_pins $block]

# hold cells on missed setup paths
# Hold repair before routing put delay cells on the D pins of the combiner's
# W data register, where the head pointer's select and the slot buffers'
# short paths meet, and the select path misses setup by their delay on these
# parasitics. The eviction inputs' delay cells, 138 ps each at the slow
# corner, likewise took their setup. Such cells on paths that miss setup, or
# come within the margin, become plain buffers, and hold repair below puts its
# delay where setup allows, on the short branch. Removing them instead merges nets that the global
# router's incremental mode and the extracted parasitics both lose track of.
set hold_cells {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name] && [lsearch -exact $hold_cells $name] < 0} {
      lappend hold_cells $name
    }
  }
}
set plain_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
foreach name $hold_cells {
  replace_cell [get_cells $name] $plain_buffer
}
puts "eco: [llength $hold_cells] hold cells on missed setup paths made plain buffers"

# h-tree taps
# Routed, the spine's tap ran up to 20 ps ahead of the partitions' clock pins
# at the slow corner (run p6-thyme_fbc-route), where the five taps may spread
# over 20 ps. The earliest of the six taps gets the buffer with the drive that gives the
# smallest spread. A weaker buffer also loads the leg less, so the 12f drive
# came out 2.6 ps earlier there and the 8x 9 ps later.
proc tap_arrivals {} {
  set arrivals [dict create]
  foreach {tap pin} {u_enc0 u_enc0/clk u_enc1 u_enc1/clk u_enc2 u_enc2/clk u_enc3 u_enc3/clk spine_north htree_tap_spine_north/Y spine_south htree_tap_spine_south/Y} {
    dict set arrivals $tap [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

proc tap_spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

set tap_spread_before [tap_spread [tap_arrivals]]
set earliest [lindex [lsort -real -stride 2 -index 1 [tap_arrivals]] 0]
set tap_buffer [get_cells htree_tap_$earliest]
set tap_master [get_property $tap_buffer ref_name]
set best_spread $tap_spread_before
unset_dont_touch $tap_buffer
foreach master {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
  replace_cell $tap_buffer [lindex [get_lib_cells */$master] 0]
  set spread [tap_spread [tap_arrivals]]
  if {$spread < $best_spread} {
    set best_spread $spread
    set tap_master $master
  }
}
replace_cell $tap_buffer [lindex [get_lib_cells */$tap_master] 0]
set_dont_touch $tap_buffer
puts [format "eco: h-tree tap of %s on %s, taps spread %.1f ps at the slow corner, %.1f ps before" \
  $earliest $tap_master [tap_spread [tap_arrivals]] $tap_spread_before]

# Cells changed by replace_cell leave the estimates out of step with the
# extracted parasitics, which stops repair (EST-0104), so both are read again.
# The swapped cells keep their nets and the guides of the first route, and the
# router's incremental mode starts after them.
estimate_parasitics -placement
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
global_route -start_incremental

# repair
repair_design
# Scan flops may be resized here, since the head pointer's flops drive the
# write data select at the size that synthesis gave them.
unset_dont_use [get_lib_cells SDFH*]
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
set_dont_use [get_lib_cells SDFH*]
# Hold repair here uses buffers, not the kit's delay cells, and keeps 20 ps
# of setup. Repair judges a new net on its placement estimate, and the routed
# wires of two HB4xp67 cells that it put on an eviction input came out at
# 190 ps and 115 ps at the slow corner, 228 ps of setup lost (run
# p8-thyme_fbc-route).
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 20 -max_buffer_percent 40

# hold endpoints that repair leaves
# Each endpoint still under 0 gets a delay cell of its own in front of the
# pin, where its setup slack at the slow corner takes the cell's delay.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set delay_setup 60
set delay_index 0
set left_alone {}
# The endpoints are read pin by pin, since paths that find_timing_paths gave
# after the repairs stopped the eco with a crash in Path::vertex.
set data_pins [all_registers -data_pins]
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach pin $data_pins {
    if {[get_property $pin slack_min] >= 0} continue
    if {[get_property $pin slack_max] < $delay_setup} {
      lappend left_alone [get_full_name $pin]
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$delay_index -net_name eco_hold_net_$delay_index
    incr delay_index
  }
}
puts "eco: $delay_index delay cells in front of hold endpoints, [llength [lsort -unique $left_alone]] endpoints without setup room"

# paths out of the partitions
# Flat timing read the partitions' outputs 20 ps earlier at the slow corner
# than their views did (run p6-thyme_fbc-route), so the register inputs that
# they reach through buffers alone keep more hold at both corners, where setup
# allows. A margin of 25 ps took 1,646 delay cells on the top of
# p7-thyme_fbc-route, whose eco route then ran out of sessions on pins without
# access, so the margin is 15 ps.
set partition_margin 15
set partition_delays 0
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}
set partition_ends {}
set front [get_pins -of_objects [get_cells -filter "ref_name == fbc_enc" *] -filter "direction == output"]
for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
  set next {}
  foreach pin $front {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]]} {
        if {[get_property $load lib_pin_name] eq "D"} {
          lappend partition_ends $load
        }
      } elseif {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set front $next
}
for {set round 0} {$round < 4} {incr round} {
  set pins [dict create]
  foreach pin $partition_ends {
    if {[get_property $pin slack_min] < $partition_margin && [get_property $pin slack_max] >= $delay_setup} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {![dict size $pins]} break
  dict for {name pin} $pins {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$delay_index -net_name eco_hold_net_$delay_index
    incr delay_index
    incr partition_delays
  }
}
puts "eco: $partition_delays delay cells in front of endpoints reached from partition outputs"

# slew of the new cells
# 68 pins missed the slew limit at sign-off after the eco's 1,206 new cells
# (run p8-thyme_fbc-route), so slew is repaired again last, with a margin. The
# eco's route takes every signal net from its guides again, and 26 pins came
# out over the limit on the new wires after a 10% margin (run
# p10-thyme_fbc-route), so the margin is 20%.
repair_design -slew_margin 20

# nets whose pins changed
# The changed cells alone do not name every such net when repair swaps pins
# or moves loads to a clone.
set stale [changed_signal_nets $block $net_pins $before]

# legalizing
# only new and resized cells may move, so every other cell is locked around
# detailed placement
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
global_connect
check_supplies

# detailed route in sessions of its own (flow/common/eco_route.tcl)
write_db $build/5_3_eco_repair.odb
