source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
source flow/common/clock_split.tcl
source flow/common/hold_cells.tcl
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
# The spine's tree is matched to the mean latency of the partition's registers
# from its clk pin, which the views' session writes beside them. A clk pin that
# loads more than a few buffers means that the views were written before the
# partition had its tree.
set clock_pin_load [get_property [get_lib_pins fbc_enc_slow/fbc_enc/clk] capacitance]
if {$clock_pin_load > 50.0} {
  error "the partition's clk pin loads $clock_pin_load fF, so its views were written without a clock tree"
}
set stream [open $views/fbc_enc_clock_slow.txt]
set text [read $stream]
close $stream
if {![regexp -line {^registers \d+ min \S+ mean (\S+) max \S+$} $text -> target]} {
  error "$views/fbc_enc_clock_slow.txt gives no mean register latency"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::units)}] }
proc dbu {value} { return [expr {round($value * $::units)}] }

# h-tree from the clock entry to the partition and spine taps
source flow/thyme_fbc/htree.tcl

# clock gates
# The wrapper's ICGx1 drove its branch's first buffer over tens of um, and a
# gate of the allocator's surface registers took 92 ps at the slow corner
# where a station's gate beside its buffer took 32 ps. Every spine gate on clk
# is a 4x cell before the trees are built, as the partition's key gates are.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set strong_gates 0
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr strong_gates
  }
}
puts "$strong_gates clock gates made 4x cells"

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

# pclk spare flops
# Spread over the spine, the spare flops on pclk pulled the APB tree's root to
# the middle of the die, and its leaf buffers stood up to 100 um from their
# registers, with 101.5 ps of clock slew at TT in the east channel arm (run
# p17-thyme_fbc-route). They are off the clock while the trees are built, and
# each then joins the free-running net of the APB tree with the nearest pin.
set apb_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_apbflop_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend apb_spares $inst
  }
}

# spine and apb trees
# The tree builder balances gated branches against free ones only on a clock
# that the constraints define at the root of its tree. Clock clk is therefore
# defined at the spine taps while the trees are built, which also keeps the
# builder off the h-tree, and the constraints are read again afterwards.
# The trees' root nets get no wider spacing: under congestion near the notch
# the global router gave such rules up one net per round and did not finish.
create_clock -name clk -period 889 [get_pins {htree_tap_spine_north/Y htree_tap_spine_south/Y}]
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

