# reads an SDC and stops on any warning it raises, so that a name that matches
# nothing fails the stage instead of leaving a path unconstrained
proc read_sdc_strictly {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set said [utl::teeStringEnd]
  if {$failed} {
    error "reading $path: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $said]
  if {[llength $warnings]} {
    error "$path raised [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# every endpoint timed against a clock
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set said [string trim [utl::teeStringEnd]]
  if {$said ne ""} {
    error "timing setup is not clean:\n[string range $said 0 2000]"
  }
}

# every supply pin on a supply net of its kind
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      error "no supply net $net"
    }
    check_power_grid -net $net
  }
}

# macros placed, inside the die, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $edges x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      error "macro $name at $edges lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name at $x $y is off the manufacturing grid"
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $edges
  }
  if {![llength $boxes]} {
    error "the design holds no macro"
  }
}
