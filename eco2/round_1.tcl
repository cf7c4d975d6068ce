# Round 1 of the functional revision: the patch from the resynthesized RTL on the floorplan
# revision's routed database, placed beside its fan-in, repaired against the routed wires'
# extracted parasitics, and routed again only where nets changed

source [file join [file dirname [file dirname [file normalize [info script]]]] eco common.tcl]
source [file join $flow_dir synchronizers.tcl]

set round 1
read_routed $::env(ECO_INPUT)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}
set block [ord::get_db_block]
set before [instance_table]
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

remove_fillers
global_route -start_incremental

# Patch
source $::env(ECO2_PATCH)
puts "patch: [llength $patch_cells] cells added, $patch_removed removed"

# Each new cell starts at the mean place of the cells that it connects to, clock and scan enable
# aside, so that it lands next to its fan-in and fan-out; legalizing then moves only new cells.
set patch_names [dict create]
foreach inst $patch_cells {
  dict set patch_names [$inst getName] $inst
}
proc neighbour_location {inst patch_names} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $patch_names [$neighbour getName]]} { continue }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# New cells that only touch other new cells take their place from those, so a few passes
set unplaced [dict keys $patch_names]
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach name $unplaced {
    set inst [dict get $patch_names $name]
    set location [neighbour_location $inst $patch_names]
    if {$location eq ""} {
      lappend still $name
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict unset patch_names $name
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] patch cells have no placed neighbour: [lrange $unplaced 0 4]"
}

# The trigger-line register stands on the gate that its output feeds, and its scan output goes
# on through a buffer there, so that the net between register and gate stays short and off the
# masks that the metal-only revision keeps, where that revision rewires it.
set trig_flop [$block findInst {u_replay.u_arbiter.issue_trig$_DFFE_PP_}]
if {$trig_flop eq "NULL"} {
  error "no issue_trig register in the patched netlist"
}
set trig_net [[$trig_flop findITerm QN] getNet]
set trig_gates {}
set trig_scan {}
foreach term [$trig_net getITerms] {
  if {![$term isInputSignal]} { continue }
  if {[[[$term getInst] getMaster] isSequential]} {
    lappend trig_scan $term
  } else {
    lappend trig_gates [$term getInst]
  }
}
if {[llength $trig_gates] != 1 || [llength $trig_scan] != 1 || [[$trig_scan getMTerm] getName] ne "SI"} {
  error "issue_trig drives [llength $trig_gates] gates and [llength $trig_scan] flops, not one gate and one scan input"
}
set trig_place [[lindex $trig_gates 0] getLocation]
$trig_flop setLocation {*}$trig_place
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco2_trigger_scan_buffer]
set scan_net [odb::dbNet_create $block eco2_trigger_scan]
$trig_scan disconnect
$trig_scan connect $scan_net
[$scan_buffer findITerm A] connect $trig_net
[$scan_buffer findITerm Y] connect $scan_net
$scan_buffer setLocation {*}$trig_place
$scan_buffer setPlacementStatus PLACED
lappend patch_cells $scan_buffer
set patch_names [dict create]
foreach inst $patch_cells {
  dict set patch_names [$inst getName] $inst
}

proc legalize_changed {before} {
  set block [ord::get_db_block]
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
  return $changed
}
legalize_changed $before
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Parasitics: the routed wires' extraction for every net that the patch left alone, at both
# corners, and placement estimates for the new and changed nets alone
proc changed_nets {nets_before} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
      lappend names $name
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    if {[lsort $pins] ne [dict get $nets_before $name]} {
      lappend names $name
    }
  }
  return $names
}
set touched [changed_nets $nets_before]
set touched_file [file join $layout_dir round_${round}_touched.txt]
set file [open $touched_file w]
puts $file [join $touched "\n"]
close $file
set spef [file join $layout_dir round_${round}_kept.spef]
exec python3 [file join $eco_dir .. eco2 spef_without.py] --spef $::env(ECO2_SPEF) --nets $touched_file --out $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "nets with estimated parasitics: [llength $touched]"
write_timing_report [file join $reports round_${round}_before_repair.txt]

# Repair. Only the patch's cells and nets may change; every other cell and net is dont_touch, the
# clock tree above all.
foreach inst [$block getInsts] {
  if {![dict exists $patch_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
keep_synchronizers
repair_design
repair_timing -setup -sequence buffer,size -skip_last_gasp
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
keep_synchronizers
set changed [legalize_changed $before]
check_placement -verbose

# Fill, as the base: decaps go in before detailed routing
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

# Wires of every net whose pins changed or moved are routed again
set rerouted [dict create]
foreach name [changed_nets $nets_before] {
  dict set rerouted $name [$block findNet $name]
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

# Detailed route. A stop without pin access (DRT-1231) names its pin; the stage then fails, so
# that the pin's cause is found and mended, rather than every net being routed again.
set drc_report [file join $reports round_${round}_drc.rpt]
set route_options [list -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
file delete $drc_report
detailed_route {*}$route_options
if {![file exists $drc_report]} {
  error "the router wrote no report of its violations"
}
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr antenna_rounds
}

# Second repair on the routed wires' extraction. The first repair saw placement estimates on the
# new nets, so the new cells are sized again against the extracted wires, the old cells still
# dont_touch, and the nets that change are routed again.
extract_routed round_${round}_routed
write_timing_report [file join $reports round_${round}_routed.txt]
set before_second [instance_table]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
keep_synchronizers
repair_timing -setup -sequence size,buffer -skip_last_gasp
repair_timing -hold -hold_margin 5

# The repair weighs area against slack and can leave a short path of the patch. The new cells on
# the worst SS path then go one drive size up, a step at a time, while setup still fails.
proc next_drive {master} {
  if {![regexp {^(.*)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> function drive tail]} {
    return ""
  }
  foreach bigger {2 3 4 5 6 8 10 12 16} {
    if {$bigger <= $drive} { continue }
    foreach candidate [list ${function}x${bigger}_$tail ${function}x${bigger}f_$tail] {
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}
set upsized 0
for {set step 0} {$step < 20} {incr step} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  if {[get_property $path slack] >= 0} { break }
  set sized_here 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set name [get_full_name [$pin instance]]
    if {[dict exists $before $name]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set bigger [next_drive [[$inst getMaster] getName]]
    if {$bigger eq "" || [string match SDF* $bigger]} { continue }
    replace_cell $name $bigger
    incr sized_here
  }
  if {$sized_here == 0} { break }
  incr upsized $sized_here
}
puts "patch cells sized up on the worst path: $upsized"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
keep_synchronizers
remove_fillers
set changed_second [legalize_changed $before_second]
check_placement -verbose
filler_placement $fill_cells
global_connect
set rerouted_second [dict create]
dict for {name inst} $changed_second {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted_second [$net getName] $net
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted_second {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "second repair: [dict size $changed_second] cells changed, [dict size $rerouted_second] nets routed again"
global_route -end_incremental -congestion_report_file $congestion_report
file delete $drc_report
detailed_route {*}$route_options
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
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
lassign [write_port_report [file join $reports round_${round}_ports.txt] $::env(ECO2_BASE_PORTS)] improved regressed
write_electrical_report [file join $reports round_${round}_electrical.txt]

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
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set summary [open [file join $reports round_${round}_summary.txt] w]
puts $summary "router_violations $violations"
puts $summary "overflow_gcell_edges $overflow"
puts $summary "antenna_violations $antennas"
puts $summary "antenna_repairs $antenna_rounds"
puts $summary "cells_before [dict size $before]"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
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
