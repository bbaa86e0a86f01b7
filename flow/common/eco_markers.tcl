set build $::env(ECO_BUILD)

# design after the eco's route
read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# nets named by the route's markers
# The eco's route can end its last pass with markers that no pass cleared,
# such as a short at a register file pin after 64 passes (run
# p16-fbc_enc-route). Those nets lose their wires and are routed again from
# their guides, while every other wire stays.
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
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco markers: wires of $name taken off"
}

# detailed route
detailed_route -output_drc $build/reports/5_3_eco_markers_drc.rpt -verbose 1
if {[file size $build/reports/5_3_eco_markers_drc.rpt] > 0} {
  error "markers left after routing [llength $names] nets again, see $build/reports/5_3_eco_markers_drc.rpt"
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the markers' nets were routed again"
}

write_db $build/5_3_eco.odb
