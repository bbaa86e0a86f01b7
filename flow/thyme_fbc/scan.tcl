source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)

read_kit_liberty
read_liberty $views/fbc_enc_$corner.lib
read_db $build/3_spares.odb
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_kit_rc

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set sync_first {*stage1*}
set partitions {u_enc0 u_enc1 u_enc3 u_enc2}

# partition chains
# Each partition chain enters the top chains as one segment. Its length and
# inversion come from the partition's own chain file.
set partition_chains build/fbc_enc/scan_chains.txt
if {[info exists ::env(THYME_FBC_PARTITION_CHAINS)]} {
  set partition_chains $::env(THYME_FBC_PARTITION_CHAINS)
}
set file [open $partition_chains]
if {[gets $file] ne "chain order instance inverting clock"} {
  error "$partition_chains has no chain header"
}
set segment_flops [dict create]
set segment_inverting [dict create]
set segment_last [dict create]
while {[gets $file line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line " "] chain order name inverting clock
  dict incr segment_flops $chain
  if {$order != [dict get $segment_flops $chain] - 1} {
    error "$partition_chains: chain $chain out of order at $order"
  }
  dict incr segment_inverting $chain [expr {$inverting eq "yes"}]
  dict set segment_last $chain $name
}
close $file
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $segment_flops $k]} {
    error "$partition_chains has no chain $k"
  }
  if {[scan_name_matches [dict get $segment_last $k] $sync_first]} {
    error "partition chain $k ends on a synchronizer's first stage"
  }
}

# scan flops by clock
set spine_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match u_reset.* [$inst getName]]} {
    error "reset synchronizer flop [$inst getName] is a scan flop"
  }
  lassign [$inst getLocation] x y
  switch [scan_clock_root [[$inst findITerm CLK] getNet]] {
    clk {lappend spine_flops [list $inst $x $y]}
    pclk {lappend apb_flops [list $inst $x $y]}
    default {error "scan flop [$inst getName] is on neither clk nor pclk"}
  }
}

# orders a segment along strips a few rows high, starting with the strip and
# the end nearest the scan input and turning at the end of each strip. A strip
# height of sqrt(3 A / n) for n flops on an area A balances the runs along the
# strips against the zigzag within them. A synchronizer's first stage is moved
# off the end, so that it never drives a port or another clock's segment
proc snake_order {flops from_x from_y sync_first} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set area [expr {double(max([lindex $xs end] - [lindex $xs 0], 1)) * max($high - $low, 1)}]
  set strip_height [expr {max(sqrt(3 * $area / [llength $flops]), 1)}]
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(([lindex $flop 2] - $low) / $strip_height)}] $flop
  }
  set strip_indices [lsort -integer [dict keys $strips]]
  if {abs($high - $from_y) < abs($low - $from_y)} {
    set strip_indices [lreverse $strip_indices]
  }
  set leftward [expr {abs([lindex $xs end] - $from_x) < abs([lindex $xs 0] - $from_x)}]
  set order {}
  foreach index $strip_indices {
    set strip [lsort -integer -index 1 [dict get $strips $index]]
    if {$leftward} {
      set strip [lreverse $strip]
    }
    foreach flop $strip {
      lappend order [lindex $flop 0]
    }
    set leftward [expr {!$leftward}]
  }

  set tail {}
  while {[llength $order] > 0 && [scan_name_matches [[lindex $order end] getName] $sync_first]} {
    set tail [linsert $tail 0 [lindex $order end]]
    set order [lrange $order 0 end-1]
  }
  if {[llength $order] == 0} {
    error "every flop of a segment is a synchronizer's first stage"
  }
  return [concat [lrange $order 0 end-1] $tail [list [lindex $order end]]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

# spine segments
# The spine's clk flops are cut into horizontal bands of equal count, one a
# chain, and each band is walked from the end nearest its scan input.
set spine_flops [lsort -integer -index 2 [lsort -integer -index 1 $spine_flops]]
set total [llength $spine_flops]
if {$total < $chain_count} {
  error "only $total spine scan flops for $chain_count chains"
}
set segments {}
for {set k 0} {$k < $chain_count} {incr k} {
  set band [lrange $spine_flops [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  lassign [centre [[$block findBTerm "scan_in\[$k\]"] getBBox]] x y
  lappend segments [snake_order $band $x $y $sync_first]
}
lassign [centre [[$block findBTerm "scan_in\[4\]"] getBBox]] x y
set apb_segment [snake_order $apb_flops $x $y $sync_first]

# partition order
# Every order of the four partitions is tried, and each chain takes the one
# with the shortest path from the end of its spine segment through the
# partitions' scan pins to its scan output.
set routes {}
for {set k 0} {$k < $chain_count} {incr k} {
  set start [[lindex $segments $k end] getLocation]
  set finish [centre [[$block findBTerm "scan_out\[$k\]"] getBBox]]
  set best {}
  foreach order [permutations $partitions] {
    set length 0
    set here $start
    foreach name $order {
      set partition [$block findInst $name]
      set length [expr {$length + [distance $here [centre [[$partition findITerm "scan_in\[$k\]"] getBBox]]]}]
      set here [centre [[$partition findITerm "scan_out\[$k\]"] getBBox]]
    }
    set length [expr {$length + [distance $here $finish]}]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $order $length]
    }
  }
  lappend routes $best
}

# stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
  error "no lockup latch or port buffer in the kit's LEFs"
}
set added {}