# the input port at the root of a clock net, up through buffers alone
proc free_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# pins of the free-running APB tree, buffers' outputs and registers
set apb_tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [free_clock_root $net] ne "pclk"} continue
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend apb_tree_pins [list {*}[$inst getLocation] $net]
  }
}
if {![llength $apb_tree_pins]} {
  error "no free-running net of pclk below its port"
}
# A spare farther than 30 um from the tree is fed through repeaters, one
# for each 30 um, so that no new branch is longer than the APB leaves.
set apb_spare_step [dbu 30]
set apb_spare_repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set apb_spare_repeaters 0
set apb_spare_reach 0
foreach inst $apb_spares {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach pin $apb_tree_pins {
    lassign $pin pin_x pin_y net
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net $pin_x $pin_y]
    }
  }
  lassign $nearest distance net pin_x pin_y
  set apb_spare_reach [expr {max($apb_spare_reach, $distance)}]
  set steps [expr {int(ceil($distance / double($apb_spare_step)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [odb::dbInst_create $block $apb_spare_repeater apb_spare_clock_$apb_spare_repeaters]
    set output [odb::dbNet_create $block apb_spare_clock_net_$apb_spare_repeaters]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($pin_x + ($x - $pin_x) * $step / double($steps))}] \
      [expr {round($pin_y + ($y - $pin_y) * $step / double($steps))}]
    $repeater setPlacementStatus PLACED
    set net $output
    incr apb_spare_repeaters
  }
  [$inst findITerm CLK] connect $net
}
puts [format "%d pclk spare flops on the APB tree, the farthest %.1f um from a pin of its net, %d repeaters" \
  [llength $apb_spares] [um $apb_spare_reach] $apb_spare_repeaters]
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spine insertion against the partitions'
# Every register and latch on clk is aimed at one arrival: the spine taps'
# mean plus the mean latency of the partition's registers from its clk pin.
# A clock gate's branch counts the gate's own delay. Late gated branches move
# up the tree, the whole spine is then delayed at both taps if it is early,
# and early gated branches get delay buffers at the gate. Arrivals are compared
# without derates, which the views leave out.
set spine_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(fbc_enc|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend spine_clock_pins $pin
  }
}
set core_clock_pins [dict create]
foreach pin $spine_clock_pins {
  dict set core_clock_pins [get_full_name $pin] 1
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc target_arrival {} {
  return [expr {[mean_arrival [get_pins {htree_tap_spine_north/Y htree_tap_spine_south/Y}]] + $::target}]
}

# clock gates on clk, each with the registers below it
set gates [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pins [gated_registers [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  if {[llength $pins] && [dict exists $core_clock_pins [get_full_name [lindex $pins 0]]]} {
    dict set gates $gate $pins
  }
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set built [expr {[mean_arrival $spine_clock_pins] - [target_arrival] + $target}]

# spine taps
# Each tap gets delay buffers until the mean of the registers and latches on
# its side comes within half a buffer of the target.
proc spine_side {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [expr {[um $y] >= $::centre_y ? "north" : "south"}]
}
set side_pins [dict create north {} south {}]
foreach pin $spine_clock_pins {
  dict lappend side_pins [spine_side $pin] $pin
}
set inserted [dict create north 0 south 0]
set stage 15.0
foreach side {north south} {
  set pins [dict get $side_pins $side]
  set built_side [expr {[mean_arrival $pins] - [target_arrival]}]
  while {[dict get $inserted $side] < 12} {
    set lead [expr {[target_arrival] - [mean_arrival $pins]}]
    if {$lead < $stage / 2} break
    dict incr inserted $side
    lassign [[$block findInst htree_tap_spine_$side] getLocation] tap_x tap_y
    set loads [get_pins -of_objects [get_nets clock_spine_$side] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name spine_delay_$side \
      -net_name clock_spine_${side}_delay -location [list [um $tap_x] [um [expr {$tap_y + (2 * [dict get $inserted $side]) * [$tree_master getHeight]}]]]
    estimate_parasitics -placement
    set stage [expr {([mean_arrival $pins] - [target_arrival] - $built_side) / [dict get $inserted $side]}]
  }
}

# late branches
# The builder balanced each gate's branch with delay buffers (delaybuf_*)
# ahead of the gate, against the branch as it stood before the long leaves
# were split, and the allocator's and the combiner's header registers came out
# 30 to 50 ps late. For each leaf whose registers arrive later than the target
# by more than the window, the builder's delay buffer nearest the leaf on its
# path is taken out, and early gated branches then get delay buffers at their
# own gate below.
set gate_window 15.0
set leaves [dict create]
foreach pin $spine_clock_pins {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set removed_delays 0
for {set pass 0} {$pass < 4} {incr pass} {
  set marked [dict create]
  dict for {leaf pins} $leaves {
    if {[mean_arrival $pins] - [target_arrival] <= $gate_window} continue
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match htree_* [$inst getName]]} break
      if {[string match delaybuf_* [$inst getName]]} {
        dict set marked [$inst getName] $inst
        break
      }
      if {[string match BUF* $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  if {![dict size $marked]} break
  dict for {name inst} $marked {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_delays
  }
  estimate_parasitics -placement
}

# early gated branches
set gate_leads {}
set gate_delays 0
dict for {gate pins} $gates {
  set lead [expr {[target_arrival] - [mean_arrival $pins]}]
  if {$lead <= $gate_window} continue
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  for {set count [expr {max(1, round($lead / $stage))}]} {$count > 0} {incr count -1} {
    insert_buffer -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name gate_delay -net_name gate_delay_net -location [list [um $x] [um $y]]
    incr gate_delays
  }
}
estimate_parasitics -placement

# early leaves
# Every leaf, gated or not, is balanced the same way at its own buffer. Five
# response router registers on a south leaf came out 50.0 ps ahead of the mean
# at SS once routed, against the 44.45 ps port window (run p10-thyme_fbc-route).
set leaf_groups [dict create]
foreach pin $spine_clock_pins {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  dict lappend leaf_groups [[$driver getInst] getName] $pin
}
set leaf_delays 0
dict for {name pins} $leaf_groups {
  set lead [expr {[target_arrival] - [mean_arrival $pins]}]
  if {$lead <= $gate_window} continue
  set inst [$block findInst $name]
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(htree_|spine_delay)} $name]} continue
  # names that the tree builder took from a bracketed net are already escaped
  lassign [$inst getLocation] x y
  for {set count [expr {max(1, round($lead / $stage))}]} {$count > 0} {incr count -1} {
    insert_buffer -load_pins [get_pins -of_objects [get_cells [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]] -filter "direction == input"] \
      -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name leaf_delay -net_name leaf_delay_net -location [list [um $x] [um $y]]
    incr leaf_delays
  }
}
estimate_parasitics -placement

# buffers left without loads, and their nets, up to the first net with loads
proc drop_unloaded {net} {
  while {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(htree_|spine_delay)} [$inst getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# A clock pin fed from the net a number of buffers further up, through a
# buffer of its own placed beside that net's driver, so that the long wire
# down to the pin loads the new buffer and not the shared net.
proc feed_from_above {iterm steps} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  set net $old
  for {set step 0} {$step < $steps} {incr step} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set name clock_feed_[incr ::clock_feeds]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  $iterm disconnect
  $iterm connect $feed
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  drop_unloaded $old
  return [$buffer findITerm A]
}
set clock_feeds 0

# buffers between a clock pin and the first net up the tree that is earlier by late
proc tree_steps {pin late property} {
  set start [get_property $pin $property]
  set steps 0
  while {$start - [get_property $pin $property] < $late} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]] || [regexp {^(htree_|spine_delay)} [get_full_name $cell]]} break
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    incr steps
  }
  return $steps
}

# scan lockup latches
# The lockup latches open on the falling edge, which reaches them up to 50 ps
# after the rising edge at the slow corner. On the final database of run
# p15-thyme_fbc-route that edge set the latest register clock at SS, 513.1 ps
# against 488.3 ps for the latest flop, so each latch is fed from further up
# the tree until its falling edge arrives no later than the latest flop's
# rising edge.
set latch_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "lib_pin_name == CLK"]
set latches [dict create]
foreach pin $latch_pins {
  dict set latches [get_full_name $pin] 1
}
set latest 0.0
foreach pin $spine_clock_pins {
  if {![dict exists $latches [get_full_name $pin]]} {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
}
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set latch_moves 0
foreach pin $latch_pins {
  set late [expr {[get_property $pin arrival_max_fall] - $half_period - $latest}]
  if {$late <= 0} continue
  set steps [tree_steps $pin [expr {$late + $stage}] arrival_max_fall]
  if {$steps} {
    feed_from_above [sta::sta_to_db_pin $pin] $steps
    incr latch_moves
  }
}
estimate_parasitics -placement

dict for {gate pins} $gates {
  lappend gate_leads [expr {[target_arrival] - [mean_arrival $pins]}]
}

set report [open $build/reports/4_cts_insertion.txt w]
puts $report [format "partition register mean %.1f ps, spine insertion %.1f ps as built, %.1f ps with %d and %d delay buffers at the north and south taps" \
  $target $built [expr {[mean_arrival $spine_clock_pins] - [target_arrival] + $target}] [dict get $inserted north] [dict get $inserted south]]
puts $report [format "%d gated branches, %d builder delay buffers taken out, %d put in, now from %.1f ps early to %.1f ps late" \
  [dict size $gates] $removed_delays $gate_delays [tcl::mathfunc::max {*}$gate_leads] [expr {-[tcl::mathfunc::min {*}$gate_leads]}]]
puts $report [format "%d leaves, %d delay buffers at early leaves" [dict size $leaf_groups] $leaf_delays]
puts $report "$latch_moves scan lockup latches fed from further up"
foreach pin {u_enc0/clk u_enc1/clk u_enc2/clk u_enc3/clk htree_tap_spine_north/Y htree_tap_spine_south/Y} {
  puts $report [format "tap %s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
set arrivals [lmap pin $spine_clock_pins {get_property $pin arrival_max_rise}]
puts $report [format "spine registers and latches %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $spine_clock_pins]]
close $report
detailed_placement

# scan order by leaf
# The chains were stitched by location before the tree, and each step between
# leaves became a hold miss on a scan input: 9,200 of the 11,658 hold buffers
# of the first tree were on the spine's scan inputs. Each chain's run of spine
# flops now visits one clock leaf at a time.
reorder_scan_segments_by_leaf $build/scan_chains.txt scan_out {*stage1*} $build/4_cts_scan_chains.txt
detailed_placement

# port budgets follow the tree
# The budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read, so it is read again after the estimates of
# the finished tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]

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
puts "hold cells moved to their registers: [hold_cells_to_sinks $before_hold]"
detailed_placement
estimate_parasitics -placement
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
