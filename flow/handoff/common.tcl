set database $::env(HANDOFF_DATABASE)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# The constraints are written resolved, so that they read without the sign-off
# helpers. Each port delay keeps the reference pin that the mean clock arrival
# picked in this session, which holds one corner only.
proc write_mode_sdc {path source} {
  global database mode corner_tag
  write_sdc -no_timestamp $path.raw
  set in [open $path.raw]
  set text [read $in]
  close $in
  file delete $path.raw
  set sdc [open $path w]
  puts $sdc "# mode $mode, from $source on $database at $corner_tag, written by [info script]"
  puts $sdc "set_units -time ps -capacitance fF"
  puts -nonewline $sdc $text
  close $sdc
}

# netlist without fill, taps and decaps, as the flow writes it
proc write_logic_netlist {path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $path
}
