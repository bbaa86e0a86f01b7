source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)

read_kit_liberty
read_liberty $views/fbc_enc_$corner.lib
read_db $build/2_floorplan.odb
read_sdc_strictly flow/thyme_fbc/thyme_fbc.sdc
check_constrained
set_kit_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# global placement
# The target density sits ten points above the spine's utilization, which
# leaves room for repair while keeping each unit near the pins it serves.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.95, $cell_area / $row_area + 0.10)}]
puts [format "spine utilization %.1f%%, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# The scan enable reaches every flop. The placer's timing-driven rebuffering
# fails on a net of that fanout, so the net is held out of it and buffered by
# the repair below, under a fanout limit.
set scan_enable [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable findITerm Y] getNet]
$scan_enable_net setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $density
$scan_enable_net setDoNotTouch 0

# south stream buffers halfway down the spine
# Each south partition's stream takes a skid stage beside its station at the
# north edge, and the stage's outputs run about 150 um to the partition's pins.
# Their INVx2 drivers came out over the slew limit after routing, 26 to 32 of
# them (runs p10-thyme_fbc-route and p11-thyme_fbc-grt), where the placement
# estimate had them under it. Moving the whole stage to the middle of the spine
# left global routing with overflow there (run p12-thyme_fbc-grt), so each such
# net longer than 100 um gets a buffer halfway along instead.
set dbu [$block getDbUnitsPerMicron]
set stream_buffers 0
foreach partition {u_enc2 u_enc3} {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {![regexp {^(in_valid|in_data|in_line|in_surf)} [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu) <= 100.0} continue
    set pin [get_pins -of_objects [get_cells $partition] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name stream_buffer_$stream_buffers -net_name stream_buffer_net_$stream_buffers \
      -location [list [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
    incr stream_buffers
  }
}
puts "$stream_buffers south stream nets given a buffer halfway"

# tie cells at the ports
# Synthesis gives every constant output port one shared tie cell, which the
# placer put at the far end of the spine. Each such port now gets a tie cell
# of its own at its pin.
set tie_index 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set tie [odb::dbInst_create $block [[$driver getInst] getMaster] port_tie_$tie_index]
  set tie_net [odb::dbNet_create $block port_tie_net_$tie_index]
  $term connect $tie_net
  [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  $tie setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $tie setPlacementStatus PLACED
  incr tie_index
}
puts "$tie_index constant ports given a tie cell at their pin"

# nets to both south partitions
# A net that reached both south partitions low on their edges, test_mode among
# them, was routed straight across the notch. Each of its partition pins gets a
# buffer of its own in the spine beside the pin.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set south {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in {u_enc2 u_enc3} && [$iterm isInputSignal]} {
      lappend south $iterm
    }
  }
  if {[llength $south] < 2} continue
  foreach iterm $south {
    set partition [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set side [expr {[$partition getName] eq "u_enc2" ? 1 : -1}]
    set pin [get_pins -of_objects [get_cells [$partition getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name south_split_$split -net_name south_split_net_$split -location [list [expr {double($x) / $dbu + $side * 3}] [expr {double($y) / $dbu}]]
    incr split
  }
}
puts "$split partition pins of nets to both south partitions given a buffer of their own"

# partition output buffers
# A partition drives its output pins from small cells (6.4 ps/fF at SS in its
# view), and the wire from such a pin to its first load in the spine ran up to
# 41 um (u_enc3/hdr_surf[0], 10.1 fF, 450.7 ps after clk at the tree stage of
# run p12-thyme_fbc-route). Each output pin whose nearest load lies more than
# 8 um away gets a buffer of its own beside the pin, so that the partition drives
# only that buffer. Beside a nearer load the buffer's own delay outweighs the
# few femtofarads that it takes off the pin.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set output_buffers 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set side [expr {[lindex [$partition getLocation] 0] < $centre_x ? 1 : -1}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    set nearest inf
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set nearest [expr {min($nearest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    if {$nearest <= 8.0} continue
    set pin [get_pins -of_objects [get_cells [$partition getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] \
      -buffer_name partition_out_$output_buffers -net_name partition_out_net_$output_buffers \
      -location [list [expr {double($x) / $dbu + $side * 3}] [expr {double($y) / $dbu}]]
    incr output_buffers
  }
}
puts "$output_buffers partition output pins given a buffer of their own"
global_connect
estimate_parasitics -placement

# repair
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# the tie cells of the ports on the notch's side faces move up past the legs
detailed_placement -max_displacement {500 200}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set report [open $build/reports/3_place.txt w]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set standard 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr standard
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $report [format "spine cells %d, cell area %.1f um2" $standard $area]

# worst paths
# Paths are grouped by their start and end with bit indices taken out, and
# each group shows its worst slack and the depth of that path in cells.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack > 50} break
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} { incr depth }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key [regsub -all {\[\d+\]} "$start $end" {[*]}]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack [expr {max($depth - 1, 0)}] 0]
  }
  dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
}
puts $report "\nworst_ps depth paths startpoint endpoint"
dict for {key value} $groups {
  lassign $value slack depth count
  puts $report [format "%8.1f %5d %5d %s" $slack $depth $count $key]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.txt
check_setup -verbose > $build/reports/3_place_check_setup.txt

write_db $build/3_place.odb
