set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(THYME_FBC_CORNER)] ? $::env(THYME_FBC_CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set vt_tags {L R SL}

# kit views
proc read_kit_lefs {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc read_kit_liberty {} {
  global platform vt_tags corner_tag
  source $platform/liberty_suppressions.tcl
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]] 0]
    }
  }
}

# The register files have a typical view only, used at every corner.
proc read_macro_liberty {} {
  global platform
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
}

# the slow and the fast corner in one session, for repair of setup and hold
# together, with the partition's view of each
proc read_repair_corners {views} {
  global platform vt_tags
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {sta_corner tag} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $sta_corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $sta_corner $views/fbc_enc_$sta_corner.lib
  }
}
