set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
set swaps $build/5_4_clock_swaps.txt

# registers against the port window, by threshold swaps of clock buffers
# Every register of the partition lies on a port path, since scan_en reaches
# them all, so each must be clocked within 5% of the period of the mean
# register arrival at every corner. Three tracker key registers came out
# 45.0 ps late at SS against 44.45 ps (run p18-fbc_enc-route), where the tree
# stage had left their keys 45 ps late because the gates' enables had no setup
# slack for an earlier branch. A cell of another threshold flavour has the same
# layout in this kit, so the clock buffers ahead of such registers take a
# faster flavour (a slower one where they are early) on the routed database,
# with no new wire. This session chooses the swaps on the eco's extracted
# database, and clock_apply.tcl applies them in a session of its own, since
# extraction drops the router's patches from the database it runs on.

# parasitics of the eco's route
read_db $build/5_3_eco.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]

# Sign-off's own measure is used: each register's clock arrival is the middle
# of its early and late arrival, and the mean leaves the macros out. The
# swaps aim 4 ps inside the window.
set window [expr {0.05 * [get_property [get_clocks clk] period]}]
set aim [expr {$window - 4.0}]

proc register_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      lappend offsets [list $pin $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
    }
  }
  return $offsets
}

proc worst_offsets {} {
  set late -1e9
  set early 1e9
  foreach item [register_offsets] {
    set late [expr {max($late, [lindex $item 2])}]
    set early [expr {min($early, [lindex $item 2])}]
  }
  return [list $late $early]
}

proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# the same cell one flavour faster or slower, or nothing at the end of the range
set flavours {R L SL}
proc next_flavour {master step} {
  global flavours
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem from]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $from] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set found [get_lib_cells -quiet */$stem[lindex $flavours $index]]
  return [expr {[llength $found] ? "$stem[lindex $flavours $index]" : ""}]
}

# the clock cell that drives a pin, and the one ahead of that
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  return [get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
}

set chosen [dict create]
set original [dict create]
set before [worst_offsets]
set setup_before [worst max slow]
set hold_before [worst min fast]
puts [format "registers from %.1f to %.1f ps of the mean before swaps, window %.2f ps" [lindex $before 1] [lindex $before 0] $window]

# A register out of aim moves its leaf buffer, and once that buffer has no
# flavour left, the cell ahead of it, one round at a time.
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  foreach item [register_offsets] {
    lassign $item pin corner offset
    if {abs($offset) <= $aim} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    set cell [clock_driver $pin]
    for {set depth 0} {$depth < 3 && $cell ne ""} {incr depth} {
      set master [get_property $cell ref_name]
      if {[next_flavour $master $step] ne ""} {
        dict set candidates [get_full_name $cell] [list $cell $step]
        break
      }
      set cell [clock_driver [lindex [clock_input $cell] 0]]
    }
  }
  if {![dict size $candidates]} break
  set swapped 0
  dict for {name item} $candidates {
    lassign $item cell step
    set old [get_property $cell ref_name]
    set master [next_flavour $old $step]
    if {$master eq ""} continue
    if {![dict exists $original $name]} {
      dict set original $name $old
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    if {[worst max slow] < min(0.0, $setup_before) || [worst min fast] < min(0.0, $hold_before)} {
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      continue
    }
    if {$master eq [dict get $original $name]} {
      dict unset chosen $name
    } else {
      dict set chosen $name $master
    }
    incr swapped
  }
  if {!$swapped} break
}

set file [open $swaps w]
dict for {name master} $chosen {
  puts $file [list $name $master]
}
close $file
set after [worst_offsets]
puts [format "clock swaps chosen: %d; registers from %.1f to %.1f ps of the mean; setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [dict size $chosen] [lindex $after 1] [lindex $after 0] [worst max slow] [worst min fast]]
