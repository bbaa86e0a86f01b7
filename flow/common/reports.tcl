# cell counts by kind, threshold flavour and area, taps and macros aside
proc report_cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create flops 0 buffers 0 inverters 0 logic 0 slvt 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[regexp {^INV} $name]} {
      dict incr counts inverters
    } else {
      dict incr counts logic
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  set cells [expr {[dict get $counts flops] + [dict get $counts buffers] + [dict get $counts inverters] + [dict get $counts logic]}]
  puts [format "cells %d: flops %d, buffers %d, inverters %d, other logic %d" $cells \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts inverters] [dict get $counts logic]]
  puts [format "cell area %.1f um2" $area]
  puts [format "slvt cells %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]
}

# slack, logic depth (cells between the launching and the capturing register),
# start and end of the worst paths to distinct endpoints
proc report_worst_paths {count args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  puts [format "%10s %6s  %s" "slack ps" "depth" "start -> end"]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set pins [[$end path] pins]
    set depth 0
    foreach pin $pins {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      if {[regexp {^(SDF|DFF|fakeregfile)} [get_full_name [get_lib_cells -of_objects [$pin instance]]]]} continue
      incr depth
    }
    set start [lindex $pins end]
    if {[get_full_name $start] in $clock_ports && [llength $pins] > 2} {
      set start [lindex $pins end-1]
    }
    puts [format "%10.1f %6d  %s -> %s" [sta::time_sta_ui [$end slack]] $depth \
      [get_full_name $start] [get_full_name [$end pin]]]
  }
}

# worst setup and hold slack at each corner in the session
proc report_corner_slack {} {
  foreach name [get_scenes] {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $name -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts [format "%-5s %-5s no path" $name $kind]
        continue
      }
      puts [format "%-5s %-5s worst slack %.1f ps" $name $kind [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
}

# hold misses at the fast corner by endpoint pin, with the worst of each
proc report_hold_endpoints {margin} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [$path pin]]
    set kind [regsub {\[\d+\]$} [lindex [split $pin /] end] {}]
    if {[string match fakeregfile* [[[[$path pin] instance] cell] name]]} {
      set kind "register file $kind"
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $counts $kind]} {
      dict set counts $kind [list 0 $slack]
    }
    lassign [dict get $counts $kind] count worst
    dict set counts $kind [list [incr count] [expr {min($worst, $slack)}]]
  }
  puts "hold below $margin ps at the fast corner"
  dict for {kind value} $counts {
    puts [format "  %-28s %6d endpoints, worst %.1f ps" $kind {*}$value]
  }
}

# cells added to fix hold and their share of the cell area
# Hold repair names its cells hold<N>, and the eco stages name their delay
# cells eco_hold_<N>.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $cell_area}]
    if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  puts [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $count $area [expr {100 * $area / max($total, 1e-9)}]]
}
