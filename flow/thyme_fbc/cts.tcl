source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
source flow/common/clock_split.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)
set input [expr {[info exists ::env(THYME_FBC_CTS_INPUT)] ? $::env(THYME_FBC_CTS_INPUT) : "$build/3_scan.odb"}]

# design and constraints
read_repair_corners $views
read_db $input
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
check_constrained
set_kit_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# partition insertion
# The partition views give the insertion inside a partition as the clock tree
# path of their clk pin. A clk pin that loads more than a few buffers means
# that the views were written before the partition had its tree.
set clock_pin_load [get_property [get_lib_pins fbc_enc_slow/fbc_enc/clk] capacitance]
if {$clock_pin_load > 50.0} {
  error "the partition's clk pin loads $clock_pin_load fF, so its views were written without a clock tree"
}
set view [open $views/fbc_enc_slow.lib]
set text [read $view]
close $view
set clock_pin [string first {pin("clk")} $text]
set tree_path [string first max_clock_tree_path $text $clock_pin]
if {$clock_pin < 0 || $tree_path < 0
    || ![regexp -start $tree_path {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> target]} {
  error "$views/fbc_enc_slow.lib gives no max_clock_tree_path for clk"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::units)}] }
proc dbu {value} { return [expr {round($value * $::units)}] }

# clock entry and partition clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set entry [$clock_port getBBox]
set entry_y [um [$entry yMax]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fbc_enc"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected four fbc_enc partitions, found [llength $partitions]"
}
set pin_x [dict create]
set pin_y [dict create]
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on the clk net"
  }
  set box [$iterm getBBox]
  dict set pin_x [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set pin_y [$inst getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# h-tree geometry
# The bar lies midway between the north and south clock pins and the trunk
# midway between the west and east ones, so that the legs are of one length.
set centre_x [expr {[tcl::mathop::+ {*}[dict values $pin_x]] / 4}]
set bar_y [expr {[tcl::mathop::+ {*}[dict values $pin_y]] / 4}]
set centre_y $bar_y
set half_width [expr {abs([lindex [dict values $pin_x] 0] - $centre_x)}]
set leg_length [expr {abs([lindex [dict values $pin_y] 0] - $bar_y)}]
foreach name [dict keys $pin_x] {
  if {abs(abs([dict get $pin_x $name] - $centre_x) - $half_width) > 0.1
      || abs(abs([dict get $pin_y $name] - $bar_y) - $leg_length) > 0.1} {
    error "the clock pin of $name breaks the symmetry about ($centre_x, $bar_y)"
  }
}

# power straps
# No buffer of the tree sits on an M5 strap or in an M8 strap, because the
# via stacks of the grid there leave a cell pin no way up to M6 and M7, and
# the bar stays out of the M8 straps, which cut M6 at every M5 strap.
set strap_columns {}
set strap_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend strap_columns [list [um [$box xMin]] [um [$box xMax]]] }
        M8 { lappend strap_rows [list [um [$box yMin]] [um [$box yMax]]] }
      }
    }
  }
}

# the nearest place to value where a span of half either side clears every strap
proc clear_of {value half straps} {
  set best ""
  foreach candidate [list $value {*}[concat {*}[lmap strap $straps {
      list [expr {[lindex $strap 0] - $half}] [expr {[lindex $strap 1] + $half}]}]]] {
    set clear 1
    foreach strap $straps {
      if {$candidate + $half > [lindex $strap 0] && $candidate - $half < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $value) < abs($best - $value))} {
      set best $candidate
    }
  }
  return $best
}

set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set across [expr {[um [$tree_master getWidth]] / 2 + 0.3}]
set along [expr {[um [$tree_master getHeight]] / 2 + 0.5}]

# Leaf buffers sit just inside the spine rows, which stop 2 um short of the
# partition edges, so a leaf reaches its partition pin in a few um.
set leaf_inset 3.0
set trunk_x [clear_of $centre_x $across $strap_columns]
set spine_x [clear_of [expr {$centre_x + 5.0}] $across $strap_columns]
set west_x [clear_of [expr {$centre_x - $half_width + $leaf_inset}] $across $strap_columns]
set east_x [clear_of [expr {$centre_x + $half_width - $leaf_inset}] $across $strap_columns]
set north_y [clear_of [expr {$bar_y + $leg_length}] $along $strap_rows]
set south_y [clear_of [expr {$bar_y - $leg_length}] $along $strap_rows]
set bar_y [clear_of $bar_y $along $strap_rows]

