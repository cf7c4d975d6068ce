# Request port pins of the floorplan revision: from the east edge to the south edge, west of the
# south macro row

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_physical_views
read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Free window: the corridor strip that the base placement kept along the west side of the south
# macro row, ending at the die's south edge
set chain_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set chain_west [expr {min($chain_west, [[$inst getBBox] xMin])}]
  }
}
set window_east [expr {$chain_west - [dbu $macro_halo]}]
set window_west [expr {$window_east - [dbu $corridor_width]}]
if {$window_west - [$core xMin] < [dbu [expr {$south_free - $corridor_width - $macro_halo}]]} {
  error "the south row starts [expr {double($chain_west - [$core xMin]) / [dbu 1]}] um from the core's west edge"
}

# M5 tracks in the window, clear of the supply straps that reach the south edge
set m5 [$tech findLayer $pin_layer_vertical]
set pin_width [dbu 0.024]
set pin_depth [dbu 0.084]
set clearance [expr {[$m5 getSpacing] + $pin_width / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] < [$core yMin] + [dbu $corridor_width]} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set pin_pitch [expr {2 * [$m5 getPitch]}]
set slots {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x < $window_west || $x > $window_east} { continue }
  if {[llength $slots] > 0 && $x - [lindex $slots end] < $pin_pitch} { continue }
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set blocked 1 }
  }
  if {!$blocked} { lappend slots $x }
}

# Bit order from west to east: valid, data, then the credit return
set names [list pf_valid]
for {set bit 0} {$bit < 50} {incr bit} {
  lappend names "pf_data\[$bit\]"
}
lappend names pf_credit
if {[llength $slots] < [llength $names]} {
  error "[llength $slots] free M5 tracks in the window, [llength $names] pins"
}
set first [expr {([llength $slots] - [llength $names]) / 2}]
set index $first
foreach name $names {
  set x [lindex $slots $index]
  place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
    -location [list [expr {double($x) / [dbu 1]}] [expr {double([$die yMin] + $pin_depth / 2) / [dbu 1]}]] \
    -placed_status -pin_size [list [expr {double($pin_width) / [dbu 1]}] [expr {double($pin_depth) / [dbu 1]}]]
  incr index
}

# Each pin where it was asked for
set misplaced 0
set index $first
foreach name $names {
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$centre != [lindex $slots $index] || [$pin_box yMin] != [$die yMin]} {
    puts "pin $name at ([$pin_box xMin], [$pin_box yMin]), wanted x [lindex $slots $index]"
    incr misplaced
  }
  incr index
}
if {$misplaced > 0} {
  error "$misplaced request pins are not where they were placed"
}
puts [format "request pins: %d on %s from x %.3f to %.3f um, window %.3f to %.3f um" \
  [llength $names] $pin_layer_vertical [expr {double([lindex $slots $first]) / [dbu 1]}] \
  [expr {double([lindex $slots [expr {$index - 1}]]) / [dbu 1]}] \
  [expr {double($window_west) / [dbu 1]}] [expr {double($window_east) / [dbu 1]}]]

save_stage $::env(ECO_STAGE)
