# Placement: global placement, scan stitch, repair at the slow corner and detailed placement

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical_views
read_stage 2_2_scan_swap
check_macros
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# ECO corridor
#
# The later revision buffers the 52 request nets from the east port registers to pins on the west
# half of the south edge. Partial blockages keep room for those buffers along the way: west across
# the logic band just above the south row's halo, then south along the chain ways' west side. A
# level whose request pins already stand on the south edge sets no corridor width.
set corridor {}
if {$corridor_width > 0} {
  set south_top [$core yMin]
  set chain_west [$core xMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set south_top [expr {max($south_top, [$box yMax])}]
      set chain_west [expr {min($chain_west, [$box xMin])}]
    }
  }
  set corridor_bottom [expr {$south_top + [dbu $macro_halo]}]
  set corridor_top [expr {$corridor_bottom + [dbu $corridor_width]}]
  set corridor_east [expr {$chain_west - [dbu $macro_halo]}]
  set corridor_west [expr {$corridor_east - [dbu $corridor_width]}]
  set corridor [list \
    [odb::dbBlockage_create $block $corridor_west $corridor_bottom [$core xMax] $corridor_top] \
    [odb::dbBlockage_create $block $corridor_west [$core yMin] $corridor_east $corridor_bottom]]
  foreach blockage $corridor {
    $blockage setMaxDensity $corridor_max_density
  }
}

# Pin channels between facing macros stay partly free for the hold buffers of the SRAM inputs,
# and the wires at their mouths
set channels {}
foreach west [$block getInsts] {
  if {![[$west getMaster] isBlock] || [$west getOrient] ne "MY"} { continue }
  set west_box [$west getBBox]
  foreach east [$block getInsts] {
    if {![[$east getMaster] isBlock] || [$east getOrient] ne "R0"} { continue }
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap > 0 && $gap < 2 * [dbu $pin_channel] && [$east_box yMin] == [$west_box yMin]} {
      set bottom [expr {[$west_box yMin] == [$core yMin] ? [$core yMin] : min([$west_box yMin], [$east_box yMin])}]
      set top [expr {[$west_box yMin] == [$core yMin] ? max([$west_box yMax], [$east_box yMax]) : [$core yMax]}]
      set channel [odb::dbBlockage_create $block [$west_box xMax] $bottom [$east_box xMin] $top]
      $channel setMaxDensity $channel_max_density
      lappend channels $channel
    }
  }
}
puts "pin channels held to $channel_max_density%: [llength $channels]"

# West of the history banks' upper half, the west-to-east traffic climbs onto M5 and M6 to pass
# over the banks, whose obstruction of M1 to M4 leaves M6 the only horizontal layer there. The
# cells beside the bank's west edge are held to the channels' density, so that their own wires
# leave those gcells room.
set bank_edge {}
if {$bank_edge_width > 0} {
  set west_bank ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
    if {$west_bank eq "" || [[$inst getBBox] xMin] < [[$west_bank getBBox] xMin]} { set west_bank $inst }
  }
  set box [$west_bank getBBox]
  set east [expr {[$box xMin] - [dbu $macro_halo]}]
  set bottom [expr {([$box yMin] + [$box yMax]) / 2}]
  set top [expr {[$box yMax] + [dbu $macro_halo]}]
  set bank_edge [odb::dbBlockage_create $block [expr {$east - [dbu $bank_edge_width]}] $bottom $east $top]
  $bank_edge setMaxDensity $channel_max_density
  puts [format "west edge of the history banks held to %d%%: x %.2f to %.2f um, y %.2f to %.2f um" \
    $channel_max_density [expr {double($east) / [dbu 1] - $bank_edge_width}] [expr {double($east) / [dbu 1]}] \
    [expr {double($bottom) / [dbu 1]}] [expr {double($top) / [dbu 1]}]]
}

# The nets between the synchronizer stages are held from the start, because timing-driven
# placement keeps the buffers that its repair puts in.
hold_synchronizers [synchronizer_pairs]

# First placement, for the scan stitch
global_placement -timing_driven -routability_driven -density $place_density -pad_left $cell_pad -pad_right $cell_pad

source [file join $flow_dir scan_stitch.tcl]

# Placement with the chains, from where the cells stand
global_placement -incremental -timing_driven -routability_driven -density $place_density -pad_left $cell_pad -pad_right $cell_pad

# The corridor and channel limits guide the global placer only: detailed placement would take
# the partial blockages for hard ones over the taps.
set corridor_boxes {}
foreach blockage $corridor {
  set box [$blockage getBBox]
  lappend corridor_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {$bank_edge ne ""} { odb::dbBlockage_destroy $bank_edge }
set channel_boxes {}
foreach blockage $channels {
  set box [$blockage getBBox]
  lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Synchronizer stages side by side, fixed before the spares and legalization take their sites
place_synchronizers [synchronizer_pairs]
keep_synchronizers

source [file join $flow_dir spares.tcl]

# Port buffers: the AHB inputs feed the bridge's response logic directly, and sign-off wants a
# buffer between every switching port and its logic
buffer_ports -inputs -outputs

# Repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
check_macros
check_supplies

set reports [file join $layout_dir reports]
file mkdir $reports
check_constraints [file join $reports place_check_setup.txt]

save_stage 3_place

# Reports
estimate_parasitics -placement

set scan_en_net [$block findNet scan_en]
puts "scan_en fanout after repair: [llength [$scan_en_net getITerms]] pins"

set cells 0
set taps 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open [file join $reports place_summary.txt] w]
puts $summary [format "cells %d" $cells]
puts $summary [format "taps %d" $taps]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]

# Density of the corridor and the pin channels: cell area over the area of the box
proc box_density {box} {
  lassign $box x0 y0 x1 y1
  set used 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
    set dy [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
  }
  return [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]
}
foreach box $corridor_boxes {
  puts $summary [format "corridor_density_pct %.1f" [box_density $box]]
}
foreach box $channel_boxes {
  puts $summary [format "channel_density_pct %.1f" [box_density $box]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
  > [file join $reports place_endpoints.txt]
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 3 > [file join $reports place_paths.txt]
report_design_area

# Congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file [file join $reports place_congestion.rpt]
