set build $::env(ECO_BUILD)

# design after the eco's repair, with its global route
read_db $build/5_3_eco_repair.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# nets without pin access
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the eco did not touch. A second detailed_route in the same session
# ended with hundreds of markers that no later pass changed, at both levels.
# So the net is written to a list, the session ends, and the next session
# takes that net's wires off before it routes.
set access_list $build/5_3_eco_access.txt
set access_nets {}
if {[file exists $access_list]} {
  set file [open $access_list]
  set access_nets [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: wires of $name taken off for pin access"
}

# signal wires
# The router's first pass takes every net from its guides again, and on the
# wires that it kept, scan enable pins that the eco had not touched lost their
# access point (DRT-1231) in both ecos of run p10, each after about ten
# minutes. Every signal net is therefore routed afresh from its guides. Clock
# and supply wires stay.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco route: wires of $cleared signal nets taken off"

# detailed route
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1} message]
set said [utl::teeStringEnd]
# Every pin that the router names in one session is listed, since a session
# on the top takes about 13 minutes before it stops (run p9-thyme_fbc-route).
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $said]
  if {![llength $pins]} {
    error $message
  }
  set file [open $access_list a]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getName] in $access_nets} {
      error "$message, again on [$net getName]"
    }
    puts $file [$net getName]
    puts "eco route: $pin has no access point, net [$net getName] listed for the next session"
  }
  close $file
  exit 3
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the eco"
}

write_db $build/5_3_eco.odb
