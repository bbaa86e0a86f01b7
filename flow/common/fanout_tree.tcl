# buffers a placed net of thousands of loads (the scan enable) as a balanced
# tree. The loads are split in halves across their wider spread until each group
# has at most fanout pins, and each group gets a buffer at its centre. The
# buffers of one level are then grouped the same way, up to the net's driver.
# repair_design alone strings such a net into a chain of a dozen or more buffers
proc split_by_place {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $fanout] \
                 [split_by_place [lrange $sorted $half end] $fanout]]
}

proc build_fanout_tree {net_name fanout masters} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }

  set level 0
  while {[llength $loads] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_by_place $loads $fanout] {
      set name ${net_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      # an instance and a net of one name make the written netlist illegal Verilog
      set output [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr index
    }
    puts "fanout tree $net_name level $level: [llength $next] [$master getName] buffers"
    set loads $next
    incr level
  }
}
