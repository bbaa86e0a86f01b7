source flow/thyme_fbc/load.tcl
set build $::env(THYME_FBC_BUILD)

# threshold swaps chosen by vt_swap.tcl
read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set file [open $build/5_4_vt_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  # the database keeps the brackets of a name escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "threshold swap names $name and $master, which the database lacks"
  }
  $inst swapMaster $cell
  incr count
}
close $file
puts "threshold swaps applied: $count"
write_db $build/5_4_vt.odb
