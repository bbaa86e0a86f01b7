set build $::env(FBC_ENC_BUILD)
set flow $::env(FBC_ENC_FLOW)
source $flow/settings.tcl
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# design
read_db $build/5_4_clock.odb
read_asap7_corners $platform $threshold_voltages [list $staging_macro $buffer_macro]

# fill
# rows of each threshold flavour need fillers of that flavour
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# database, layout and netlist
# the database and the DEF are written ahead of extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_propagated_clock [all_clocks]

# reports
utl::redirectFileBegin $build/reports/6_final.rpt
report_cell_summary
report_design_area
report_hold_buffers
report_corner_slack
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths 20
utl::redirectFileEnd
