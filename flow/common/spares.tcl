# spare cell clusters for metal-only fixes
#
# Clusters sit on a regular grid over the standard-cell rows, and more are
# added where a row site still lies farther than the reach goal from every
# cluster, such as in channel arms and narrow legs. Distances are Manhattan,
# as a fix's wire runs. Gate inputs are tied low by the cluster's own tie
# cells and outputs stay open. Spare flops take their clock from the named
# clock net, so the tree builder clocks them, their scan enable from the
# nearest register's, and the chains are stitched through them afterwards.

# row boxes left for standard cells: rows minus macros, blocks and hard
# placement blockages
proc spare_row_boxes {} {
  set block [ord::get_db_block]
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach cover $covers {
      lassign $cover cx0 cy0 cx1 cy1
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$cy1 <= $y0 || $cy0 >= $y1 || $cx1 <= $x0 || $cx0 >= $x1} {
          lappend kept $piece
          continue
        }
        if {$cx0 > $x0} {
          lappend kept [list $x0 $y0 $cx0 $y1]
        }
        if {$cx1 < $x1} {
          lappend kept [list $cx1 $y0 $x1 $y1]
        }
      }
      set pieces $kept
    }
    lappend boxes {*}$pieces
  }
  return $boxes
}

# nearest point of the rows to (x, y), as {x y distance box}
proc spare_nearest_row_point {boxes x y} {
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $px $py $distance $box]
    }
  }
  return $best
}

# cluster centres: the grid, then the farthest uncovered sample point until
# every sample lies within reach of a centre
proc spare_cluster_centres {boxes x0 y0 pitch_x pitch_y reach step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centres {}
  for {set x $x0} {$x < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
    for {set y $y0} {$y < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
      lassign [spare_nearest_row_point $boxes $x $y] px py distance
      if {$distance > min($pitch_x, $pitch_y) / 2} continue
      lappend centres [list $px $py]
    }
  }

  set samples {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set sy [expr {($by0 + $by1) / 2}]
    for {set sx [expr {$bx0 + $step / 2}]} {$sx < $bx1} {set sx [expr {$sx + $step}]} {
      lappend samples [list $sx $sy]
    }
  }
  set nearest [lmap sample $samples {expr {1 << 40}}]
  set added [llength $centres]
  set fresh $centres
  while {1} {
    set worst -1
    set worst_index -1
    set index 0
    set updated {}
    foreach sample $samples distance $nearest {
      lassign $sample sx sy
      foreach centre $fresh {
        lassign $centre cx cy
        set distance [expr {min($distance, abs($sx - $cx) + abs($sy - $cy))}]
      }
      lappend updated $distance
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    set nearest $updated
    if {$worst <= $reach} break
    set fresh [list [lindex $samples $worst_index]]
    lappend centres {*}$fresh
  }
  puts [format "spares: %d clusters on the grid, %d added for reach" $added [expr {[llength $centres] - $added}]]
  return $centres
}

# one cluster: cells laid out in rows around the centre, inputs tied low.
# mix is a list of {function master} pairs. Returns the new instances
proc spare_cluster {index centre box mix clock_nets tie_master tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_height [expr {[lindex $box 3] - [lindex $box 1]}]
  lassign $centre cx cy

  set cells {}
  set counts [dict create]
  foreach item $mix {
    lassign $item function master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare $function"
    }
    set k [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict incr counts $function
    set inst [odb::dbInst_create $block $master [format "spare_c%02d_%s_%d" $index $function $k]]
    lappend cells $inst
  }

  # two rows, starting at the centre's row and the one above
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total / 2 + 1}]
  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $site_height / 2}]
  set placed 0
  foreach inst $cells {
    if {$placed > $row_width} {
      set x [expr {$cx - $row_width / 2}]
      set y [expr {$y + $site_height}]
      set placed 0
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    incr x $width
    incr placed $width
  }

  # tie cells, one for every tie_fanout inputs
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set pin [$mterm getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} continue
      lappend inputs $iterm
    }
  }
  set tie [$db findMaster $tie_master]
  set ties {}
  for {set t 0} {$t * $tie_fanout < [llength $inputs]} {incr t} {
    set tie_inst [odb::dbInst_create $block $tie [format "spare_c%02d_tielo_%d" $index $t]]
    set net [odb::dbNet_create $block [format "spare_c%02d_low_%d" $index $t]]
    [$tie_inst findITerm L] connect $net
    $tie_inst setLocation [expr {$cx + $row_width / 2 + 1}] [expr {$cy - $site_height / 2 + $t * $site_height}]
    $tie_inst setPlacementStatus PLACED
    foreach iterm [lrange $inputs [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie_inst
  }

  # flops: clock, scan enable of the nearest register, scan input tied until
  # the chains are stitched, and a net on QN for the chain to continue from
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set function [lindex [regexp -inline {^spare_c\d+_(.+)_\d+$} [$inst getName]] 1]
    if {![dict exists $clock_nets $function]} {
      error "no clock net for spare [$inst getName]"
    }
    [$inst findITerm CLK] connect [dict get $clock_nets $function]
    [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm SI] connect [[[lindex $ties 0] findITerm L] getNet]
  }
  return [concat $cells $ties]
}

# scan enable of the nearest functional scan flop, for each spare flop
proc spare_scan_enables {spares} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $net]
  }
  foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best {}
    foreach flop $flops {
      lassign $flop fx fy net
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      error "no scan flop with a scan enable"
    }
    [$inst findITerm SE] connect [lindex $best 1]
  }
}
