source flow/thyme_fbc/load.tcl
set out $::env(THYME_FBC_OUT)

read_kit_liberty
read_macro_liberty
read_db $::env(THYME_FBC_PARTITION_DB)
read_sdc flow/thyme_fbc/fbc_enc_views.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed partition, or estimates for a placed one
set spef [file rootname $::env(THYME_FBC_PARTITION_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}

# A view holds one corner, because a session with several gives every view
# the slow corner's clock-to-output.
write_timing_model -library_name fbc_enc_$corner -cell_name fbc_enc $out/fbc_enc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_enc.lef
}
