source flow/common/checks.tcl
source flow/common/reports.tcl
set level $::env(SPARE_LEVEL)
set database $::env(SPARE_DB)

# design and libraries
switch $level {
  fbc_enc {
    source flow/fbc_enc/settings.tcl
    source flow/common/asap7.tcl
    read_db $database
    read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
    set sdc flow/fbc_enc/func.sdc
  }
  thyme_fbc {
    source flow/thyme_fbc/load.tcl
    read_repair_corners $::env(SPARE_VIEWS)
    read_db $database
    set sdc flow/thyme_fbc/thyme_fbc.sdc
  }
  default {
    error "no level $level"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics, then constraints
# The constraints come after the parasitics, so that the port budgets count
# from the routed mean clock arrival.
read_spef -corner slow $::env(SPARE_SPEF)
read_spef -corner fast $::env(SPARE_SPEF)
set ::clock_tree_built 1
read_sdc_strictly $sdc
set_propagated_clock [all_clocks]

proc worst_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

utl::redirectFileBegin $::env(SPARE_REPORT)
puts "design $database"
puts "parasitics $::env(SPARE_SPEF)"
report_corner_slack
report_tns -digits 1

# nets named by the edits
set names {}
if {$::env(SPARE_EDITS) ne ""} {
  set file [open $::env(SPARE_EDITS)]
  while {[gets $file text] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
    if {[lindex $words 0] in {create_net connect reconnect}} {
      lappend names [lindex $words end]
    }
  }
  close $file
  puts "\nslack through the driver of each edited net, setup at slow and hold at fast (ps)"
}
foreach name [lsort -unique $names] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts [format "  %-48s not in this design" $name]
    continue
  }
  set pin [driver_pin $net]
  if {$pin eq ""} {
    puts [format "  %-48s no driver" $name]
    continue
  }
  puts [format "  %-48s %-36s setup %8s  hold %8s" $name [get_full_name $pin] \
    [worst_slack $pin max slow] [worst_slack $pin min fast]]
}

# candidate nets near each spare cluster
# A neutral rehearsal puts two spare inverters into a net with wide setup and
# hold margins. Candidates are short nets whose every pin lies within reach of
# a cluster's centre, ranked by the smaller of the two slacks.
set reach [expr {20 * $dbu}]
set clusters [dict create]
foreach inst [expr {$::env(SPARE_CANDIDATES) ? [$block getInsts] : {}}] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] match cluster]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list $x $y]
}
dict for {cluster points} $clusters {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set cx [expr {$x / [llength $points]}]
  set cy [expr {$y / [llength $points]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 5} continue
    set near 1
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]
          || hypot($x - $cx, $y - $cy) > $reach} {
        set near 0
        break
      }
    }
    if {!$near} continue
    set pin [driver_pin [get_nets [$net getName]]]
    if {$pin eq ""} continue
    set margin [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
    if {![string is double -strict $margin]} continue
    lappend found [list $margin $pin [$net getName] [expr {[llength $iterms] - 1}]]
  }

  # the pins' slacks are the worst of both corners, and only the best few
  # are timed at each corner, which takes about a second a net
  puts [format "\ncandidates near %s at %.2f %.2f um" $cluster [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  puts [format "  %-56s %5s %9s %9s" net loads "setup ps" "hold ps"]
  foreach row [lrange [lsort -real -decreasing -index 0 $found] 0 9] {
    lassign $row margin pin name loads
    puts [format "  %-56s %5d %9s %9s" $name $loads [worst_slack $pin max slow] [worst_slack $pin min fast]]
  }
}
utl::redirectFileEnd