# The trunk is repeated so that no segment is longer than a leg, which keeps
# its slew at the legs' value.
set root_y [clear_of [expr {$entry_y + 3.5}] $along $strap_rows]
set trunk_segments [expr {int(ceil(($bar_y - $root_y) / $leg_length))}]
puts [format "h-tree trunk at x %.3f, bar at y %.3f, legs at x %.3f %.3f %.3f from y %.3f to %.3f, %d trunk segments" \
  $trunk_x $bar_y $west_x $spine_x $east_x $south_y $north_y $trunk_segments]

# h-tree cells and nets
set tree_cells {}
set tree_nets [list $clock_net]

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::tree_nets $net
  return $net
}

proc add_buffer {name x y input output} {
  set inst [odb::dbInst_create $::block $::tree_master $name]
  set width [$::tree_master getWidth]
  set height [$::tree_master getHeight]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::tree_cells [list $inst $x $y]
  return $inst
}

set spine_sinks {}
set spine_latches {}
foreach iterm [$clock_net getITerms] {
  set sink [$iterm getInst]
  if {[string match scan_lockup_spine_* [$sink getName]]} {
    lappend spine_latches $iterm
  } elseif {[[$sink getMaster] getName] ne "fbc_enc" && ![string match scan_lockup_u_enc* [$sink getName]]} {
    lappend spine_sinks $iterm
  }
}

# trunk
set trunk_net [add_net clock_trunk_0]
add_buffer htree_root $trunk_x $root_y $clock_net $trunk_net
for {set segment 1} {$segment < $trunk_segments} {incr segment} {
  set next [add_net clock_trunk_$segment]
  set y [clear_of [expr {$root_y + $segment * ($bar_y - $root_y) / $trunk_segments}] $along $strap_rows]
  add_buffer htree_trunk_$segment $trunk_x $y $trunk_net $next
  set trunk_net $next
}

# bar and legs
# The spine's leg runs beside the trunk and ends in the spine tap at the north
# and a dummy leaf at the south, so that it carries the same wire and loads as
# the partitions' legs.
set bar_net [add_net clock_bar]
add_buffer htree_centre $trunk_x $bar_y $trunk_net $bar_net
set leg_nets [dict create]
foreach {side x} [list west $west_x east $east_x spine $spine_x] {
  dict set leg_nets $side [add_net clock_leg_$side]
  add_buffer htree_leg_$side $x $bar_y $bar_net [dict get $leg_nets $side]
}

# taps
foreach inst $partitions {
  set name [$inst getName]
  set side [expr {[dict get $pin_x $name] < $centre_x ? "west" : "east"}]
  set y [expr {[dict get $pin_y $name] > $centre_y ? $north_y : $south_y}]
  set tap_net [add_net clock_tap_$name]
  add_buffer htree_tap_$name [expr {$side eq "west" ? $west_x : $east_x}] $y [dict get $leg_nets $side] $tap_net
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $tap_net

  # the lockup latches after this partition's chains launch on its clock
  foreach latch [$clock_net getITerms] {
    if {[string match scan_lockup_${name}_* [[$latch getInst] getName]]} {
      $latch disconnect
      $latch connect $tap_net
    }
  }
}
set spine_net [odb::dbNet_create $block clock_spine]
$spine_net setSigType CLOCK
add_buffer htree_tap_spine $spine_x $north_y [dict get $leg_nets spine] $spine_net
set dummy_net [add_net clock_dummy_spine]
add_buffer htree_dummy_spine $spine_x $south_y [dict get $leg_nets spine] $dummy_net
foreach iterm $spine_sinks {
  $iterm disconnect
  $iterm connect $spine_net
}

# The spine's lockup latches hang on the dummy leaf, which arrives with the
# spine tap ahead of the spine's delay buffers, and stand beside it. Clocked
# with the spine registers, they left the half period to the first
# partition's scan input 70 ps short at the slow corner, and standing beside
# that input they were fed by long clock wires.
set row 0
foreach iterm $spine_latches {
  incr row
  [$iterm getInst] setLocation [expr {[dbu $spine_x] + [$tree_master getWidth]}] \
    [expr {[dbu $south_y] + $row * [$tree_master getHeight]}]
  $iterm disconnect
  $iterm connect $dummy_net
}

