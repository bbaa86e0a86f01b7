# Pins are spread evenly over a stretch of one edge and alternate between two
# layers, each pin on a track of its own layer. An edge along x takes the
# vertical layers, an edge along y the horizontal ones.
set pin_length 0.5

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        if {[[ord::get_db_block] findBTerm "$bus\[$bit\]"] eq "NULL"} { error "no port $bus\[$bit\]" }
        lappend names "$bus\[$bit\]"
      }
      continue
    }
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

proc nearest_track {layer coordinate along_x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($coordinate * $::units)}]
  set index [lsearch -integer -bisect $tracks $target]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} { set best $next }
  return [expr {$best / double($::units)}]
}

# The side is the direction that the pins face. A pin is placed by its centre,
# which lies half a pin length inside the die.
proc place_along {names side position from to layers} {
  set along_x [expr {$side in {north south}}]
  set inward [expr {$side in {north east} ? -$::pin_length / 2 : $::pin_length / 2}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set coordinate [nearest_track $layer [expr {$from + ($index + 0.5) * $step}] $along_x]
    if {$along_x} {
      place_pin -pin_name $name -layer $layer -location [list $coordinate [expr {$position + $inward}]] \
        -pin_size [list [um $width] $::pin_length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$position + $inward}] $coordinate] \
        -pin_size [list $::pin_length [um $width]]
    }
    incr index
  }
}

# groups from the pin order, each checked for ports named twice
source flow/thyme_fbc/pin_order.tcl
set ordered {}
foreach group $pin_groups {
  lassign $group side position from to layers patterns
  set names [ports_of $patterns]
  lappend ordered {*}$names
  place_along $names $side [expr $position] [expr $from] [expr $to] $layers
}
if {[llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "the pin order names a port more than once"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }
