set build $::env(FBC_ENC_BUILD)

# clock swaps chosen by clock_swap.tcl
read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set file [open $build/5_4_clock_swaps.txt]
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
    error "clock swap names $name and $master, which the database lacks"
  }
  $inst swapMaster $cell
  incr count
}
close $file
puts "clock swaps applied: $count"
write_db $build/5_4_clock.odb
