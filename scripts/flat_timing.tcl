set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set report $out/${mode}_$corner.rpt
set figures_file $out/${mode}_$corner.figures
set failures {}
set figures {}

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
  note "FAIL $text"
}

proc figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "figure $name was not measured (got '$value')"
    set value nan
  } elseif {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  lappend ::figures $name $value
  note [format "%-28s %s" $name $value]
}

proc ps {value} {
  expr {$value * [sta::time_ui_sta 1] * 1e12}
}

close [open $report w]
note "flat timing of $top, mode $mode, corner $corner"

# kit and register file liberty
# The kit's clock gate conditions its falling-only arc so that the default arc
# is disabled too while the gate is held open, and the gated registers would see
# no rising edge in shift mode. The condition is dropped in a copy of the
# sequential libraries, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212
file mkdir $out/liberty
foreach flavour {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set path $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_$stamp
    if {$family eq "SEQ"} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set path $out/liberty/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $path
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {![link_design -no_black_boxes $top]} {
  fail "link: $top did not link"
  exit 1
}
set unbound 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  if {[[$leaves next] liberty_cell] eq "NULL"} { incr unbound }
}
$leaves finish
set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
note "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)"
note "linked [sta::network_leaf_instance_count] leaf instances, $unbound without liberty, partitions: $instances"
if {$unbound} {
  fail "link: $unbound leaf instances have no liberty cell"
}
if {![llength $instances]} {
  fail "link: no instance of $partition in $top"
  exit 1
}

