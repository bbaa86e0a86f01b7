source flow/common/route_held.tcl
set build $::env(ECO_BUILD)

# design after the eco's route
read_db $build/5_3_eco.odb
set block [ord::get_db_block]

# nets named by the route's markers
# The eco's route can end its last pass with markers that no pass cleared,
# such as a short at a register file pin after 64 passes (run
# p16-fbc_enc-route). Those nets are routed again with every other wire held,
# since a new whole-die route read about 130 spacing markers on wires that
# sign-off passes.
set file [open $build/reports/5_3_eco_drc.rpt]
set text [read $file]
close $file
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names $name
}
set names [lsort -unique $names]
if {![llength $names]} {
  error "the eco's route left markers on no net"
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
  puts "eco markers: $name routed again"
}

# route with every other wire held
route_held $nets $build/logs/5_3_eco_markers_route $build/reports/5_3_eco_markers_drc.rpt $::env(ECO_LEFS) \
  $::env(ECO_SIGNAL_LAYERS) $::env(ECO_CLOCK_LAYERS) $::env(ECO_THREADS)
if {![design_is_routed]} {
  error "the design has unrouted nets after the markers' nets were routed again"
}
set file [open $build/reports/5_3_eco_markers_drc.rpt]
set text [read $file]
close $file
foreach name $names {
  if {[string first "net:$name" $text] >= 0} {
    error "markers left on $name, see $build/reports/5_3_eco_markers_drc.rpt"
  }
}

write_db $build/5_3_eco.odb
