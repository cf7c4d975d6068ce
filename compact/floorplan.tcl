# Floorplan of the compact derivative: outline, macro rows, pins, M7 reservation and taps

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design quartzsite_tpf
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} { break }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin [dbu $core_margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list $core_margin $core_margin \
                [expr {double($margin + $core_width) / $dbu}] [expr {double($margin + $core_height) / $dbu}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
puts [format "core %.3f x %.3f um (%.4f to 1), die %.3f x %.3f um, %.1f um2" \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($core_width) / $core_height}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($die_width) * $die_height / $dbu / $dbu}]]

# Macro grid: origins on a row boundary and on an M4 track
set macro_step_y [macro_step_y]
if {$core_bottom % $macro_step_y != 0} {
  error "core origin [expr {double($core_bottom) / $dbu}] um is off the macro grid"
}

proc find_macros {master scope} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$scope.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set groups [dict create \
  stream_table [find_macros fakeregfile_128x64 u_frontend] \
  index_ways [find_macros fakeram_256x64 u_index] \
  chain_ways [find_macros fakeram_256x64 u_chain] \
  history_banks [find_macros fakeram_256x128 u_replay]]
foreach {group count} {stream_table 2 index_ways 4 chain_ways 2 history_banks 4} {
  if {[llength [dict get $groups $group]] != $count} {
    error "expected $count macros in $group, found [llength [dict get $groups $group]]"
  }
}

proc snap_x {x} {
  set offset [expr {$x - $::core_left}]
  return [expr {$::core_left + int(ceil(double($offset) / $::site_width)) * $::site_width}]
}

# Facing pairs from x eastwards, the west macro of each pair mirrored so that both have their
# pins in the channel; neighbouring pairs stand one back gap apart.
proc place_pairs {insts x y_of} {
  foreach {west east} $insts {
    set width [[$west getMaster] getWidth]
    set x [snap_x $x]
    $west setOrient MY
    $west setLocation $x [{*}$y_of $west]
    set x [snap_x [expr {$x + $width + [dbu $::pin_channel]}]]
    $east setOrient R0
    $east setLocation $x [{*}$y_of $east]
    set x [expr {$x + $width + [dbu $::back_gap]}]
  }
  return $x
}
proc south_y {inst} { return $::core_bottom }
proc north_y {inst} {
  set height [[$inst getMaster] getHeight]
  set free [expr {$::core_top - $height - $::core_bottom}]
  return [expr {$::core_bottom + ($free / $::macro_step_y) * $::macro_step_y}]
}
proc row_insts {row} {
  set insts {}
  foreach group $row {
    lappend insts {*}[dict get $::groups $group]
  }
  return $insts
}

# North row and the west part of the south row from the west edge
set north_end [place_pairs [row_insts $north_row] $core_left north_y]
set south_west_end [place_pairs [row_insts $south_row_west] $core_left south_y]

# East part of the south row, flush with the east edge
proc pairs_width {insts} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set pairs [expr {[llength $insts] / 2}]
  return [expr {$width + $pairs * [dbu $::pin_channel] + ($pairs - 1) * [dbu $::back_gap]}]
}
set south_east [row_insts $south_row_east]
set south_east_start [snap_x [expr {$core_right - [pairs_width $south_east]}]]
place_pairs $south_east $south_east_start south_y
while {[[[lindex $south_east end] getBBox] xMax] > $core_right} {
  set south_east_start [expr {$south_east_start - $site_width}]
  place_pairs $south_east $south_east_start south_y
}
if {$south_west_end - [dbu $back_gap] + 2 * [dbu $macro_halo] > $south_east_start} {
  error "the two parts of the south row overlap"
}

set halo [dbu $macro_halo]
set macros [concat [row_insts $north_row] [row_insts $south_row_west] $south_east]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "%-40s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

check_macros

# Logic band
#
# Where a north macro stands above a south one, the band is the clearance between their halos.
# The band under the north row and the band over the history banks meet in the step: the
# columns of core east of the north row and west of the history banks. Its width between the
# macros, and the part of each band's height that it shares with the step, are what the
# west-to-east wiring gets.
set north [row_insts $north_row]
set south [concat [row_insts $south_row_west] $south_east]
set history [dict get $groups history_banks]
set band [expr {$core_top - $core_bottom}]
foreach upper $north {
  set upper_box [$upper getBBox]
  set floor $core_bottom
  foreach lower $south {
    set lower_box [$lower getBBox]
    if {[$lower_box xMin] < [$upper_box xMax] && [$lower_box xMax] > [$upper_box xMin]} {
      set floor [expr {max($floor, [$lower_box yMax] + $halo)}]
    }
  }
  set band [expr {min($band, [$upper_box yMin] - $halo - $floor)}]
}

