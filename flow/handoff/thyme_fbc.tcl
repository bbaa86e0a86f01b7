source flow/thyme_fbc/load.tcl
source flow/common/checks.tcl
source flow/handoff/common.tcl

# design and parasitics
read_kit_liberty
read_liberty $::env(HANDOFF_PARTITION_LIBERTY)
read_db $database
read_spef $::env(HANDOFF_SPEF)

# constraints of the mode
set sdc [dict get {func flow/thyme_fbc/thyme_fbc.sdc shift flow/thyme_fbc/thyme_fbc_shift.sdc} $mode]
set ::clock_tree_built 1
read_sdc_strictly $sdc
set_propagated_clock [all_clocks]
write_mode_sdc $out/thyme_fbc_$mode.sdc $sdc

if {$mode eq "func"} {
  write_logic_netlist $out/thyme_fbc.v

  # abstract with its supply pins on M9
  # Its obstructions cover the bounding box on every layer, notch included, and
  # are replaced from the die outline by scripts/handoff.py.
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/thyme_fbc_abstract.lef
}