# h-tree placement
# The buffers are legalized where they were put, then fixed, so that later
# legalization and repair leave the tree as built.
detailed_placement
# supplies first, since global_connect skips cells marked dont_touch
global_connect
set report [open $build/reports/4_cts_htree.txt w]
puts $report "buffer cell x_um y_um moved_um"
foreach placed $tree_cells {
  lassign $placed inst x y
  set box [$inst getBBox]
  set moved [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
  puts $report [format "%s %s %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $moved]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
close $report
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# The spine's tree is routed on M2 to M5 and mostly on M3 and M4, not on the
# h-tree's layers, so its wires are estimated on M3 and M4. Estimated on M6
# and M7, its gated branches came out 50 to 70 ps early on routed wires.
set_wire_rc -clock -layers {M3 M4}

# spine and apb trees
# The tree builder balances gated branches against free ones only on a clock
# that the constraints define at the root of its tree. Clock clk is therefore
# defined at the spine tap while the trees are built, which also keeps the
# builder off the h-tree, and the constraints are read again afterwards.
# The trees' root nets get no wider spacing: under congestion near the notch
# the global router gave such rules up one net per round and did not finish.
create_clock -name clk -period 889 [get_pins htree_tap_spine/Y]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -apply_ndr none

# long leaves
# Under a clock gate the builder's clusters ignore their diameter, and the
# header registers of one encoder, spread along the spine, got leaves up to
# 88 um long with 84.5 ps of clock slew at TT once routed. A leaf whose sinks
# span more than 50 um is shared with copies of its buffer at the same level,
# one for each 40 um of span, so that the leaf's latency stays.
# The APB block's leaves lie along the channel toward its pins, and there
# leaves of 43 to 50 um reached 74.3 ps of clock slew at TT (run
# p8-thyme_fbc-route), where the spine's leaves of that length stayed under
# 40 ps. They are split beyond 30 um, one copy for each 25 um.
set leaf_span_max [dbu 50]
set leaf_span_step [dbu 40]
set apb_leaf_span_max [dbu 30]
set apb_leaf_span_step [dbu 25]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
  set apb_leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match u_apb.* [[$iterm getInst] getName]]} {
      set apb_leaf 0
    }
  }
  set span_max [expr {$apb_leaf ? $apb_leaf_span_max : $leaf_span_max}]
  set span_step [expr {$apb_leaf ? $apb_leaf_span_step : $leaf_span_step}]
  set span [clock_sink_span $net]
  if {$span <= $span_max} continue
  clone_clock_leaf $net [expr {int(ceil($span / double($span_step)))}] leaf_split_$split_leaves
  incr split_leaves
}
puts "long leaves split: $split_leaves"
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spine insertion against the partitions'
# The spine's tree gets delay buffers after its tap until its mean insertion
# at the slow corner comes within half a buffer of the partitions', so that
# registers on the spine and in the partitions are clocked together. Both are
# compared without derates, which the views leave out.
set spine_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(fbc_enc|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend spine_clock_pins $pin
  }
}

proc spine_insertion {} {
  set total 0.0
  foreach pin $::spine_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::spine_clock_pins] - [get_property [get_pins htree_tap_spine/Y] arrival_max_rise]}]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set built [spine_insertion]
set inserted 0
lassign [[$block findInst htree_tap_spine] getLocation] tap_x tap_y
while {1} {
  set insertion [spine_insertion]
  if {$inserted > 0} {
    set stage [expr {($insertion - $built) / $inserted}]
  } else {
    set stage 15.0
  }
  if {$target - $insertion < $stage / 2 || $inserted >= 12} break
  set loads [get_pins -of_objects [get_nets clock_spine] -filter "direction == input"]
  insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name spine_delay \
    -net_name clock_spine_delay -location [list [um $tap_x] [um [expr {$tap_y - ($inserted + 1) * 2 * [$tree_master getHeight]}]]]
  incr inserted
  estimate_parasitics -placement
}

