source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(THYME_FBC_TAP_DB)] ? $::env(THYME_FBC_TAP_DB) : "build/thyme_fbc/4_cts.odb"}]
set views [expr {[info exists ::env(THYME_FBC_VIEWS)] ? $::env(THYME_FBC_VIEWS) : "build/thyme_fbc/views"}]
set spef [expr {[info exists ::env(THYME_FBC_SPEF)] ? $::env(THYME_FBC_SPEF) : ""}]
set out [expr {[info exists ::env(THYME_FBC_TAP_OUT)] ? $::env(THYME_FBC_TAP_OUT) : "build/thyme_fbc/reports/taps_$corner.txt"}]
foreach path [list $database $views/fbc_enc_$corner.lib {*}$spef] {
  if {![file isfile $path]} {
    fail "$corner: no file $path"
  }
}

# design at one corner
read_kit_liberty
read_liberty $views/fbc_enc_$corner.lib
read_db $database
set_kit_rc
# clock nets above the registers are estimated on M6 and M7, like the h-tree
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# taps
set taps [dict create]
foreach partition {u_enc0 u_enc1 u_enc2 u_enc3} {
  dict set taps $partition $partition/clk
}
dict set taps spine_north htree_tap_spine_north/Y
dict set taps spine_south htree_tap_spine_south/Y

set arrivals [dict create]
set lines {}
dict for {tap name} $taps {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "$corner: no tap pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$corner: arrival at $name reads '$arrival'"
  }
  dict set arrivals $tap $arrival
  lappend lines [format "%s %s %s %.1f" $corner $tap $name $arrival]
}

# spread
set order [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $order 0 1] early_tap early
lassign [lrange $order end-1 end] late_tap late
set spread [expr {$late - $early}]
lappend lines [format "%s spread %s-%s %.1f" $corner $late_tap $early_tap $spread]

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# tap arrivals within the specification's 20 ps
set spread_limit 20.0
if {$spread > $spread_limit} {
  fail [format "%s: tap arrivals spread over %.1f ps, more than %.0f ps" $corner $spread $spread_limit]
}
