set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
source flow/common/clock_split.tcl
source $flow/key_leaves.tcl

# design and constraints
read_db $build/3_scan.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
read_sdc_strictly $flow/func.sdc
check_constrained
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the platform's clock wire estimate is near M2's resistance, while the tree
# runs on M4 and M5
set_wire_rc -clock -layer M5

# register files off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off now and joined to the nearest leaf of
# the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}

# tracker key clocks
# Each tracker key is 25 flops behind a clock gate of its own. Built as trees,
# the 64 keys took a root and two leaf buffers each, 10% of the cell area over
# the compare logic, where detailed routing did not converge. The key gates
# are 4x cells that drive their flops directly, and the builder leaves their
# nets alone.
set key_gate_master ICGx4_ASAP7_75t_R
set key_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master || ![string match u_header_tracker.g_key* [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $key_gate_master]
  lappend key_nets [[$inst findITerm GCLK] getNet]
}
if {[llength $key_nets] != 64} {
  error "expected 64 tracker key gates, found [llength $key_nets]"
}
set key_clocks [get_nets u_header_tracker.g_key*key_clock]
if {[llength $key_clocks] != 64} {
  error "expected 64 tracker key clocks, found [llength $key_clocks]"
}
set_cts_config -skip_nets $key_clocks

# tree
# the builder finds no layout for its dummy loads when two corners are loaded
# (CTS-0118), so it balances without them. Leaf clusters of at most 20 um keep
# the leaf wires short enough for the 60 ps clock slew limit once routed
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter $leaf_diameter -dont_use_dummy_load
set_propagated_clock [all_clocks]

# buffer at the clk pin
# The builder puts its root among the sinks, which left the port's driver with
# the whole wire from the pin and 70 ps between the root's two branches. A
# buffer beside the pin now drives that wire.
set loads [$clock_net getITerms]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_pin_buffer]
set root_net [odb::dbNet_create $block clock_pin]
$root_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {[$pin_box xMin] - [[$root getMaster] getWidth] - 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
$root setPlacementStatus PLACED

# builder's buffers on the key nets
# The builder builds no tree on the key nets but still puts its delay buffers
# on 40 of them, ahead of up to 15 of a key's flops. The leaves below would
# drive such a buffer as a sink, a level deeper than the rest of the key, and
# the latest key came out 54 ps after the mean. They are taken out first.
set key_buffers_removed 0
foreach net $key_nets {
  while {1} {
    set buffers [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      $iterm getInst
    }]
    if {![llength $buffers]} break
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr key_buffers_removed
    }
  }
}
puts "buffers taken off the key nets: $key_buffers_removed"

# long leaves
# Under a clock gate the builder's clusters ignore their diameter. The write
# former's size registers got leaves up to 144 um long, and two whose buffers
# stood 40 um from their sinks reached 67.6 ps of clock slew at TT once routed
# (run p8-fbc_enc-route). A leaf whose buffer and sinks span more than 70 um
# is shared with copies of its buffer at the same level, one for each k-means
# cluster of its sinks, and each buffer stands at its cluster's centroid.
set split_leaves 0
set split_copies 0
set span_limit [expr {$leaf_split_span * [$block getDbUnitsPerMicron]}]
set group_limit [expr {$leaf_split_group_span * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # leaves only: split higher up, the step made whole branches 94 ps late
  if {$span <= $span_limit || !$registers_only} continue
  set groups [leaf_groups $net $group_limit $leaf_split_count_max]
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  place_at_centroid $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] leaf_split_${split_leaves}_$index]
    set leaf [odb::dbNet_create $block leaf_split_${split_leaves}_net_$index]
    $leaf setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $leaf
    place_at_centroid $copy $group
    incr index
    incr split_copies
  }
  incr split_leaves
}
puts "long leaves split: $split_leaves, $split_copies copies"

