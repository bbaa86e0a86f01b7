source flow/thyme_fbc/load.tcl
set out $::env(THYME_FBC_OUT)

read_kit_liberty
read_macro_liberty
read_db $::env(THYME_FBC_PARTITION_DB)
read_sdc flow/thyme_fbc/fbc_enc_views.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed partition, or estimates for a placed one
set spef [file rootname $::env(THYME_FBC_PARTITION_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}

# supply straps in pieces and whole-outline obstructions
# The drop analysis at the top joins each pin shape of a hardened block at its
# middle, so one shape per strap would draw the partition's whole current
# there. Inside the partition the current enters a strap at every rail pair,
# so each M5 strap is given as pieces one rail pair (1.08 um) long. The pieces
# overlap by more than an M8 strap is wide, because the grid builder drops a
# via stack that no single pin shape holds whole.
# Each obstruction covers the whole outline, because the top owns no layer up
# to M5 over a partition, and so that the abstract changes only with the
# outline, the pins and the straps, never with the partition's own routing.
proc split_supply_pins {source target piece overlap} {
  set in [open $source]
  set out [open $target w]
  set pin ""
  set layer ""
  set pieces 0
  set obstruction 0
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M5"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 > 2 * $piece} {
      set count [expr {int(floor(($y1 - $y0) / $piece))}]
      set step [expr {($y1 - $y0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set bottom [expr {max($y0, round(($y0 + $index * $step - $overlap / 2) * 1000) / 1000.0)}]
        set top [expr {min($y1, round(($y0 + ($index + 1) * $step + $overlap / 2) * 1000) / 1000.0)}]
        puts $out [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $bottom $x1 $top]
        incr pieces
      }
      continue
    }
    if {$obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      puts $out "${indent}RECT $outline ;"
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    puts $out $line
  }
  close $in
  close $out
  if {$pieces == 0} {
    error "no M5 supply strap found in $source"
  }
  puts "supply straps written as $pieces pieces"
}

# A view holds one corner, because a session with several gives every view
# the slow corner's clock-to-output.
write_timing_model -library_name fbc_enc_$corner -cell_name fbc_enc $out/fbc_enc_$corner.lib

# register latency from the clk pin
# The spine's tree is matched to the mean of the partition's registers. The
# register files are clocked early on purpose and are listed apart.
set latency [dict create registers {} register_files {}]
foreach pin [all_registers -clock_pins] {
  set group [expr {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] ? "register_files" : "registers"}]
  dict lappend latency $group [get_property $pin arrival_max_rise]
}
set stream [open $out/fbc_enc_clock_$corner.txt w]
dict for {group times} $latency {
  if {![llength $times]} {
    error "no $group clock pin in the partition"
  }
  puts $stream [format "%s %d min %.1f mean %.1f max %.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $stream
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_enc.lef.full
  split_supply_pins $out/fbc_enc.lef.full $out/fbc_enc.lef 1.08 0.7
  file delete $out/fbc_enc.lef.full
}