set step_west [expr {$north_end - [dbu $back_gap]}]
set step_east $core_right
foreach bank $history {
  set step_east [expr {min($step_east, [[$bank getBBox] xMin])}]
}
set step_floor $core_bottom
foreach lower $south {
  set box [$lower getBBox]
  if {[$box xMin] < $step_east && [$box xMax] > $step_west} {
    set step_floor [expr {max($step_floor, [$box yMax] + $halo)}]
  }
}
set west_floor $core_bottom
set west_ceiling $core_top
set last_north [lindex $north end]
foreach lower $south {
  set box [$lower getBBox]
  if {[$box xMin] < [[$last_north getBBox] xMax] && [$box xMax] > [[$last_north getBBox] xMin]} {
    set west_floor [expr {max($west_floor, [$box yMax] + $halo)}]
  }
}
set west_ceiling [expr {[[$last_north getBBox] yMin] - $halo}]
set east_floor $core_bottom
foreach bank $history {
  set east_floor [expr {max($east_floor, [[$bank getBBox] yMax] + $halo)}]
}
set step_width [expr {$step_east - $step_west}]
set west_overlap [expr {$west_ceiling - max($west_floor, $step_floor)}]
set east_overlap [expr {$core_top - max($east_floor, $step_floor)}]
puts [format "narrowest logic band %.2f um; step %.2f um wide from %.2f um up, sharing %.2f um with the west band and %.2f um with the east band" \
  [expr {double($band) / $dbu}] [expr {double($step_width) / $dbu}] [expr {double($step_floor - $core_bottom) / $dbu}] \
  [expr {double($west_overlap) / $dbu}] [expr {double($east_overlap) / $dbu}]]
if {$band < [dbu $logic_band_min]} {
  error "the logic band is narrower than $logic_band_min um"
}
if {$step_width < [dbu $step_width_min]} {
  error "the step between the north row and the history banks is narrower than $step_width_min um"
}
if {min($west_overlap, $east_overlap) < [dbu $logic_band_min]} {
  error "the step shares less than $logic_band_min um with one of the bands"
}

# Pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc die_range {edge low high} {
  return "$edge:[expr {$::core_margin + $low}]-[expr {$::core_margin + $high}]"
}

# Request pins on the south edge between the two parts of the south row, in the die's west half,
# bit by bit from west to east every second M5 track: valid, data, then the credit return
set m5 [$tech findLayer $pin_layer_vertical]
set pin_width [dbu 0.024]
set pin_depth [dbu 0.084]
set window_west [expr {$south_west_end - [dbu $back_gap] + $halo + [dbu $request_pin_clearance]}]
set window_east [expr {min($south_east_start - $halo - [dbu $request_pin_clearance], $die_width / 2)}]
set slots {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x < $window_west || $x > $window_east} { continue }
  if {[llength $slots] > 0 && $x - [lindex $slots end] < 2 * [$m5 getPitch]} { continue }
  lappend slots $x
}
set request_ports [list pf_valid]
for {set bit 0} {$bit < 50} {incr bit} {
  lappend request_ports "pf_data\[$bit\]"
}
lappend request_ports pf_credit
if {[llength $slots] < [llength $request_ports]} {
  error "[llength $slots] M5 tracks between the south row's parts, [llength $request_ports] request pins"
}
set index [expr {([llength $slots] - [llength $request_ports]) / 2}]
foreach name $request_ports {
  set x [lindex $slots $index]
  place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_depth) / 2 / $dbu}]] \
    -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_depth) / $dbu}]]
  incr index
}
puts [format "request pins: %d at x %.3f to %.3f um on the south edge" [llength $request_ports] \
  [expr {double([lindex $slots [expr {$index - [llength $request_ports]}]]) / $dbu}] \
  [expr {double([lindex $slots [expr {$index - 1}]]) / $dbu}]]

set west_ports [port_names {train_* fb_*}]
set north_ports [port_names {ahb_* fabric_clk core_rst_n fabric_rst_n scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region [die_range left $west_pin_low $west_pin_high]
set_io_pin_constraint -pin_names $north_ports -region [die_range top $north_pin_low $north_pin_high]

# core_clk enters at the middle of the north edge, on an M5 track
set m5_pitch [$m5 getPitch]
set clock_x [expr {($die_width / 2 / $m5_pitch) * $m5_pitch + [$m5 getOffset]}]
place_pin -pin_name core_clk -layer M5 -force_to_die_boundary \
  -location [list [expr {double($clock_x) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -pin_size {0.024 0.096}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# M7 reservation: bands of 64 tracks every 192 over the full height, from the die origin
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set band_width [expr {$m7_band_tracks * $m7_pitch}]
set band_period [expr {$m7_band_period_tracks * $m7_pitch}]
set bands 0
for {set x 0} {$x < $die_width} {incr x $band_period} {
  odb::dbObstruction_create $block $m7 $x 0 [expr {min($x + $band_width, $die_width)}] $die_height
  incr bands
}
puts "M7 bands: $bands of [expr {double($band_width) / $dbu}] um every [expr {double($band_period) / $dbu}] um"

# Taps, with the rows cut around every macro by its halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Utilization, cells and macros over the core
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 1_floorplan