# tracker key leaves
# A 4x gate driving its flops directly gave them 153 ps of clock slew at TT
# once routed, and two leaf buffers for each gate, each over half its flops
# in a run along one axis, still left leaves 77 um long with 121 ps. A key's
# flops lie in the bit slices of the compare and header logic, up to 100 um
# apart, so each gate now drives one leaf buffer for every cluster of its
# flops within the tree's leaf diameter, one level where a built tree had two.
set key_leaf_master [[ord::get_db] findMaster $key_leaf_buffer]
set key_index 0
set key_leaves 0
foreach net $key_nets {
  set groups [leaf_groups $net [expr {$key_leaf_span * [$block getDbUnitsPerMicron]}] $key_leaf_count_max]
  incr key_leaves [buffer_leaf_groups $net $groups $key_leaf_master key_leaf_$key_index]
  incr key_index
}
puts "tracker key leaves: $key_leaves"

# tracker keys against the mean register arrival
# The builder takes the key gates' clock pins as sinks at depths of its own
# choosing, and their arrivals spread over 110 ps, so whole keys sat up to
# 64 ps early or 40 ps late against the mean, where port registers may be
# 44 ps off. A late key's gate moves up one tree level where its enable has
# the setup slack for it, and an early key's gate gets delay buffers ahead
# of its clock pin.
proc key_mean_arrival {gate} {
  set arrivals {}
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  foreach leaf [get_pins -of_objects $gated -filter "direction == input"] {
    set leaf_out [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $leaf_out] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set key_gates [get_cells u_header_tracker.g_key*.u_key_gate.u_icg]
if {[llength $key_gates] != 64} {
  error "expected 64 tracker key gates, found [llength $key_gates]"
}
set key_sinks [dict create]
foreach net [get_nets key_leaf_*_net_*] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    dict set key_sinks [get_full_name $pin] 1
  }
}
estimate_parasitics -placement
set arrivals {}
# macro clock pins are off the tree here and have no arrival
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $key_sinks [get_full_name $pin]] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set key_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set key_moves 0
foreach gate $key_gates {
  set lag [expr {[key_mean_arrival $gate] - $key_target}]
  set enable_slack [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]
  if {$lag <= $key_balance_window || $enable_slack < $lag + $key_enable_margin} continue
  set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set upstream [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upstream
  incr key_moves
}
estimate_parasitics -placement

set key_delays 0
set units [$block getDbUnitsPerMicron]
foreach gate $key_gates {
  set lead [expr {$key_target - [key_mean_arrival $gate]}]
  if {$lead <= $key_balance_window} continue
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  for {set count [expr {max(1, round($lead / $key_delay_stage))}]} {$count > 0} {incr count -1} {
    insert_buffer -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] -buffer_cell $key_delay_buffer \
      -buffer_name key_delay -net_name key_delay_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr key_delays
  }
}
estimate_parasitics -placement
set key_spread [lmap gate $key_gates {expr {[key_mean_arrival $gate] - $key_target}}]
puts [format "tracker keys: target %.1f ps, %d gates moved up, %d delay buffers, keys now %.1f to %.1f ps off" \
  $key_target $key_moves $key_delays [tcl::mathfunc::min {*}$key_spread] [tcl::mathfunc::max {*}$key_spread]]

# gated branches against the mean register arrival
# The builder takes every clock gate's clock pin as a sink at a depth of its
# own choosing, as it does the key gates. The write former's and the header
# registers' gated branches came out 40 to 50 ps ahead of the mean register
# arrival at SS once routed, where port registers may be 44 ps off (run
# p8-fbc_enc-route). Each gate whose registers are early gets delay buffers
# ahead of its clock pin, as the early keys do.

