set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/scan_stitch.tcl

read_db $build/3_spares.odb

# chains
set chain_count 4
set sync_first {*stage1*}
set scan_buffer BUFx2_ASAP7_75t_L
set added [stitch_scan_chains $chain_count scan_in scan_out $scan_keep $sync_first $scan_buffer $build/scan_chains.txt]

# legalizing
# only the new buffers may move, so every other placed cell is locked around
# detailed placement and released after it
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $build/3_scan.odb
