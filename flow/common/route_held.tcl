# Route a few nets of a routed database while every other wire stays.
# The detailed router moves wires of nets that it was not asked to touch, and
# marking them FIXED or dont_touch does not stop it. So the nets are routed in
# a scratch session read from the DEF, in which every other routed net is a
# special net whose wires are fixed shapes, and the new wires are copied back
# into this database. The session starts from the DEF, because the router was
# seen to crash when such a session started from the database. The scratch
# files (DEF, net list, wires, log) are named from scratch, and the router's
# markers go to report.
proc route_held {nets scratch report lefs signal_layers clock_layers threads} {
  set file [open $scratch.nets w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  write_def $scratch.def

  set ::env(ROUTE_HELD_DEF) $scratch.def
  set ::env(ROUTE_HELD_NETS) $scratch.nets
  set ::env(ROUTE_HELD_LEFS) $lefs
  set ::env(ROUTE_HELD_SIGNAL_LAYERS) $signal_layers
  set ::env(ROUTE_HELD_CLOCK_LAYERS) $clock_layers
  set ::env(ROUTE_HELD_WIRES) $scratch.wires
  set ::env(ROUTE_HELD_DRC) $report
  file delete $scratch.wires $report
  exec openroad -exit -no_init -threads $threads -log $scratch.log \
    flow/common/route_held_session.tcl >@ stdout 2>@ stderr

  read_net_wires [ord::get_db_block] $scratch.wires
  file delete $scratch.def
}

# opcodes of dbWireDecoder in the order of their values
set wire_opcodes {path junction short vwire point point_ext via tech_via rect iterm bterm rule end}

# The decoder's getRect has no Tcl binding, so a patch's offsets are read from
# the wire's data, which holds them from the index of the RECT opcode on.
proc wire_patch {wire decoder} {
  set index [$decoder getJunctionId]
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# wires as decoded, one opcode a line, for read_net_wires
proc write_net_wires {nets path} {
  set file [open $path w]
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [$net getName] has no wires to write"
    }
    puts $file [list net [$net getName]]
    $decoder begin $wire
    while {[set op [lindex $::wire_opcodes [$decoder next]]] ne "end"} {
      switch $op {
        path {
          puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        }
        junction {
          puts $file [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        }
        point {
          puts $file [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        }
        point_ext {
          puts $file [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        }
        via {
          puts $file [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
        }
        tech_via {
          puts $file [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        }
        rect {
          puts $file [list rect {*}[wire_patch $wire $decoder]]
        }
        iterm - bterm {
        }
        rule {
          puts $file [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
        }
        default {
          error "net [$net getName]: a $op opcode is not copied"
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  close $file
}

# A path's rule follows its path line, so each path is encoded when the next
# line shows whether it has one.
proc read_net_wires {block path} {
  set tech [ord::get_db_tech]
  set file [open $path]
  set encoder [odb::dbWireEncoder]
  set net NULL
  set pending {}
  set lines [split [read $file] "\n"]
  close $file
  lappend lines end
  foreach line $lines {
    if {$line eq ""} continue
    set words $line
    set verb [lindex $words 0]

    if {[llength $pending] && $verb ne "rule"} {
      lassign $pending kind value type
      if {$kind eq "path"} {
        $encoder newPath $value $type
      } else {
        $encoder newPath [dict get $ids $value] $type
      }
      set pending {}
    }

    switch $verb {
      net - end {
        if {$net ne "NULL"} {
          $encoder end
        }
        if {$verb eq "end"} break
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "no net [lindex $words 1] to take its wires"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set ids [dict create]
      }
      path {
        set pending [list path [$tech findLayer [lindex $words 1]] [lindex $words 2]]
      }
      junction {
        set pending [list junction [lindex $words 1] [lindex $words 2]]
      }
      rule {
        lassign $pending kind value type
        set rule [$block findNonDefaultRule [lindex $words 1]]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule [lindex $words 1]]
        }
        if {$kind ne "path" || $rule eq "NULL"} {
          error "net [$net getName]: rule [lindex $words 1] is not found"
        }
        $encoder newPath $value $type [$rule getLayerRule $value]
        set pending {}
      }
      point {
        dict set ids [lindex $words 1] [$encoder addPoint {*}[lrange $words 2 end]]
      }
      via {
        set via [$block findVia [lindex $words 2]]
        if {$via eq "NULL"} {
          error "net [$net getName]: no via [lindex $words 2] in the database"
        }
        dict set ids [lindex $words 1] [$encoder addVia $via]
      }
      tech_via {
        dict set ids [lindex $words 1] [$encoder addTechVia [$tech findVia [lindex $words 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "$path: unknown line '$line'"
      }
    }
  }
  odb::delete_dbWireEncoder $encoder
}
