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

# the slow and the fast corner in one session, for repair of setup and hold
# together. The register files' typical view serves both
proc read_asap7_corners {platform flavours macros} {
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {sta_corner corner} {slow SS fast FF} {
    foreach flavour $flavours {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        # the fast RVT simple cells come in two releases, and the platform's
        # flow reads the earlier one
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]]
        if {![llength $files]} {
          error "no $family $flavour $corner library in $platform/lib/NLDM"
        }
        read_liberty -corner $sta_corner [lindex $files 0]
      }
    }
    foreach macro $macros {
      read_liberty -corner $sta_corner $platform/lib/NLDM/$macro.lib
    }
  }
}