# parasitics
# Read once before the constraints, for the mean clock arrival that the port
# delays refer to, and again after them, since a load set later does not reach
# a net's reduced model until the parasitics are read again.
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
proc read_parasitics {} {
  global top_spef partition_spef instances
  if {$top_spef eq ""} return
  foreach {file path} [list $top_spef {} {*}[concat {*}[lmap instance $instances { list $partition_spef $instance }]]] {
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $stream
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
  sta::set_path_divider /
}
if {$top_spef eq ""} {
  note "parasitics: none, wires are not timed"
} else {
  note "parasitics $top_spef, $partition_spef on [join $instances {, }]"
}
read_parasitics

# constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The register files have a typical view only. The partition's own constraints
# give them 10% of derate at every corner, and the top's do not name them.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
read_parasitics

# annotation
# A driver without a load, such as a spare input port, gets no parasitics from
# extraction and is not counted.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set load 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { set load 1 }
  }
  $pins finish
  return $load
}
if {$top_spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated ""
  set unloaded {}
  if {[regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
    set unannotated 0
    foreach name [split [string trim $names] \n] {
      if {[loaded [string trim $name]]} { incr unannotated } else { lappend unloaded [string trim $name] }
    }
  }
  set partial ""
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  note "drivers without a load and without parasitics: [llength $unloaded] [lrange $unloaded 0 9]"
  figure unannotated_drivers $unannotated
  figure partially_unannotated_drivers $partial
  if {$unannotated ne "" && $unannotated > 0} {
    note $annotation
    fail "parasitics: $unannotated loaded drivers have no parasitics"
  }
  if {$partial ne "" && $partial > 0} {
    fail "parasitics: $partial drivers have parasitics on part of their net only"
  }
}

# slack
note ""
figure setup_wns_ps [ps [worst_slack -max]]
figure setup_tns_ps [ps [total_negative_slack -max]]
figure hold_wns_ps [ps [worst_slack -min]]
figure hold_tns_ps [ps [total_negative_slack -min]]
note "\nworst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock -digits 1 >> $report
note "\nworst hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock -digits 1 >> $report

# clock arrival at registers and macros
# Each pin's arrival is taken midway between its early and late arrival, as in
# the port budgets. Clock gates are left out.
set arrivals [::clock_arrival::latencies]
set clocked {}
dict for {clock pins} $arrivals {
  set all {}
  set registers {}
  set register_files {}
  set levels {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set name [get_full_name $pin]
    dict set clocked $name 1
    lappend all $time
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
      lappend register_files $time
    } else {
      lappend registers $time
    }
    set level [lindex [split $name /] 0]
    if {$level ni $instances} { set level spine }
    dict lappend levels $level $time
  }
  set count [llength $all]
  note "\nclock $clock at $count register and macro clock pins"
  figure ${clock}_insertion_min_ps [tcl::mathfunc::min {*}$all]
  figure ${clock}_insertion_max_ps [tcl::mathfunc::max {*}$all]
  figure ${clock}_insertion_mean_ps [expr {[tcl::mathop::+ {*}$all] / $count}]
  figure ${clock}_arrival_spread_ps [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  figure ${clock}_window_min_ps [tcl::mathfunc::min {*}$registers]
  figure ${clock}_window_max_ps [tcl::mathfunc::max {*}$registers]
  # the register files are clocked early on purpose and are reported apart
  if {[llength $register_files]} {
    figure ${clock}_register_file_min_ps [tcl::mathfunc::min {*}$register_files]
    figure ${clock}_register_file_max_ps [tcl::mathfunc::max {*}$register_files]
  }
  dict for {level times} $levels {
    note [format "  %-8s %6d pins, arrival %.1f to %.1f ps, mean %.1f ps" $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
if {![dict exists $arrivals clk]} {
  fail "clock clk reaches no register"
}

# clocks at every register
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  set name [get_full_name $pin]
  if {![dict exists $clocked $name]} { lappend unclocked $name }
}
figure unclocked_register_pins [llength $unclocked]
foreach instance $instances {
  set missing [llength [lsearch -all -glob $unclocked $instance/*]]
  if {$missing} { fail "clock: $missing register clock pins in $instance get no clock" }
}
if {[llength $unclocked]} {
  note "unclocked: [lrange $unclocked 0 9]"
}

# skew
figure clk_skew_setup_ps [ps [worst_clock_skew -setup]]
figure clk_skew_hold_ps [ps [worst_clock_skew -hold]]
note "\nclock skew"
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# hold across the partition boundary
# Paths through a partition's input pins end at its port registers, and paths
# through its output pins start at them. Those from or to a top port are left
# out afterwards, because filtering by register pins in the search takes a
# minute each. The test enables from the top ports come first at most
# endpoints, so four paths are kept for each endpoint.
foreach {direction pin_direction words} {into input "spine to partition" out_of output "partition to spine"} {
  set pins {}
  foreach instance $instances {
    foreach pin [get_pins -filter "direction == $pin_direction" $instance/*] {
      if {[get_full_name $pin] ne "$instance/clk"} { lappend pins $pin }
    }
  }
  set ends {}
  set seen {}
  foreach end [find_timing_paths -path_delay min -through $pins -group_path_count 500000 -endpoint_path_count 4 -sort_by_slack] {
    if {[$end is_output_delay] || [[get_property $end startpoint] is_top_level_port]} continue
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    lappend ends $end
  }
  note "\nhold $words, [llength $ends] register endpoints"
  note [format "%9s  %s" "slack ps" "start -> end"]
  foreach end [lrange $ends 0 9] {
    note [format "%9.1f  %s -> %s" [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach instance $instances {
    set worst none
    foreach end $ends {
      set inside [expr {$direction eq "into" ? [get_property $end endpoint] : [get_property $end startpoint]}]
      if {[string match $instance/* [get_full_name $inside]]} {
        set worst [format %.1f [expr {[$end slack] * 1e12}]]
        break
      }
    }
    note "  $instance worst $worst ps"
  }
  if {[llength $ends]} {
    figure hold_${direction}_partition_ps [expr {[[lindex $ends 0] slack] * 1e12}]
  } else {
    fail "boundary: no hold path $words"
  }
}

# verdict
foreach kind {setup hold} {
  set slack [dict get $figures ${kind}_wns_ps]
  if {[string is double -strict $slack] && $slack < 0} { fail "$kind slack $slack ps" }
}
set stream [open $figures_file w]
foreach {name value} $figures { puts $stream "$name $value" }
close $stream
if {[llength $failures]} {
  puts "FAIL flat timing $mode $corner: [llength $failures] failures"
  exit 1
}
puts "PASS flat timing $mode $corner"
