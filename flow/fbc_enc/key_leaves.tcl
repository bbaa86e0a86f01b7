# sinks of a clock net with their locations
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc sink_group_span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# k-means in two dimensions
# Seeds are taken farthest-first from the first sink, so that a net always
# gives the same groups.
proc sink_clusters {sinks count} {
  set centres [list [lrange [lindex $sinks 0] 1 2]]
  while {[llength $centres] < $count} {
    set farthest {}
    set distance -1
    foreach sink $sinks {
      set nearest Inf
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $sink 1] - [lindex $centre 0], [lindex $sink 2] - [lindex $centre 1]))}]
      }
      if {$nearest > $distance} {
        set distance $nearest
        set farthest [lrange $sink 1 2]
      }
    }
    lappend centres $farthest
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat [llength $centres] {}]
    foreach sink $sinks {
      set best 0
      set nearest Inf
      set index 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $sink 1] - [lindex $centre 0], [lindex $sink 2] - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      lset groups $best [linsert [lindex $groups $best] end $sink]
    }
    set groups [lsearch -all -inline -not -exact $groups {}]
    set moved [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
    }]
    if {$moved eq $centres} break
    set centres $moved
  }
  return $groups
}

# the fewest groups, up to count_max, whose sinks each span at most span_max
proc leaf_groups {net span_max count_max} {
  set sinks [clock_sinks $net]
  for {set count 1} {$count <= min($count_max, [llength $sinks])} {incr count} {
    set groups [sink_clusters $sinks $count]
    if {[tcl::mathfunc::max {*}[lmap group $groups {sink_group_span $group}]] <= $span_max} break
  }
  return $groups
}

# one leaf buffer at the centroid of each group, all driven from the net
proc buffer_leaf_groups {net groups master prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set leaf [odb::dbNet_create $block ${prefix}_net_$index]
    $leaf setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    place_at_centroid $buffer $group
    incr index
  }
  return $index
}
