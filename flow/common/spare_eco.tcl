source flow/common/eco_nets.tcl
source flow/common/route_held.tcl
set begin [clock seconds]
set start $::env(SPARE_START)
set build $::env(SPARE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# design
read_db $start/6_final.odb
set block [ord::get_db_block]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $net
}

proc is_spare {inst} {
  return [regexp {^spare_c\d+_} [$inst getName]]
}

proc find_pin {line inst_name pin_name} {
  set inst [find_instance $inst_name]
  if {$inst eq "NULL"} {
    error "line $line: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    error "line $line: [$inst getName] has no signal pin $pin_name"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# An edit may change a pin of a dont_touch spare, so the mark is lifted for
# the change and put back after it.
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch false
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch false
    }
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# state before the edits
set net_pins [signal_net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# edits
# Only wiring may change. Placement, size, creation and deletion of cells are
# refused, because the fix must leave the base layers as they are.
set touched [dict create]
set file [open $::env(SPARE_EDITS)]
set line 0
set edits 0
while {[gets $file text] >= 0} {
  incr line
  set text [string trim [regsub {#.*$} $text {}]]
  if {$text eq ""} continue
  set words [regexp -all -inline {\S+} $text]
  set verb [lindex $words 0]
  set count [expr {[llength $words] - 1}]
  switch -- $verb {
    create_net {
      if {$count != 1} {
        error "line $line: create_net takes a net name"
      }
      set name [lindex $words 1]
      if {[find_net $name] ne "NULL"} {
        error "line $line: net $name exists"
      }
      odb::dbNet_create $block $name
    }
    connect {
      if {$count != 3} {
        error "line $line: connect takes an instance, a pin and a net"
      }
      lassign [lrange $words 1 end] inst_name pin_name net_name
      set iterm [find_pin $line $inst_name $pin_name]
      set inst [$iterm getInst]
      if {![is_spare $inst]} {
        error "line $line: [$inst getName] is no spare cell, and only a spare's pin may be connected"
      }
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        error "line $line: no net $net_name"
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && ![regexp {^spare_c\d+_(low|high)(_\d+)?$} [$old getName]]} {
        error "line $line: [$inst getName]/$pin_name is on [$old getName], not on a tie net"
      }
      if {[$iterm isOutputSignal] && [net_driver $net] ne ""} {
        error "line $line: $net_name is already driven by [net_driver $net]"
      }
      join_pin $iterm $net
      dict set touched [$inst getName] 1
    }
    disconnect {
      if {$count != 2} {
        error "line $line: disconnect takes an instance and a pin"
      }
      set iterm [find_pin $line {*}[lrange $words 1 end]]
      if {[$iterm getNet] eq "NULL"} {
        error "line $line: [lindex $words 1]/[lindex $words 2] is not connected"
      }
      join_pin $iterm NULL
      dict set touched [[$iterm getInst] getName] 1
    }
    reconnect {
      if {$count != 3} {
        error "line $line: reconnect takes an instance, a pin and a net"
      }
      lassign [lrange $words 1 end] inst_name pin_name net_name
      set iterm [find_pin $line $inst_name $pin_name]
      if {![$iterm isInputSignal]} {
        error "line $line: $inst_name/$pin_name is no load, and only a load may be cut and joined"
      }
      if {[$iterm getNet] eq "NULL"} {
        error "line $line: $inst_name/$pin_name is not connected"
      }
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        error "line $line: no net $net_name"
      }
      if {$net eq [$iterm getNet]} {
        error "line $line: $inst_name/$pin_name is already on $net_name"
      }
      join_pin $iterm $net
      dict set touched [[$iterm getInst] getName] 1
    }
    place - move - size - resize - swap - create_cell - add_cell - insert - delete - remove - remove_cell {
      error "line $line: '$verb' is refused, because a metal-only fix moves, sizes, adds and removes no cell"
    }
    default {
      error "line $line: unknown edit '$verb'"
    }
  }
  incr edits
}
close $file
if {!$edits} {
  error "$::env(SPARE_EDITS) holds no edit"
}

# nets left without pins
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  puts "spare eco: net [$net getName] has no pin left and is removed"
  odb::dbNet_destroy $net
}

# wires of the changed nets
set stale [changed_signal_nets $block $net_pins $masters]
foreach net $stale {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route of the changed nets
# Only the nets of the fix are routed, and every other wire is held. A
# whole-die detailed route took about 20 minutes a pass on the partition,
# moved wires of nets that the fix had not touched, and read about 130 old
# spacing markers that no pass cleared.
set route_begin [clock seconds]
route_held $stale $build/logs/spare_eco_route $build/reports/spare_eco_drc.rpt $::env(SPARE_LEFS) \
  $::env(SPARE_SIGNAL_LAYERS) $::env(SPARE_CLOCK_LAYERS) $::env(SPARE_THREADS)
set route_seconds [expr {[clock seconds] - $route_begin}]
if {![design_is_routed]} {
  error "the design has unrouted nets after the fix"
}

# markers on the fix's nets
set names [lmap net $stale {$net getName}]
set file [open $build/reports/spare_eco_drc.rpt]
set markers 0
set own {}
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in $names} {
      lappend own "$name: [string trim $line]"
    }
  }
}
close $file

# database, layout and netlist
# written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# report
set report [open $build/reports/spare_eco_edits.rpt w]
puts $report "edits $edits from $::env(SPARE_EDITS)"
puts $report "cells touched [dict size $touched]: [lsort [dict keys $touched]]"
puts $report "nets rerouted by the fix [llength $stale]: [lsort [lmap net $stale {$net getName}]]"
puts $report "router markers $markers, on nets of the fix [llength $own]"
foreach line $own {
  puts $report "  $line"
}
puts $report "route $route_seconds s, session [expr {[clock seconds] - $begin}] s"
close $report

# the fix's outputs stay for a look at the markers, but the stage fails
if {[llength $own]} {
  error "the route left [llength $own] markers on nets of the fix, listed in $build/reports/spare_eco_edits.rpt"
}
