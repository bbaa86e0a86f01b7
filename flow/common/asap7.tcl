# liberty of the kit's cells in the given threshold flavours, and of the macros,
# at one corner (SS, TT or FF)
proc read_asap7_liberty {platform corner flavours macros} {
  source $platform/liberty_suppressions.tcl
  foreach flavour $flavours {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
      if {[llength $files] != 1} {
        error "no single $family $flavour $corner library in $platform/lib/NLDM"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
