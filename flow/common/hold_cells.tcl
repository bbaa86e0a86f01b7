# hold cells at the register end
# Hold repair strings its cells wherever the path has room, often at the
# driver of a long wire, where a weak delay cell then drives the whole wire
# and costs setup at the slow corner. Every cell added since the instance
# names in before, followed through other new cells to a single register,
# latch or partition pin, is moved onto that pin and legalized there.
proc hold_cells_to_sinks {before} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set cell $inst
    set sink ""
    for {set step 0} {$step < 16} {incr step} {
      set output [$cell findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} break
      set net [$output getNet]
      if {[llength [$net getBTerms]]} break
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {[dict exists $before [$next getName]]} {
        set sink [lindex $loads 0]
        break
      }
      set cell $next
    }
    if {$sink eq ""} continue
    set master [[$sink getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    lassign [$sink getAvgXY] found x y
    if {!$found} continue
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}
