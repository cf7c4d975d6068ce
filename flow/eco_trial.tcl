# ECO trial at placement: the request port's pins move to the west part of the south edge and
# its 52 nets are buffered from the east port registers, to see the later output budget close.
# Nothing is saved over the base: the trial writes its own database and reports.

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical_views
read_stage 3_place
read_sdc $::env(LAYOUT_SDC)
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Budgets of the later revision, counted from the mean clock arrival as in the base
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set request_outputs [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$core_edge -max $eco_output_delay $request_outputs
set request_inputs [get_ports pf_credit]

# The port registers stay where they are: the flops behind each request output, through any
# buffers that repair put in
proc driving_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
  return ""
}
set port_registers 0
foreach port [get_ports {pf_valid pf_data[*]}] {
  set register [driving_register [[$block findBTerm [get_full_name $port]] getNet]]
  if {$register ne ""} {
    $register setPlacementStatus FIRM
    incr port_registers
  }
}
puts "request port registers held in place: $port_registers"

estimate_parasitics -placement
report_checks -path_delay max -to $request_outputs -format end -group_path_count 5 > \
  [file join $layout_dir reports eco_trial_before.txt]
set before [sta::worst_slack -max]

# Pins evenly over the west part of the south edge, on M5 tracks
set ports [lsort -dictionary [lmap port [concat $request_outputs $request_inputs] {get_full_name $port}]]
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set low [expr {[$core xMin] + [dbu $eco_pin_low]}]
set high [expr {[$core xMin] + [dbu $eco_pin_high]}]
set step [expr {($high - $low) / [llength $ports]}]
set index 0
foreach name $ports {
  set x [expr {$low + $index * $step}]
  set x [expr {($x / $m5_pitch) * $m5_pitch + [$m5 getOffset]}]
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] -pin_size {0.024 0.096}
  incr index
}

estimate_parasitics -placement
set moved [sta::worst_slack -max]
set cells_before [llength [$block getInsts]]
repair_design
estimate_parasitics -placement
set buffered [get_property [lindex [find_timing_paths -to $request_outputs -path_delay max] 0] slack]

# Only buffers on the few paths that still miss, as the revision's 3% of instances allows
repair_timing -setup -sequence buffer -skip_size_down -skip_pin_swap -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
set cells_after [llength [$block getInsts]]

report_checks -path_delay max -to $request_outputs -format end -group_path_count 60 > \
  [file join $layout_dir reports eco_trial_after.txt]
report_checks -path_delay max -to $request_outputs -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> \
  [file join $layout_dir reports eco_trial_after.txt]

set request_slack [get_property [lindex [find_timing_paths -to $request_outputs -path_delay max] 0] slack]
set credit_slack [get_property [lindex [find_timing_paths -from $request_inputs -path_delay max] 0] slack]
set summary [open [file join $layout_dir reports eco_trial_summary.txt] w]
puts $summary [format "output_delay_ns %.3f" [expr {$eco_output_delay / 1000.0}]]
puts $summary [format "design_wns_east_pins_ns %.4f" [expr {$before / 1000.0}]]
puts $summary [format "design_wns_pins_moved_ns %.4f" [expr {$moved / 1000.0}]]
puts $summary [format "request_wns_after_repair_design_ns %.4f" [expr {$buffered / 1000.0}]]
puts $summary [format "request_wns_after_buffering_ns %.4f" [expr {$request_slack / 1000.0}]]
puts $summary [format "credit_input_wns_ns %.4f" [expr {$credit_slack / 1000.0}]]
puts $summary [format "design_wns_after_buffering_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "instances_added %d" [expr {$cells_after - $cells_before}]]
puts $summary [format "instances_added_pct %.2f" [expr {100.0 * ($cells_after - $cells_before) / $cells_before}]]
close $summary

save_stage eco_trial
