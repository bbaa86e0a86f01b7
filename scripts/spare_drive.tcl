# output slew of each spare master at the slow corner, driving a 25 um wire
# into four gate pins. Usage: sta -no_init -exit scripts/spare_drive.tcl with
# SPARE_REPORT set to a spares stage report (reports/3_spares.txt)
set platform $::env(FLOW_HOME)/platforms/asap7
set stream [open $::env(SPARE_REPORT)]
set masters {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+_ASAP7_75t_\S+) \d+$} $line -> master] && ![string match TIE* $master]} {
    lappend masters $master
  }
}
close $stream
if {![llength $masters]} {
  error "no spare masters in $::env(SPARE_REPORT)"
}

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}

# one instance of each master, inputs from four ports and the clock
set file [open /tmp/spare_drive_[pid].v w]
puts $file "module spare_drive (input a, input b, input c, input d, input e, input clk, [join [lmap m $masters {string cat "output y_[incr k]"}] {, }]);"
set k 0
foreach master $masters {
  incr k
  set inputs {a b c d e}
  set pins {}
  foreach pin [get_lib_pins */$master/*] {
    set name [get_property $pin name]
    if {[get_property $pin direction] eq "output"} {
      lappend pins ".$name\(y_$k\)"
    } elseif {$name eq "CLK"} {
      lappend pins ".CLK(clk)"
    } elseif {[get_property $pin direction] eq "input"} {
      if {![llength $inputs]} {
        error "$master has more than five inputs"
      }
      lappend pins ".$name\([lindex $inputs 0]\)"
      set inputs [lrange $inputs 1 end]
    }
  }
  puts $file "  $master u_$k ([join $pins {, }]);"
}
puts $file "endmodule"
close $file
read_verilog /tmp/spare_drive_[pid].v
file delete /tmp/spare_drive_[pid].v
link_design spare_drive

create_clock -name clk -period 889 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c d e}]
set_input_transition 50 [all_inputs]

# platform signal wire estimate
set wire [expr {25 * 0.173323}]
set gate_pins [expr {4 * [get_property [lindex [get_lib_pins */NAND2x2_ASAP7_75t_L/A] 0] capacitance]}]
set_load [expr {$wire + $gate_pins}] [all_outputs]
puts [format "load %.1f fF: 25 um of wire %.1f fF and four NAND2x2 inputs %.1f fF" [expr {$wire + $gate_pins}] $wire $gate_pins]

# the kit's Liberty gives every output pin a max_transition of 320 ps
set limit 320
set over 0
set k 0
foreach master $masters {
  incr k
  set port [get_ports y_$k]
  set pin [get_pins -of_objects [get_nets y_$k] -filter "direction == output"]
  set slew [get_property $pin slew_max]
  puts [format "%-22s slew %5.1f ps  arrival %5.1f ps  limit %d ps" $master $slew [get_property $pin arrival_max_rise] $limit]
  if {$slew > $limit} {
    incr over
  }
}
if {$over} {
  puts "FAIL $over spare masters over their slew limit"
  exit 1
}
puts "PASS every spare master drives the load within its slew limit"
