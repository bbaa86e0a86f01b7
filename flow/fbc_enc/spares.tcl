set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# clusters
set boxes [spare_row_boxes]
set pitch_x [expr {[$core dx] / $spare_columns}]
set pitch_y [expr {[$core dy] / $spare_rows}]
set units [$block getDbUnitsPerMicron]
set centres [spare_cluster_centres $boxes [expr {[$core xMin] + $pitch_x / 2}] [expr {[$core yMin] + $pitch_y / 2}] \
  $pitch_x $pitch_y [expr {round($spare_reach * $units)}] [expr {2 * $units}]]
set clock_nets [dict create flop [[$block findBTerm clk] getNet]]
set spares {}
set index 0
foreach centre $centres {
  lassign [spare_nearest_row_point $boxes {*}$centre] x y distance box
  lappend spares {*}[spare_cluster $index [list $x $y] $box $spare_mix $clock_nets TIELOx1_ASAP7_75t_L $spare_tie_fanout]
  incr index
}
spare_scan_enables $spares

# legalizing
# the other cells make room for the clusters, which then keep their place
# through the later stages, and gates and tie cells are left alone by repair.
# Flops stay free, since the tree builder stops on a dont_touch sink. Tie nets
# stay free too, since the chains' stitch and a fix must cut inputs from them
detailed_placement
check_placement -verbose
global_connect
check_supplies
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch true
  }
}

# report
set report [open $build/reports/3_spares.txt w]
set counts [dict create]
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts $report [format "%d clusters, %d cells with tie cells, %.1f um2" [llength $centres] [llength $spares] $area]
dict for {master count} $counts {
  puts $report "$master $count"
}
foreach inst $spares {
  if {[string match *_inv_0 [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s %.2f %.2f" [$inst getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
close $report

write_db $build/3_spares.odb
