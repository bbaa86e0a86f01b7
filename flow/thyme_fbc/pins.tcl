# Pins are spread evenly over a stretch of one edge and alternate between two
# layers, each pin on a track of its own layer. An edge along x takes the
# vertical layers, an edge along y the horizontal ones.
set pin_length 0.5

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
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

set margin 1.0

# eviction streams and test on the north edge of the spine
# Streams 0 and 2 feed the west partitions and enter west of the test pins,
# streams 3 and 1 east of them, each stream's pins kept together.
set stream_pins {}
foreach stream {0 2 3 1} {
  dict set stream_pins $stream [ports_of [list ev${stream}_valid ev${stream}_ready ev${stream}_surf* \
    ev${stream}_line* ev${stream}_data*]]
}
set test_pins [ports_of {scan_en test_mode scan_in* scan_out*}]
set north_pins [concat [dict get $stream_pins 0] [dict get $stream_pins 2] $test_pins \
  [dict get $stream_pins 3] [dict get $stream_pins 1]]
place_along $north_pins north $die_height [expr {$spine_left + $margin}] [expr {$spine_right - $margin}] {M5 M7}

# axi write port on the notch faces
# W takes the top face, with clk and rst_n in its middle where the clock tree
# starts. AW leaves by the west face and B enters by the east face.
set write_pins [ports_of {m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*}]
set half [expr {[llength $write_pins] / 2}]
set top_face_pins [concat [lrange $write_pins 0 [expr {$half - 1}]] [ports_of {clk rst_n}] \
  [lrange $write_pins $half end]]
place_along $top_face_pins south $notch_depth [expr {$notch_left + $margin}] [expr {$notch_right - $margin}] {M5 M7}

set address_pins [ports_of {m_axi_awvalid m_axi_awready m_axi_awid* m_axi_awlen* m_axi_awaddr*}]
place_along $address_pins east $notch_left $margin [expr {$notch_depth - $margin}] {M4 M6}

set response_pins [ports_of {m_axi_bvalid m_axi_bready m_axi_bid* m_axi_bresp*}]
place_along $response_pins west $notch_right $margin [expr {$notch_depth - $margin}] {M4 M6}

# apb on the east edge at the channel
set apb_pins [ports_of {pclk presetn apb_*}]
place_along $apb_pins east $die_width [expr {$partition_height + $margin}] [expr {$north_bottom - $margin}] {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }
