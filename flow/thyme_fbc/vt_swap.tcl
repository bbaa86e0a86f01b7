source flow/thyme_fbc/load.tcl
set build $::env(THYME_FBC_BUILD)
set views $::env(THYME_FBC_VIEWS)
set swaps $build/5_4_vt_swaps.txt

# last misses by threshold swaps
# The eco's route moves slack by up to 13 ps, and p14-thyme_fbc-route ended
# 3.0 ps short of setup on four header address registers and 0.14 ps short of
# hold on one scan input after it. A cell of another threshold flavour has the
# same layout in this kit, so a swap needs no new wire, and these last misses
# are closed by swaps on the routed database. This session extracts the eco's
# routed database and chooses the swaps, and vt_apply.tcl applies them in a
# session of its own, since extraction drops the router's patches from the
# database it runs on.

# parasitics of the eco's route
read_repair_corners $views
read_db $build/5_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef

# The port budgets count from the register whose clock arrives nearest the
# mean, and the SDC picks that register when it is read, so it is read after
# the parasitics. Read ahead of them, it picked a register 6 ps early on the
# routed tree. On the final database of run p14-thyme_fbc-route this stage
# then read +5.2 ps on m_axi_wready where sign-off read -0.7 ps.
set ::clock_tree_built 1
read_sdc flow/thyme_fbc/thyme_fbc.sdc
set_propagated_clock [all_clocks]

# With both corners loaded the SDC picks one register for both, and the same
# path read -1.4 ps. Setup swaps aim at 5 ps and hold swaps at 3 ps.
set margin 5.0
set hold_margin 3.0
set chosen [dict create]
set original [dict create]

# the same cell in another flavour, or nothing where the kit has none
proc flavour {cell to} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem from] || $from eq $to} {
    return ""
  }
  set found [get_lib_cells -quiet */$stem$to]
  return [expr {[llength $found] ? "$stem$to" : ""}]
}

proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# data cells of a path, in path order
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fbc_enc" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [string match {htree_*} [get_full_name $cell]]} continue
    lappend cells $cell
  }
  return $cells
}

proc swap {cell master} {
  global chosen original
  set old [get_property $cell ref_name]
  if {![dict exists $original [get_full_name $cell]]} {
    dict set original [get_full_name $cell] $old
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  dict set chosen [get_full_name $cell] $master
  return $old
}

# a cell taken back keeps an earlier swap of its own
proc revert {cell old} {
  global chosen original
  replace_cell $cell [lindex [get_lib_cells */$old] 0]
  if {$old eq [dict get $original [get_full_name $cell]]} {
    dict unset chosen [get_full_name $cell]
  } else {
    dict set chosen [get_full_name $cell] $old
  }
}

# Paths are read before any swap, since a swap updates timing and leaves the
# path objects stale.
proc missed {delay corner limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $limit] {
    lappend found [list [get_property $path endpoint] [path_cells $path]]
  }
  return $found
}

# setup at the slow corner, faster flavours along each missed path
# Paths are read again each round, since an endpoint's next path can take
# other cells: in run p19-thyme_fbc-route the swaps on the worst path into
# u_combiner.awaddr[9] left a second path through an RVT OA211 at -18.6 ps.
set hold_before [worst min fast]
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  foreach item [missed max slow $margin] {
    lassign $item pin cells
    foreach cell $cells {
      if {[get_property $pin slack_max] >= $margin} break
      set master [flavour $cell SL]
      if {$master eq ""} continue
      set old [swap $cell $master]
      if {[worst min fast] < min(0.0, $hold_before)} {
        revert $cell $old
      } else {
        incr swapped
      }
    }
  }
  if {!$swapped} break
}

# hold at the fast corner, slower flavours along each missed path
# The kit's flavours from fast to slow are SL, L and R. A swap stands only
# where it slows the cell and the endpoint gains hold. The first version of
# this loop swapped R to L, which sped up the eviction inputs' hold buffers
# and took their hold from +0.1 to -7.7 ps at FF (run p17-thyme_fbc-route).
set speed_rank {SL 0 L 1 R 2}
set setup_before [worst max slow]
foreach item [missed min fast $hold_margin] {
  lassign $item pin cells
  foreach to {L R} {
    foreach cell $cells {
      if {[get_property $pin slack_min] >= $hold_margin} break
      set master [flavour $cell $to]
      if {$master eq ""} continue
      regexp {_(L|R|SL)$} [get_property $cell ref_name] -> from
      if {[dict get $speed_rank $to] <= [dict get $speed_rank $from]} continue
      set before [get_property $pin slack_min]
      set old [swap $cell $master]
      if {[get_property $pin slack_min] <= $before || [worst max slow] < min(0.0, $setup_before)} {
        revert $cell $old
      }
    }
  }
  # A path with no cell left to slow down, such as a register's output into
  # the next scan input through one buffer, takes the capturing register in
  # the flavour with the least hold time, where timing elsewhere allows, and
  # then the clock buffer that drives that register in a faster flavour, so
  # that the register is clocked a little earlier.
  if {[get_property $pin slack_min] >= $hold_margin} continue
  set capture [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $capture -filter "lib_pin_name == CLK"]
  set clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  foreach {cell to} [list $capture R $capture SL $clock_driver R $clock_driver SL] {
    if {[get_property $pin slack_min] >= $hold_margin} break
    set master [flavour $cell $to]
    if {$master eq ""} continue
    set before [get_property $pin slack_min]
    set hold_worst [worst min fast]
    set old [swap $cell $master]
    if {[get_property $pin slack_min] <= $before || [worst min fast] < $hold_worst
        || [worst max slow] < min(0.0, $setup_before)} {
      revert $cell $old
    }
  }
}

set file [open $swaps w]
dict for {name master} $chosen {
  puts $file [list $name $master]
}
close $file
puts [format "threshold swaps chosen: %d; setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [dict size $chosen] [worst max slow] [worst min fast]]
