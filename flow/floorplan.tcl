# Floorplan: outline, macro rows, pins, M7 reservation and taps

source [file join [file dirname [file normalize [info script]]] common.tcl]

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
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {double($core_right - $core_left) / $dbu}] [expr {double($core_top - $core_bottom) / $dbu}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# Macro grid
#
# A macro origin sits on a row boundary and on an M4 track, so that its pins, all on M4, are on
# track.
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

set stream_table [find_macros fakeregfile_128x64 u_frontend]
set index_ways [find_macros fakeram_256x64 u_index]
set chain_ways [find_macros fakeram_256x64 u_chain]
set history_banks [find_macros fakeram_256x128 u_replay]
foreach {group count} {stream_table 2 index_ways 4 chain_ways 2 history_banks 4} {
  if {[llength [set $group]] != $count} {
    error "expected $count macros in $group, found [llength [set $group]]"
  }
}

proc snap_x {x} {
  set offset [expr {$x - $::core_left}]
  return [expr {$::core_left + int(ceil(double($offset) / $::site_width)) * $::site_width}]
}

# Facing pairs from x eastwards: the west macro of a pair is mirrored so that both have their
# pins in the channel, and the backs of neighbouring pairs stand one back gap apart.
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
proc pairs_width {insts} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set pairs [expr {[llength $insts] / 2}]
  return [expr {$width + $pairs * [dbu $::pin_channel] + ($pairs - 1) * [dbu $::back_gap]}]
}

# North row: stream table at the west end, then the index ways
set x [place_pairs $stream_table $core_left north_y]
set north_end [place_pairs $index_ways $x north_y]

# South row from the east edge: the history banks, then the chain ways against them. The west
# part stays free for the later request pins.
set history_start [snap_x [expr {$core_right - [pairs_width $history_banks]}]]
place_pairs $history_banks $history_start south_y
while {[[[lindex $history_banks end] getBBox] xMax] > $core_right} {
  set history_start [expr {$history_start - $site_width}]
  place_pairs $history_banks $history_start south_y
}
set chain_start [snap_x [expr {$history_start - [dbu $back_gap] - [pairs_width $chain_ways]}]]
while {[place_pairs $chain_ways $chain_start south_y] > $history_start} {
  set chain_start [expr {$chain_start - $site_width}]
}
if {$chain_start - $core_left < [dbu $south_free]} {
  error "the south row leaves less than $south_free um free in the west"
}

if {$north_end - [dbu $back_gap] > $history_start} {
  error "a north macro stands over the history banks"
}

set halo [dbu $macro_halo]
foreach inst [concat $stream_table $index_ways $chain_ways $history_banks] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "%-40s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

check_macros

# Narrowest logic band: the least clearance between a north macro and the south row below it
set band [expr {$core_top - $core_bottom}]
foreach north [concat $stream_table $index_ways] {
  set north_box [$north getBBox]
  set floor $core_bottom
  foreach south [concat $chain_ways $history_banks] {
    set south_box [$south getBBox]
    if {[$south_box xMin] < [$north_box xMax] && [$south_box xMax] > [$north_box xMin]} {
      set floor [expr {max($floor, [$south_box yMax])}]
    }
  }
  set band [expr {min($band, [$north_box yMin] - $floor)}]
}
foreach south [concat $chain_ways $history_banks] {
  set band [expr {min($band, $core_top - [[$south getBBox] yMax])}]
}
puts [format "narrowest logic band %.2f um" [expr {double($band) / $dbu}]]
if {$band < [dbu $logic_band_min]} {
  error "the logic band is narrower than $logic_band_min um"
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

set west_ports [port_names {train_* fb_*}]
set east_ports [port_names {pf_*}]
set north_ports [port_names {ahb_* fabric_clk core_rst_n fabric_rst_n scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region [die_range left $west_pin_low $west_pin_high]
set_io_pin_constraint -pin_names $east_ports -region [die_range right $east_pin_low $east_pin_high]
set_io_pin_constraint -pin_names $north_ports -region [die_range top $north_pin_low $north_pin_high]

# core_clk enters at the middle of the north edge, on an M5 track
set m5 [$tech findLayer M5]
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
