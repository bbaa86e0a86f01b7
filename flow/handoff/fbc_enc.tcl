source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/handoff/common.tcl

# design and parasitics
read_kit_liberty
read_macro_liberty
read_db $database
read_spef $::env(HANDOFF_SPEF)

# constraints of the mode
set ::clock_tree_built 1
read_sdc_strictly flow/fbc_enc/$mode.sdc
set_propagated_clock [all_clocks]
write_mode_sdc $out/fbc_enc_$mode.sdc flow/fbc_enc/$mode.sdc

if {$mode eq "func"} {
  write_logic_netlist $out/fbc_enc.v

  # port paths through the register files
  # Their view is typical only. A port path that reaches or leaves one would
  # put that view into the partition's timing model. The clock port is left
  # out, since the tree reaches the macros' clock pins as unconstrained paths.
  set register_files [get_cells -filter "ref_name =~ fakeregfile*"]
  if {![llength $register_files]} {
    error "no register file found in $database"
  }
  set into [find_timing_paths -from [all_inputs -no_clocks] -to $register_files -unconstrained -endpoint_path_count 1 -group_path_count 1000]
  set from [find_timing_paths -from $register_files -to [all_outputs] -unconstrained -endpoint_path_count 1 -group_path_count 1000]
  set facts [open $::env(HANDOFF_WORK)/register_file_paths.txt w]
  puts $facts "register_files [llength $register_files]"
  puts $facts "port_paths [expr {[llength $into] + [llength $from]}]"
  close $facts
}
