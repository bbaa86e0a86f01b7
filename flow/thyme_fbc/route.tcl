set build $::env(THYME_FBC_BUILD)

# design
read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# detailed route
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/5_2_route.odb
