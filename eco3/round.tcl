# A round of the metal-only revision: the planned pin moves on a routed database (the functional
# revision's final one in round 1), and a route of the nets that they touch on M2 to M5. No cell
# is added, removed, resized or moved, fill included.

source [file join [file dirname [file dirname [file normalize [info script]]]] eco common.tcl]

set round $::env(ECO3_ROUND)
read_routed $::env(ECO_INPUT)
set block [ord::get_db_block]
# every instance, fill included, by name with its master and place
proc placement_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [placement_table]

# The database keeps the escapes of bracketed names
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Pin moves
source $::env(ECO3_EDITS)
set touched [dict create]
foreach edit $eco3_edits {
  lassign $edit inst_name pin net_name
  set inst [find_inst $inst_name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
    $term disconnect
  }
  $term connect $net
  dict set touched $net_name $net
}
puts "pin moves: [llength $eco3_edits], nets touched: [dict size $touched]"

# The planned list of rewired nets must be exactly the nets that the moves touched
set planned {}
set file [open $::env(ECO3_NETS)]
while {[gets $file line] >= 0} {
  if {$line ne ""} { lappend planned $line }
}
close $file
if {[lsort $planned] ne [lsort [dict keys $touched]]} {
  error "the moves touched [lsort [dict keys $touched]], the plan lists [lsort $planned]"
}

# Route of the touched nets alone, kept on M2 to M5
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_net_routing -layers M2-M5 [get_nets [dict keys $touched]]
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

# Every other net's wiring is marked fixed for the detailed route, so that the router leaves it where
# it lies. Without this it moved sound wires to make way and gave three nets that the change does
# not touch new V5 and M6 shapes, on masks that the revision holds. Each net takes its own wire
# type back after the route.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  lappend held_nets [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "nets with wiring held fixed: [llength $held_nets]"

set drc_report [file join $reports round_${round}_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no report of its violations"
}
proc count_drc {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}
set violations [count_drc $drc_report]

# A route that stops with a few violations among the touched nets is routed again from its wires,
# which clears what is left where the spare groups' pins stand close together.
set reroutes 0
while {$violations > 0 && $reroutes < 3} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set violations [count_drc $drc_report]
  incr reroutes
  puts "route again $reroutes: $violations violations"
}
set antennas [check_antennas -report_file [file join $reports round_${round}_antennas.txt]]

foreach entry $held_nets {
  lassign $entry net wire_type
  $net setWireType $wire_type
}
save_round round_$round

# Reports
extract_routed round_$round
set timing [write_timing_report [file join $reports round_${round}_timing.txt]]
write_electrical_report [file join $reports round_${round}_electrical.txt]

set after [placement_table]
set changed 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} { incr changed }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} { incr changed }
}
set summary [open [file join $reports round_${round}_summary.txt] w]
puts $summary "router_violations $violations"
puts $summary "overflow_gcell_edges $overflow"
puts $summary "antenna_violations $antennas"
puts $summary "cells_before [dict size $before]"
puts $summary "cells_changed $changed"
puts $summary "nets_rewired [dict size $touched]"
foreach check {setup hold} {
  foreach corner {slow fast} {
    lassign [dict get $timing $check $corner] failing analysed worst total
    puts $summary [format "%s_%s %d of %d failing, wns_ps %.1f, tns_ps %.1f" $check $corner $failing $analysed $worst $total]
  }
}
close $summary

if {$changed > 0} {
  error "$changed cells were added, removed, resized or moved"
}