# port registers against the mean arrival
# Port budgets count from the mean clock arrival at the registers, and the
# port registers must lie within 5% of the period of it. A clock cell whose
# port registers arrive early by more than a quarter of that gets delay
# buffers in front of it, up to its share of the mean.
set port_window [expr {0.05 * 889}]
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode)$} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_cells [dict create]
foreach path [find_timing_paths -path_delay max -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  if {![[$path pin] is_top_level_port]} {
    dict set port_cells [get_full_name [[$path pin] instance]] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    dict set port_cells [get_full_name [$start instance]] 1
  }
}

proc port_groups {} {
  set total 0.0
  foreach pin $::spine_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $::spine_clock_pins]}]
  set groups [dict create]
  foreach pin $::spine_clock_pins {
    if {![dict exists $::port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend groups [get_full_name $driver] [get_property $pin arrival_max_rise]
  }
  set early [dict create]
  dict for {driver arrivals} $groups {
    set lag [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$lag > $::port_window / 4} {
      dict set early $driver $lag
    }
  }
  return $early
}

set port_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  set early [port_groups]
  if {![dict size $early]} break
  dict for {driver lag} $early {
    if {[string match htree_* $driver]} continue
    set pattern [string map {\[ \\[ \] \\]} $driver]
    switch -regexp [get_property [get_cells $pattern] ref_name] {
      ^ICG { set input [get_pins $pattern/CLK] }
      ^BUF { set input [get_pins $pattern/A] }
      default { continue }
    }
    lassign [[sta::sta_to_db_inst [get_cells $pattern]] getLocation] x y
    for {set count [expr {max(1, round($lag / $stage))}]} {$count > 0} {incr count -1} {
      insert_buffer -load_pins $input -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name port_delay \
        -net_name clock_port_delay -location [list [um $x] [um $y]]
      incr port_delays
    }
  }
  estimate_parasitics -placement
  puts "port registers, pass $pass: $port_delays delay buffers"
}
set report [open $build/reports/4_cts_insertion.txt w]
puts $report [format "partition insertion %.1f ps, spine insertion %.1f ps as built, %.1f ps with %d delay buffers" \
  $target $built $insertion $inserted]
puts $report [format "%d delay buffers ahead of early port registers, %d clock cells still early" $port_delays [dict size [port_groups]]]
foreach pin {u_enc0/clk u_enc1/clk u_enc2/clk u_enc3/clk htree_tap_spine/Y} {
  puts $report [format "tap %s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
close $report
detailed_placement

# scan order by leaf
# The chains were stitched by location before the tree, and each step between
# leaves became a hold miss on a scan input: 9,200 of the 11,658 hold buffers
# of the first tree were on the spine's scan inputs. Each chain's run of spine
# flops now visits one clock leaf at a time.
reorder_scan_segments_by_leaf $build/scan_chains.txt scan_out {*stage1*} $build/4_cts_scan_chains.txt
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack {path} {
  set report [open $path w]
  foreach scene {slow fast} {
    foreach {side label} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      if {$worst eq ""} {
        puts $report "$scene $label no path"
        continue
      }
      puts $report [format "%s %s worst slack %.1f ps, %s to %s" $scene $label [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $report
}
report_slack $build/reports/4_cts_before_repair.txt

# repair
# Hold is repaired with margin, because paths into and out of the partitions
# are timed here against their views, which flat timing reads a few ps worse.
repair_timing -setup -repair_tns 100 -setup_margin 5
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# Every input port holds against a minimum delay of 0 at the mean clock
# arrival, which under 5% OCV on 450 ps of insertion leaves about 100 ps to
# make up at each port register. The kit's delay cells do that in far less
# area than chains of buffers, so they are freed for hold repair.
# Delay goes in only where setup keeps 40 ps on these estimates, because
# routing took up to 60 ps from the eviction inputs, whose delay cells then
# missed setup at the slow corner by up to 125 ps. What is left is repaired
# after global routing and in the eco, on better parasitics.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -setup_margin 40 -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_buffers
  set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_slack $build/reports/4_cts.txt
set report [open $build/reports/4_cts.txt a]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of the spine's cell area" $hold_buffers $hold_area \
  [expr {100 * $hold_area / $cell_area}]]
close $report
utl::redirectFileAppend $build/reports/4_cts.txt
report_cell_summary
foreach scene {slow fast} {
  puts "\n$scene corner"
  report_clock_skew -scenes $scene -include_internal_latency -digits 1
  report_clock_latency -scenes $scene -include_internal_latency -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

write_db $build/4_cts.odb
