# stitches the scan flops (SDFH, QN only) into chain_count chains by location and
# writes the order to chain_file. Flops are split into horizontal bands of equal
# count, one chain a band, and each band is walked strip by strip in a snake.
# Every SDFH inverts, so a chain inverts once for each of its flops
proc stitch_scan_chains {chain_count in_bus out_bus keep sync_first buffer_master chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # scan flops and their clock roots
  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        error "scan flop $name matches the kept pattern $pattern"
      }
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict incr roots $root
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
  }
  if {[dict size $roots] != 1} {
    error "scan flops on several clocks ($roots), one chain a clock is not handled"
  }
  set clock [lindex [dict keys $roots] 0]

  # bands
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $flops $first $last]
  }

  # snake within each band
  # a band is cut into strips a few rows high, and the chain runs along each
  # strip and back along the next. A strip height of sqrt(3 A / n) for n flops
  # on an area A balances the runs along the strips against the zigzag within
  # them, where single rows would give three to four times the wire.
  # Each band starts on the strip nearest its scan input, at the pin's end
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set ordered {}
  set k 0
  foreach band $chains {
    set in_port [$block findBTerm "$in_bus\[$k\]"]
    if {$in_port eq "NULL"} {
      error "no port $in_bus\[$k\]"
    }
    set pin [$in_port getBBox]
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set area [expr {double([$core xMax] - [$core xMin]) * max($high - $low, 1)}]
    set strip_height [expr {max(sqrt(3 * $area / [llength $band]), 1)}]
    set strips [dict create]
    foreach flop $band {
      dict lappend strips [expr {int(([lindex $flop 2] - $low) / $strip_height)}] $flop
    }
    set strip_indices [lsort -integer [dict keys $strips]]
    if {abs($high - [$pin yMin]) < abs($low - [$pin yMin])} {
      set strip_indices [lreverse $strip_indices]
    }
    set leftward [expr {[$pin xMin] > $middle_x}]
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

    # a synchronizer's first stage is moved off the end of a chain, so that it
    # never drives the scan output unsynchronized
    set tail {}
    while {[llength $order] > 0 && [scan_name_matches [[lindex $order end] getName] $sync_first]} {
      set tail [linsert $tail 0 [lindex $order end]]
      set order [lrange $order 0 end-1]
    }
    if {[llength $order] == 0} {
      error "every flop of a chain is a synchronizer's first stage"
    }
    set order [concat [lrange $order 0 end-1] $tail [list [lindex $order end]]]
    lappend ordered $order
    incr k
  }

  # stitching
  set buffer [$db findMaster $buffer_master]
  if {$buffer eq "NULL"} {
    error "no master $buffer_master"
  }
  set added {}
  set file [open $chain_file w]
  puts $file "chain order instance inverting clock"
  for {set k 0} {$k < $chain_count} {incr k} {
    set order [lindex $ordered $k]
    set in_port [$block findBTerm "$in_bus\[$k\]"]
    set out_port [$block findBTerm "$out_bus\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no port $in_bus\[$k\] or $out_bus\[$k\]"
    }

    set source [$in_port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "$in_bus\[$k\]"]
      $in_port connect $source
    }
    set position 0
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$flop findITerm QN] getNet]
      puts $file "$k $position [$flop getName] yes $clock"
      incr position
    }

    # output port
    # the flow has already buffered the port, and its buffer is kept. The tie
    # cell that drove it goes, and a buffer is added only if there is none
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      error "no net on $out_bus\[$k\]"
    }
    set port_buffer [scan_net_driver $out_net]
    if {$port_buffer ne "NULL" && [string match BUF* [[$port_buffer getMaster] getName]]} {
      set load [$port_buffer findITerm A]
      set tie_net [$load getNet]
      $load disconnect
    } else {
      set tie_net $out_net
      set bbox [$out_port getBBox]
      set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
      $port_buffer setLocation [$bbox xMin] [$bbox yMin]
      $port_buffer setPlacementStatus PLACED
      lappend added $port_buffer
      set load [$port_buffer findITerm A]
    }
    if {$tie_net ne "NULL"} {
      set tie [scan_net_driver $tie_net]
      if {$tie ne "NULL"} {
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "$out_bus\[$k\] is driven from [$tie getName], not from a tie cell"
        }
        if {[llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          if {[llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
          }
        } elseif {$tie_net eq $out_net} {
          error "$out_bus\[$k\] shares its tie cell with other loads"
        }
      }
    }
    if {[[$port_buffer findITerm Y] getNet] eq "NULL"} {
      [$port_buffer findITerm Y] connect $out_net
    }
    $load connect $source
    puts "scan chain $k: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  close $file
  return $added
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the clock port or the inverted clock that a flop's clock net comes from,
# through clock gates and buffers
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "a scan flop's clock is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* {set input CLK}
      BUF* - CKBUF* - HB* {set input A}
      INV* - CKINV* {
        set input A
        set inverted [expr {!$inverted}]
      }
      default {
        error "clock net [$net getName] is driven by $master, which is not followed"
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock path too deep"
}
