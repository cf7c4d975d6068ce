# Round 1 of the revision: buffer and size the request and credit nets to their new pins, then
# route the changes on the base's routed database

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir synchronizers.tcl]

set round 1
read_routed $::env(ECO_INPUT)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}
set block [ord::get_db_block]
set before [instance_table]

# Scope
#
# Only the request and credit nets and the buffers on them may change. Everything else, the clock
# tree above all, is dont_touch for the repairs, and the repairs move no cell.
lassign [request_scope] scope_insts scope_nets
foreach inst [$block getInsts] {
  if {![dict exists $scope_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $scope_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "scope: [dict size $scope_insts] cells, [dict size $scope_nets] nets"
keep_synchronizers

remove_fillers
global_route -start_incremental

# Repair on placement parasitics, since the moved pins' routes are gone. The setup margin covers
# the step from these estimates to the routed wires.
set repair_setup_margin 40
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -sequence buffer,size -skip_last_gasp

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
keep_synchronizers

# Legalize the new and resized cells alone
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    dict set changed $name $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# Fill, as the base: decaps go in before detailed routing
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Wires of every net whose pins changed or moved are routed again
set rerouted [dict create]
foreach name [request_ports] {
  dict set rerouted $name [[$block findBTerm $name] getNet]
}
dict for {name inst} $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $rerouted]"
set congestion_report [file join $reports round_${round}_congestion.rpt]
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr overflow }
  }
  close $file
}

# Detailed route, with antenna repair and a new route while violations remain
set drc_report [file join $reports round_${round}_drc.rpt]
proc route_round {drc_report} {
  file delete $drc_report
  set route_options [list -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
  # On a routed block the router can stop at a pin that lost its access point (DRT-1231), on
  # nets that the round never touched. The signal wires are then routed again from their guides,
  # which kept slack within a few ps.
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "detailed route stopped without pin access, every signal net is routed again: $message"
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $drc_report
    detailed_route {*}$route_options
  }
  if {![file exists $drc_report]} {
    error "the router wrote no report of its violations"
  }
}
route_round $drc_report
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  route_round $drc_report
  incr antenna_rounds
}
set antennas [check_antennas -report_file [file join $reports round_${round}_antennas.txt]]
set violations 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $file

save_round round_$round

# Reports
extract_routed round_$round
set timing [write_timing_report [file join $reports round_${round}_timing.txt]]
lassign [write_port_report [file join $reports round_${round}_ports.txt] [file join $reports round_0_ports.txt]] \
  improved regressed

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
set summary [open [file join $reports round_${round}_summary.txt] w]
puts $summary "router_violations $violations"
puts $summary "overflow_gcell_edges $overflow"
puts $summary "antenna_violations $antennas"
puts $summary "antenna_repairs $antenna_rounds"
puts $summary "cells_before [dict size $before]"
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "ports_improved $improved"
puts $summary "ports_regressed $regressed"
foreach check {setup hold} {
  foreach corner {slow fast} {
    lassign [dict get $timing $check $corner] failing analysed worst total
    puts $summary [format "%s_%s %d of %d failing, wns_ps %.1f, tns_ps %.1f" $check $corner $failing $analysed $worst $total]
  }
}
close $summary

if {$violations > 0 || $antennas > 0} {
  error "round $round left $violations router violations and $antennas antenna violations"
}
