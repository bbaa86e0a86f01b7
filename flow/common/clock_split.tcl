# sinks of a clock net in runs along the longer side of their box
proc clock_sink_groups {net count} {
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    lappend groups [lrange $sinks $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# half-perimeter of a clock net's sinks, in database units
proc clock_sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc place_at_centroid {inst group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set master [$inst getMaster]
  set x [expr {round($x / double([llength $group]) - [$master getWidth] / 2.0)}]
  set y [expr {round($y / double([llength $group]) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a leaf buffer's sinks shared with copies of it at the same level
proc clone_clock_leaf {net count prefix} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  set groups [clock_sink_groups $net $count]
  place_at_centroid $driver [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set leaf [odb::dbNet_create $block ${prefix}_net_$index]
    $leaf setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $leaf
    place_at_centroid $buffer $group
    incr index
  }
  return $index
}

# register clock pins below a clock net, through buffers
proc gated_registers {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend pins {*}[gated_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}
