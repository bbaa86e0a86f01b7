# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# m8 pattern
# Both partition rows see one M8 pattern, a VSS and a VDD strap 0.8 um either
# side of the rows' pin midlines. A pitch holds the two 0.6 um straps, the
# 1.0 um that M8 needs between them and a 1.37 um gap that clears a clock
# buffer row, and is fitted a whole number of times between the rows.
set grid_block [ord::get_db_block]
set grid_units [$grid_block getDbUnitsPerMicron]
set midlines {}
foreach inst [$grid_block getInsts] {
  if {[[$inst getMaster] getName] ne "fbc_enc"} continue
  set pin_box [[$inst findITerm VDD] getBBox]
  lappend midlines [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $grid_units}]
}
set midlines [lsort -real -unique $midlines]
if {[llength $midlines] != 2} {
  error "expected two partition rows, found pin midlines at $midlines"
}
set row_distance [expr {[lindex $midlines 1] - [lindex $midlines 0]}]
set m8_pitch [expr {$row_distance / floor($row_distance / 3.57)}]
set m8_pitch [expr {round($m8_pitch * $grid_units / 2) * 2.0 / $grid_units}]
set core_bottom [expr {[[$grid_block getCoreArea] yMin] / double($grid_units)}]
set m8_offset [expr {fmod([lindex $midlines 0] - 0.8 - $core_bottom, $m8_pitch)}]

# spine rails and mesh
# Rails on M1 and M2 reach M5 straps in the spine, which reach the M8 and M9
# mesh by stacked vias. M6 and M7 stay free for signals.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M8 -width 0.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset \
  -starts_with GROUND
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -starts_with GROUND
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}

# The stacks from M5 to M8 are one column of at most eight cuts at a 78 nm
# pitch, since the deck wants 45 nm between V6 cuts and no M6 pad taller than
# 640 nm. A 0.6 um M8 strap holds exactly eight rows.
add_pdn_connect -grid spine -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# partitions
# A partition's supply pins are its M5 straps, joined from the M8 mesh above.
# The spine's M5 straps stop at the partitions' halo. At 1 um on the north and
# south sides they stopped short of the outer rails of the channel rows, which
# were then fed only from the spine, and a clock buffer at the channel's east
# end dropped 3.1% on VSS (run p8-thyme_fbc-route). Those sides keep 0.3 um.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fbc_enc -halo {1 0.3 1 0.3}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen
