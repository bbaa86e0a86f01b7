# Writes the edit list of release 1.2's register fix from the top's final
# database. The fix is built onto the response registers of the APB block,
# whose D inputs the release 1.1 netlist drives as
#   pslverr    = presetn & serve & error
#   prdata[k]  = presetn & serve & !pwrite & !error & read_data[k]
# Old error already holds for every read-only register write and for any
# access to 0x00C, so the fix only masks it there, and ORs REVISION into the
# read data under old error at 0x00C.
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set revision 0x00000102

proc plain {name} {
  return [string map {\\ {}} $name]
}

# response registers
proc register {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no register $prefix"
}
set registers [dict create pslverr [register "u_apb.pslverr\$"]]
for {set bit 0} {$bit < 32} {incr bit} {
  if {($revision >> $bit) & 1} {
    dict set registers prdata$bit [register "u_apb.prdata\[$bit\]\$"]
  }
}
set old [dict create]
set sum_x 0
set sum_y 0
dict for {key inst} $registers {
  dict set old $key [plain [[[$inst findITerm D] getNet] getName]]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [dict size $registers]}]
set centre_y [expr {$sum_y / [dict size $registers]}]

# address and write strobe as the APB block sees them, behind the input buffers
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
  return [plain [$net getName]]
}
set address [dict create]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set address $bit [port_net "apb_paddr\[$bit\]"]
}
set pwrite [port_net apb_pwrite]

# free spares, nearest to the response registers first
set free [dict create]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster function index]} continue
  if {$function eq "tielo" || [string match *flop $function]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set used 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_c\d+_low_\d+$} [$net getName]])} {
      set used 1
    }
  }
  if {$used} continue
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] [$inst getName] $function]
}
foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
  lassign $candidate distance name function
  dict lappend free $function $name
}

set lines {}
set used {}
proc take {function} {
  global free used
  set names [dict get $free $function]
  if {![llength $names]} {
    error "no free $function spare"
  }
  dict set free $function [lrange $names 1 end]
  lappend used [lindex $names 0]
  return [lindex $names 0]
}

# one spare gate: output net, then its inputs
proc gate {function output inputs} {
  global lines
  set inst [take $function]
  lappend lines "create_net $output"
  lappend lines "connect $inst Y $output"
  foreach {pin net} $inputs {
    lappend lines "connect $inst $pin $net"
  }
  return $inst
}
proc label {text} {
  global lines
  lappend lines "" "# $text"
}

label "paddr\[11:6\] == 0, words 0 to 15"
gate nor2 r12_paddr_11_10_low [list A [dict get $address 11] B [dict get $address 10]]
gate nor2 r12_paddr_9_8_low [list A [dict get $address 9] B [dict get $address 8]]
gate nor2 r12_paddr_7_6_low [list A [dict get $address 7] B [dict get $address 6]]
gate and3 r12_low_page {A r12_paddr_11_10_low B r12_paddr_9_8_low C r12_paddr_7_6_low}
gate inv r12_high_page {A r12_low_page}

label "words 9 to 15, the unmapped end of the first 16"
gate oa21 r12_words_10_15 [list A1 [dict get $address 4] A2 [dict get $address 3] B [dict get $address 5]]
gate ao21 r12_words_9_15 [list A1 [dict get $address 5] A2 [dict get $address 2] B r12_words_10_15]

label "pslverr: old error, now only outside words 0 to 8"
gate oa21 r12_pslverr_next [list A1 r12_high_page A2 r12_words_9_15 B [dict get $old pslverr]]
lappend lines "reconnect [plain [[dict get $registers pslverr] getName]] D r12_pslverr_next"

label "a served read of 0x00C, where old error holds"
gate nor2 r12_words_0_3 [list A [dict get $address 5] B [dict get $address 4]]
gate nor2 r12_low_page_read [list A $pwrite B r12_high_page]
gate and3 r12_word_3 [list A r12_words_0_3 B [dict get $address 3] C [dict get $address 2]]
gate and3 r12_revision_read [list A r12_word_3 B r12_low_page_read C [dict get $old pslverr]]

# The inverter's input stays on its cluster's tie-low net, so its output is
# the bit's value. A later fix changes a bit by moving the AND-OR input to a
# tie-low net, or by adding this pair on another bit.
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($revision >> $bit) & 1)} continue
  label "REVISION\[$bit\] = 1 from a tie cell into prdata\[$bit\]"
  set inverter [take inv]
  lappend lines "create_net r12_revision_$bit"
  lappend lines "connect $inverter Y r12_revision_$bit"
  gate ao21 r12_prdata_${bit}_next [list A1 r12_revision_read A2 r12_revision_$bit B [dict get $old prdata$bit]]
  lappend lines "reconnect [plain [[dict get $registers prdata$bit] getName]] D r12_prdata_${bit}_next"
}

set file [open $::env(RELEASE_EDITS) w]
puts $file "# generated by flow/thyme_fbc/release_1_2_edits.tcl (make release-1.2-edits)"
puts $file [format "# from the top's final database, %d spares" [llength $used]]
puts $file [join $lines "\n"]
close $file
puts "[llength $used] spares: [join $used { }]"
