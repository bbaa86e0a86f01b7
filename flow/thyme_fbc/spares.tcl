source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl
set build $::env(THYME_FBC_BUILD)

read_db $build/3_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spine between the partition columns
set spine_left [$core xMin]
set spine_right [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

# clusters
# Three columns across the spine and a row every 20 um, so that every row
# site lies within 20 um of a cluster, which leaves 5 um of the 25 um reach
# for the cluster's extent and for legalizing. The grid's columns continue
# into the channel arms, and clusters are added where the notch's legs fall
# outside it.
set columns 3
set pitch_x [expr {($spine_right - $spine_left) / $columns}]
set pitch_y [expr {[$core dy] / round([$core dy] / (20.0 * $units))}]
set reach [expr {20 * $units}]
set x0 [expr {$spine_left + $pitch_x / 2}]
while {$x0 - $pitch_x > [$core xMin]} {
  set x0 [expr {$x0 - $pitch_x}]
}
set boxes [spare_row_boxes]
set centres [spare_cluster_centres $boxes $x0 [expr {[$core yMin] + $pitch_y / 2}] $pitch_x $pitch_y $reach [expr {2 * $units}]]

# The mix follows the spine's netlist, where OAI22 is the most used OAI.
# Every cluster within 25 um of a register on pclk also holds a flop on pclk,
# so that a fix there needs no change to a clock net.
set mix {
  {inv INVx2_ASAP7_75t_L} {inv INVx2_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}
  {nand2 NAND2x2_ASAP7_75t_L} {nand2 NAND2x2_ASAP7_75t_L} {nor2 NOR2x2_ASAP7_75t_L}
  {nor2 NOR2x2_ASAP7_75t_L} {aoi21 AOI21x1_ASAP7_75t_L} {oai22 OAI22x1_ASAP7_75t_L}
  {xnor2 XNOR2x2_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {oa211 OA211x2_ASAP7_75t_L}
  {oa21 OA21x2_ASAP7_75t_L} {and3 AND3x1_ASAP7_75t_L}
  {flop SDFHx1_ASAP7_75t_L}
}
# registers on pclk, found through their clock gates
set apb_registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[$clock getNet] eq "NULL" || [scan_clock_root [$clock getNet]] ne "pclk"} continue
  lappend apb_registers [$inst getLocation]
}
if {![llength $apb_registers]} {
  error "no registers on pclk"
}
proc apb_distance {x y} {
  set nearest {}
  foreach location $::apb_registers {
    lassign $location rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
set reach_limit [expr {25 * $units}]

set clock_nets [dict create flop [[$block findBTerm clk] getNet] apbflop [[$block findBTerm pclk] getNet]]
set spares {}
set index 0
foreach centre $centres {
  lassign [spare_nearest_row_point $boxes {*}$centre] x y distance box
  set cluster_mix $mix
  if {[apb_distance $x $y] <= $reach_limit} {
    lappend cluster_mix {apbflop SDFHx1_ASAP7_75t_L}
  }
  lappend spares {*}[spare_cluster $index [list $x $y] $box $cluster_mix $clock_nets TIELOx1_ASAP7_75t_L 16]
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

# every pclk register within reach of a pclk spare
set apb_spares {}
foreach inst $spares {
  if {[string match *_apbflop_* [$inst getName]]} {
    lappend apb_spares [$inst getLocation]
  }
}
set apb_worst 0
foreach location $apb_registers {
  lassign $location rx ry
  set nearest {}
  foreach spare $apb_spares {
    lassign $spare sx sy
    set distance [expr {abs($rx - $sx) + abs($ry - $sy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set apb_worst [expr {max($apb_worst, $nearest)}]
}
if {$apb_worst > $reach_limit} {
  error [format "a register on pclk lies %.1f um from the nearest pclk spare" [expr {$apb_worst / double($units)}]]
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
puts $report [format "%d pclk spare flops, every register on pclk within %.1f um of one" [llength $apb_spares] [expr {$apb_worst / double($units)}]]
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