estimate_parasitics -placement
set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"]
set arrivals {}
foreach pin $register_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set gate_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set key_gate_names [dict create]
foreach gate $key_gates {
  dict set key_gate_names [get_full_name $gate] 1
}
set gate_delays 0
set delayed_gates 0
set gate_leads {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  if {[dict exists $key_gate_names [get_full_name $gate]]} continue
  set pins [gated_registers [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  if {![llength $pins]} continue
  set gate_arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set lead [expr {$gate_target - [tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
  lappend gate_leads $lead
  if {$lead <= $gate_balance_window} continue
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  for {set count [expr {max(1, round($lead / $key_delay_stage))}]} {$count > 0} {incr count -1} {
    insert_buffer -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] -buffer_cell $key_delay_buffer \
      -buffer_name gate_delay -net_name gate_delay_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr gate_delays
  }
  incr delayed_gates
}
puts [format "gated branches: target %.1f ps, %d gates from %.1f ps early to %.1f ps late, %d gates delayed by %d buffers" \
  $gate_target [llength $gate_leads] [tcl::mathfunc::max {*}$gate_leads] [expr {-[tcl::mathfunc::min {*}$gate_leads]}] \
  $delayed_gates $gate_delays]

# early leaves
# A flop alone, such as a spare flop between the payload macro and the
# partition's edge, got a leaf of its own high in the tree and came out
# 45.1 ps ahead of the mean register arrival at SS once routed, against the
# 44.45 ps port window (run p16-fbc_enc-route). Registers on one clock net
# whose mean is early by more than the gate window get delay buffers ahead of
# their clock pins.
estimate_parasitics -placement
set leaf_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  if {[dict exists $key_sinks [get_full_name $pin]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || abs([get_property $pin arrival_max_rise]) >= 1e6} continue
  dict lappend leaf_pins [get_full_name $net] $pin
}
set leaf_delays 0
set delayed_leaves 0
dict for {net pins} $leaf_pins {
  set lead [expr {$gate_target - [tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
  if {$lead <= $gate_balance_window} continue
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
  for {set count [expr {max(1, round($lead / $key_delay_stage))}]} {$count > 0} {incr count -1} {
    insert_buffer -load_pins $pins -buffer_cell $key_delay_buffer -buffer_name leaf_delay -net_name leaf_delay_net \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr leaf_delays
  }
  incr delayed_leaves
}
puts "early leaves: $delayed_leaves leaves delayed by $leaf_delays buffers"

# register files back on the tree
# A register file launches its read data 200 ps after its clock and needs
# 50 ps of hold on its inputs, so it is clocked well ahead of the flops. Each
# one gets a buffer of its own beside its clock pins, fed from the nearest
# ungated tree buffer whose output switches 90 to 150 ps before the earliest
# register clock at the slow corner.
proc gated_buffer {inst clock_net} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq $clock_net} {
      return 0
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

estimate_parasitics -placement
set earliest 1e9
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
}
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [gated_buffer $inst $clock_net]} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$arrival >= $earliest - $macro_clock_lead_max && $arrival <= $earliest - $macro_clock_lead_min} {
    lappend branches $inst
  }
}
if {![llength $branches]} {
  error [format "no ungated tree buffer switches %d to %d ps before the earliest register clock at %.1f ps" \
    $macro_clock_lead_min $macro_clock_lead_max $earliest]
}

set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [lmap pin $macro_clock_pins {$inst findITerm $pin}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set best 0
  foreach branch $branches {
    lassign [$branch getLocation] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * [$macro_buffer getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# scan order by leaf
# chains were stitched by location before the tree, and a step between leaves
# costs a hold buffer, so each chain now visits one leaf at a time
reorder_scan_by_leaf $build/scan_chains.txt scan_out {*stage1*} $build/4_cts_scan_chains.txt
detailed_placement

# port budgets follow the tree, so the constraints are read again, after the
# parasitics, since they pick the register that the budgets count from
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]

# repair
utl::redirectFileBegin $build/reports/4_cts_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_hold_endpoints $hold_margin
utl::redirectFileEnd
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $tree_setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
utl::redirectFileBegin $build/reports/4_cts.rpt
report_cell_summary
report_design_area
report_hold_buffers
report_corner_slack
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths 20

# tracker key flops against every register
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"]
set key_pins [get_pins -of_objects [get_nets key_leaf_*_net_*] -filter "direction == input"]
foreach {label pins} [list registers $register_pins "key flops" $key_pins] {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  puts [format "%s: %d clock pins, mean arrival %.1f ps, slew at most %.1f ps" $label [llength $pins] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$slews]]
}
utl::redirectFileEnd

write_db $build/4_cts.odb
