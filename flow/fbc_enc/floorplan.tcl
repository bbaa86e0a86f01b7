set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source $flow/pin_order.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl

# design and constraints
read_db $build/1_synth.odb
read_asap7_liberty $platform SS $threshold_voltages [list $staging_macro $buffer_macro]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# scan flops
swap_scan_flops scan_en $scan_keep
read_sdc_strictly $flow/func.sdc
check_constrained

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the core sits a few rows inside the die so that the outer rails keep their vias
set core_area [expr {($macro_area + $cell_area * (1 + $placement_growth)) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set width [expr {round(($core_width + 2 * $core_margin) / $width_step) * $width_step}]
set height [expr {round(($aspect * $core_width + 2 * $core_margin) / $height_step) * $height_step}]
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# both columns face their pin edge east, toward the logic between them and the
# partition pins. Macros sit on M4 track multiples so that their pins are on track
set track [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set staging {}
set payload {}
set header {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $staging_macro} {
    lappend staging $inst
  } elseif {$master eq $buffer_macro && [string match $header_macro_name [$inst getName]]} {
    lappend header $inst
  } elseif {$master eq $buffer_macro} {
    lappend payload $inst
  }
}
if {[llength $staging] != 4 || [llength $payload] != 2 || [llength $header] != 1} {
  error "expected four staging, two payload and one header macro, found [llength $staging], [llength $payload] and [llength $header]"
}
set staging [lmap name [lsort -dictionary [lmap inst $staging {$inst getName}]] {$block findInst $name}]
set payload [lmap name [lsort -dictionary [lmap inst $payload {$inst getName}]] {$block findInst $name}]

# staging column, flush with the west edge, the north edge and the south edge
set count [llength $staging]
set macro_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set bottom $core_margin
set top [expr {$height - $core_margin}]
if {$count * $macro_height > $top - $bottom} {
  error "the core is [expr {$top - $bottom}] um tall, too short for $count staging macros"
}
set step [expr {($top - $bottom - $macro_height) / ($count - 1)}]
set index 0
foreach inst $staging {
  set y [expr {floor(($top - $macro_height - $index * $step) / $track + 1e-6) * $track}]
  if {$index == $count - 1} {
    set y [expr {ceil($bottom / $track - 1e-6) * $track}]
  }
  $inst setOrient $macro_orientation
  $inst setLocation [expr {round($core_margin * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}

# payload and header column, midway, with equal channels above, between and below
set column [concat $payload $header]
set count [llength $column]
set macro_width [expr {[[[lindex $column 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $column 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {($top - $bottom - $count * $macro_height) / ($count + 1)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# middle column between strap pairs
# M1 and M2 rails that end at a macro halo are fed only from the straps on one
# side, and 5 um of rail there cost 1% of drop. The middle column moves by up to
# half a pitch to the place where pairs lie nearest the rows on both of its
# sides. The strap grid keeps its offset from the core edge: a grid shifted to
# start just inside the staging rows put a pair over the header tracker's
# compare logic, and detailed routing did not converge there. A pitch of 2.7 um instead took so much of M4 and M5
# in the channels between the middle macros that global routing did not
# converge.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first_pair [expr {$core_margin + $strap_offset - $strap_width / 2}]
set nominal [expr {round(($middle_column * $width - $macro_width / 2) / $site_width) * $site_width}]
set best ""
set reach [expr {int(ceil($strap_pitch / 2 / $site_width))}]
for {set step -$reach} {$step <= $reach} {incr step} {
  set candidate [expr {$nominal + $step * $site_width}]
  set west_rows [expr {$candidate - $halo_x}]
  set east_rows [expr {ceil(($candidate + $macro_width + $halo_x) / $site_width - 1e-6) * $site_width}]
  set west_pair [expr {$first_pair + floor(($west_rows - $pair_width - $first_pair) / $strap_pitch) * $strap_pitch}]
  set east_pair [expr {$first_pair + ceil(($east_rows - $first_pair) / $strap_pitch) * $strap_pitch}]
  set gap [expr {max($west_rows - $west_pair - $pair_width, $east_pair - $east_rows)}]
  if {$best eq "" || $gap < $best - 1e-6} {
    set best $gap
    set x $candidate
  }
}
puts [format "straps: offset %.3f um, middle column at %.3f um, %.3f um from its rows to the nearest pair" $strap_offset $x $best]
set index 1
foreach inst $column {
  set y [expr {floor(($top - $index * ($channel + $macro_height)) / $track) * $track}]
  $inst setOrient $macro_orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
check_macros

# rows and taps
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# the pins run down the east edge in the written order, on M4 tracks, with a
# gap between interfaces. clk takes the middle of the edge, where the leg of the
# top's clock tree ends, and the others keep their order around it
set slots {}
foreach group $pin_order {
  foreach name $group {
    if {$name eq "clk"} continue
    set bits {}
    foreach term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name || [regexp "^$name\\\[\\d+\\\]\$" $term_name]} {
        lappend bits $term_name
      }
    }
    if {![llength $bits]} {
      error "pin order names $name, which is no port"
    }
    lappend slots {*}[lsort -dictionary $bits]
  }
  lappend slots {*}[lrepeat $pin_group_gap ""]
}
set slots [lrange $slots 0 end-$pin_group_gap]
set slots [linsert $slots [expr {[llength $slots] / 2}] clk]
set named [lsearch -all -inline -not -exact $slots ""]
if {[llength $named] != [llength [$block getBTerms]] || [llength [lsort -unique $named]] != [llength $named]} {
  error "the pin order names [llength $named] pins for [llength [$block getBTerms]] ports"
}

set layer [lindex $pin_layers 0]
set tracks {}
foreach y [lsort -integer -decreasing [[$block findTrackGrid [$tech findLayer $layer]] getGridY]] {
  set y [expr {$y / double($dbu)}]
  if {$y > $core_margin + $halo_y && $y < $height - $core_margin - $halo_y} {
    lappend tracks $y
  }
}
set pitch [expr {[llength $tracks] / [llength $slots]}]
if {$pitch < 2} {
  error "[llength $named] pins do not fit on $layer along the $pin_edge edge"
}
set first [expr {([llength $tracks] - ([llength $slots] - 1) * $pitch) / 2}]
set x [expr {$width - $pin_length / 2}]
set index 0
foreach name $slots {
  if {$name ne ""} {
    set y [lindex $tracks [expr {$first + $index * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length 0.024]
  }
  incr index
}

# power grid
# M1 and M2 rails under the rows, M5 straps as the partition's supply pins, and
# vias from the straps to the macros' M4 supply bars
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# The regular pairs cross the staging macros' M4 supply bars, which are 0.1 um
# wide, only near their ends, and the macros dropped 0.64% against the 0.5%
# share (run p7-fbc_enc-route). One more pair runs over the middle of the
# staging column.
set staging_box [[lindex $staging 0] getBBox]
set staging_centre [expr {([$staging_box xMin] + [$staging_box xMax]) / 2.0 / $dbu}]
set staging_strap_offset [expr {round(($staging_centre - $pair_width / 2 + $strap_width / 2 - $core_margin) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $staging_strap_offset -number_of_straps 1
# The last regular pair ends 4.4 um short of the core's east edge, and a clock
# buffer on the rails beyond it, fed from the west only, dropped 0.502% on VSS
# (run p8-fbc_enc-route). One more pair runs along the east edge.
set core_east [expr {$width - $core_margin}]
set last_pair [expr {$first_pair + floor(($core_east - $pair_width - $first_pair) / $strap_pitch) * $strap_pitch}]
if {$core_east - $last_pair - $pair_width > $strap_pitch / 2} {
  set east_strap_offset [expr {round(($core_east - $east_strap_inset - $pair_width + $strap_width / 2 - $core_margin) * 1000) / 1000.0}]
  add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $east_strap_offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $staging_macro $buffer_macro] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers [list M4 $supply_layer]
pdngen
global_connect
check_supplies

# reports
report_design_area
write_db $build/2_floorplan.odb
