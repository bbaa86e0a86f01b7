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

# Every clock sink outside the partitions hangs on the spine's tree, the
# lockup latches too, since each is clocked at the latency of the registers
# that launch into it and the spine's registers are matched to the partitions'.
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "fbc_enc"} {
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
# The spine's leg runs beside the trunk and ends in a tap at each end, so that
# it carries the same wire and loads as the partitions' legs.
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
}
# The spine's leg ends in a tap at each end, level with the partitions' taps,
# and each takes the spine's sinks on its side of the bar. From one tap at the
# north end the tree reached the notch 230 um away and its registers arrived
# 372 ps after the tap at the slow corner, against 290 ps inside a partition.
set spine_taps {}
foreach {side y} [list north $north_y south $south_y] {
  set net [odb::dbNet_create $block clock_spine_$side]
  $net setSigType CLOCK
  add_buffer htree_tap_spine_$side $spine_x $y [dict get $leg_nets spine] $net
  dict set spine_taps $side $net
}
foreach iterm $spine_sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $iterm disconnect
  $iterm connect [dict get $spine_taps [expr {[um $y] >= $centre_y ? "north" : "south"}]]
}
