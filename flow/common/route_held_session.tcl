source flow/common/route_held.tcl

# design
foreach lef $::env(ROUTE_HELD_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_HELD_DEF)
set block [ord::get_db_block]

# listed nets
set file [open $::env(ROUTE_HELD_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set listed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set listed $name $net
}

# A held shape is given a shape type other than NONE, because the router
# extends an untyped special wire by half its width at both ends. The router
# also wants one even side on a rectangle, so one with two odd sides is drawn
# as two that overlap.
proc held_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 IOWIRE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 IOWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 IOWIRE
  }
}

# held nets
# Each routed net outside the list becomes special, with every segment, patch
# and via of its wire as a fixed shape. A segment ends half its width beyond
# its end points unless a point gives its own extension.
set held 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $listed [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set points [dict create]
  set last {}
  $decoder begin $wire
  while {[set op [lindex $::wire_opcodes [$decoder next]]] ne "end"} {
    switch $op {
      path - short - vwire {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last {}
      }
      junction {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        lassign [dict get $points [$decoder getJunctionValue]] x y
        set last [list $x $y $half]
      }
      rule {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      point - point_ext {
        if {$op eq "point"} {
          lassign [$decoder getPoint] x y
          set extension $half
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $last]} {
          lassign $last x0 y0 extension0
          if {$y0 == $y && ($x0 != $x || [$layer getDirection] eq "HORIZONTAL")} {
            if {$x0 > $x} {
              lassign [list $x $y $extension $x0 $y0 $extension0] x0 y0 extension0 x y extension
            }
            held_box $swire $layer [expr {$x0 - $extension0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]
          } elseif {$x0 == $x} {
            if {$y0 > $y} {
              lassign [list $x $y $extension $x0 $y0 $extension0] x0 y0 extension0 x y extension
            }
            held_box $swire $layer [expr {$x - $half}] [expr {$y0 - $extension0}] [expr {$x + $half}] [expr {$y + $extension}]
          } else {
            error "net [$net getName]: diagonal segment on [$layer getName]"
          }
        }
        set last [list $x $y $extension]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      via - tech_via {
        set via [expr {$op eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y IOWIRE
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      rect {
        lassign [wire_patch $wire $decoder] left bottom right top
        lassign $last x y
        held_box $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
odb::delete_dbWireDecoder $decoder

# nets to route
# Every net left without wires is routed, listed or not, unless it has fewer
# than two pins.
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $listed [$net getName]]} {
    puts "route held: [$net getName] has no wires and is routed too"
  }
  lappend routed $net
}
puts "route held: [llength $routed] nets to route, $held nets held"

# route
set_routing_layers -signal $::env(ROUTE_HELD_SIGNAL_LAYERS) -clock $::env(ROUTE_HELD_CLOCK_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $::env(ROUTE_HELD_DRC) -verbose 1
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wires after the route"
  }
}
write_net_wires $routed $::env(ROUTE_HELD_WIRES)