# moves a pin off the RTL's tie net, and takes the tie cell away once it
# drives nothing else
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  set tie [scan_net_driver $net]
  if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "[$net getName] is driven from [expr {$tie eq "NULL" ? "nowhere" : [$tie getName]}], not from a tie cell"
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc add_cell {master name location} {
  global block added
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# Every lockup latch stands in the spine beside the scan input that it drives,
# and the tree stage hangs it on the spine's tree, at the latency of the
# registers that launch into it. The long wire from the launching segment then
# has a whole period to the latch's closing edge, and only the short wire to
# the next scan input has the half period after the latch opens. Beside the
# launching partition's clock pin, 160 um from the next scan input, that half
# period missed by 42.6 ps at the slow corner once the latch was clocked with
# the registers.
proc beside_pin {partition pin} {
  global latch_master
  set box [$partition getBBox]
  lassign [centre [[$partition findITerm $pin] getBBox]] x y
  set x [expr {[$box xMax] - $x < $x - [$box xMin] ? [$box xMax] : [$box xMin] - [$latch_master getWidth]}]
  return [list $x $y]
}

proc add_latch {name location data clock} {
  global block latch_master
  set latch [add_cell $latch_master $name $location]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set spine_clock [[$block findBTerm clk] getNet]
set file [open $build/scan_chains.txt w]
puts $file "chain order instance inverting clock flops"
for {set k 0} {$k <= $chain_count} {incr k} {
  set rows {}

  # input port
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$k\] already has loads"
  }
  set box [$in_port getBBox]
  set buffer [add_cell $buffer_master scan_in_buffer_$k [list [$box xMin] [$box yMin]]]
  [$buffer findITerm A] connect $in_net
  set source [odb::dbNet_create $block scan_in_buffer_${k}_y]
  [$buffer findITerm Y] connect $source

  # spine or apb segment
  if {$k < $chain_count} {
    set segment [lindex $segments $k]
    set clock clk
  } else {
    set segment $apb_segment
    set clock pclk
  }
  foreach flop $segment {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
    lappend rows [list [$flop getName] yes $clock 1]
  }

  # partition segments
  # A lockup latch follows every segment that leaves a clock tap. It is open
  # while the launching clock is low, so the next segment captures a bit that
  # has left its source half a period earlier, whatever the skew between taps.
  if {$k < $chain_count} {
    set order [lindex $routes $k 0]
    set name scan_lockup_spine_$k
    set source [add_latch $name [beside_pin [$block findInst [lindex $order 0]] "scan_in\[$k\]"] $source $spine_clock]
    lappend rows [list $name no [$spine_clock getName] 0]
    foreach partition_name $order next_name [lrange $order 1 end] {
      set partition [$block findInst $partition_name]
      set scan_in [$partition findITerm "scan_in\[$k\]"]
      detach $scan_in
      $scan_in connect $source
      set source [[$partition findITerm "scan_out\[$k\]"] getNet]
      if {$source eq "NULL"} {
        error "$partition_name scan_out\[$k\] is not connected"
      }
      set inverting [expr {[dict get $segment_inverting $k] % 2 ? "yes" : "no"}]
      set partition_clock [[$partition findITerm clk] getNet]
      lappend rows [list $partition_name $inverting [$partition_clock getName] [dict get $segment_flops $k]]
      if {$next_name ne ""} {
        set name scan_lockup_${partition_name}_$k
        set source [add_latch $name [beside_pin [$block findInst $next_name] "scan_in\[$k\]"] $source $partition_clock]
        lappend rows [list $name no [$partition_clock getName] 0]
      }
    }
  }

  # output port
  set out_port [$block findBTerm "scan_out\[$k\]"]
  detach $out_port
  set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $out_port connect $out_net
  set box [$out_port getBBox]
  set buffer [add_cell $buffer_master scan_out_buffer_$k [list [$box xMin] [$box yMin]]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net

  set position 0
  set flops 0
  foreach row $rows {
    puts $file "$k $position [join $row { }]"
    incr position
    incr flops [lindex $row end]
  }
  set summary [format "scan chain %d: %d flops, %d in the %s segment" $k $flops [llength $segment] $clock]
  if {$k < $chain_count} {
    append summary [format ", then %s, %.0f um from the segment's end to the port" [join [lindex $routes $k 0] ", "] [expr {[lindex $routes $k 1] / 1000.0}]]
  }
  puts $summary
}
close $file

# legalizing
# only the new cells may move, so every other placed cell is locked around
# detailed placement and released after it
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies
check_constrained

# reports
estimate_parasitics -placement
set report [open $build/reports/3_scan.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
report_checks -path_delay max -through [get_pins scan_lockup_*/Q] -group_path_count 20 -digits 1 > $build/reports/3_scan_paths.txt
report_checks -path_delay min -through [get_pins scan_lockup_*/Q] -group_path_count 20 -digits 1 >> $build/reports/3_scan_paths.txt

write_db $build/3_scan.odb
