# Final database: rows filled, supplies joined, DEF and netlist for the hand-off

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set reports [file join $layout_dir reports]
file mkdir $reports

set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_db [file join $layout_dir 5_route.odb]
set block [ord::get_db_block]

# A route with violations stops here, and its database stays for a look
set violations ""
set file [open [file join $reports detailed_route_summary.txt]]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "router_violations"} {
    set violations [lindex $line 1]
  }
}
close $file
if {![string is integer -strict $violations] || $violations > 0} {
  error "detailed route left '$violations' violations"
}

# Fill
#
# The rows were filled before detailed routing. Any gap left is closed with plain fillers, which
# carry only the rails and cannot meet a wire, and is counted.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set cells_before [llength [$block getInsts]]
filler_placement -prefix FINAL_FILLER_ $fillers
set late_fillers [expr {[llength [$block getInsts]] - $cells_before}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Every site of every row is taken
proc row_gaps {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set covered {}
    if {[dict exists $spans [$box yMin]]} {
      set covered [lsort -integer -index 0 [dict get $spans [$box yMin]]]
    }
    foreach span $covered {
      lassign $span left right
      if {$right <= $x || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        incr gaps
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      incr gaps
    }
  }
  return $gaps
}
set gaps [row_gaps]

# Supplies: every instance pin of VDD and VSS on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}

write_db [file join $layout_dir 6_final.odb]
write_def [file join $layout_dir 6_final.def]
set physical_cells {}
foreach vt {R L SL} {
  foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical_cells ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical_cells [file join $layout_dir 6_final.v]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $layout_dir 6_final.spef]

set summary [open [file join $reports finish_summary.txt] w]
puts $summary "late_fillers $late_fillers"
puts $summary "row_gaps $gaps"
puts $summary "unconnected_supply_pins $unconnected"
close $summary
if {$gaps > 0 || $unconnected > 0} {
  error "$gaps gaps in the rows, $unconnected supply pins unconnected"
}
