# Routing: global route and repair on its parasitics (ROUTE_STEP=global), then fill and detailed
# route (ROUTE_STEP=detailed)

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir synchronizers.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set step $::env(ROUTE_STEP)
set reports [file join $layout_dir reports]
file mkdir $reports

# Slow (SS, 0.63 V, 100 C) and fast (FF) views. The SRAMs have one typical view, read into both.
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set lib_dir [file join $platform_dir lib NLDM]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$group]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
switch $step {
  global { read_db [file join $layout_dir 4_cts.odb] }
  detailed { read_db [file join $layout_dir 5_1_global.odb] }
  default { error "ROUTE_STEP must be global or detailed, not '$step'" }
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
keep_synchronizers
set block [ord::get_db_block]

# Reading and writing reports
# The global router writes its congestion report only when some edge overflows.
proc count_violations {report} {
  set count 0
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
proc write_timing_summary {file} {
  foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
      puts $file [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -$side -scene $corner]]
      puts $file [format "%s_tns_%s_ps %.1f" $kind $corner [sta::total_negative_slack -$side -scene $corner]]
    }
  }
}

if {$step eq "global"} {
  # Global route
  #
  # The pin layers M2 to M4 keep the platform's cut of a quarter of their capacity for the detailed
  # router's pin access. M5 to M7 hold no cell pins and keep less. With a quarter everywhere, the
  # congestion map overflowed by one track on a few edges of M3, M5 and M6 at the north-west corner
  # of the history banks, where the macros' obstruction of M1 to M4 leaves M6 the only horizontal
  # layer, while no layer used over a quarter of its capacity. The M7 bands of the fill buses are
  # routing obstructions from the floorplan and need no adjustment of their own.
  set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion_report [file join $reports global_route_congestion.rpt]
  file delete $congestion_report
  global_route -allow_congestion -verbose -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  set setup_before [sta::worst_slack -max -scene slow]
  set hold_before [sta::worst_slack -min -scene fast]

  # Repair on the routes' parasitics, with the routes of changed nets redone. Setup repair runs
  # only where setup misses its margin: a repair of a met design resized thousands of cells for
  # area, and the hold repair behind it then took 1,500 buffers.
  set route_setup_margin 5
  set hold_margin 10
  global_route -start_incremental
  repair_design
  if {[sta::worst_slack -max -scene slow] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing

  set antennas [check_antennas -report_file [file join $reports global_route_antennas.txt]]
  set overflow [count_violations $congestion_report]

  write_db [file join $layout_dir 5_1_global.odb]
  write_def [file join $layout_dir 5_1_global.def]

  set summary [open [file join $reports global_route_summary.txt] w]
  puts $summary [format "setup_wns_slow_before_repair_ps %.1f" $setup_before]
  puts $summary [format "hold_wns_fast_before_repair_ps %.1f" $hold_before]
  write_timing_summary $summary
  puts $summary "overflow_gcell_edges $overflow"
  puts $summary "antenna_violations $antennas"
  puts $summary "layer_adjustments $layer_adjustments"
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $reports global_route_setup_paths.txt]
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $reports global_route_hold_paths.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports global_route_electrical.txt]

  exit
}

# Detailed routing starts only from a clean global route with setup within reach. The router
# has gained 20 to 45 ps of setup over the global route's estimate on this kit.
set setup_floor -25
set overflow ""
set file [open [file join $reports global_route_summary.txt]]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "overflow_gcell_edges"} {
    set overflow [lindex $line 1]
  }
}
close $file
if {![string is integer -strict $overflow]} {
  error "no overflow figure in the global route summary"
}
estimate_parasitics -global_routing
set antennas [check_antennas]
set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
if {$overflow > 0 || $antennas > 0 || $setup < $setup_floor || $hold < 0} {
  error [format "not ready for detailed routing: overflow on %d gcell edges, %d antenna violations, setup WNS %.1f ps (floor %d ps), hold WNS %.1f ps" \
    $overflow $antennas $setup $setup_floor $hold]
}

# Fill
#
# Decaps go in before detailed routing, since their M1 inside the cell could meet wires that
# the router had already laid in the gaps. Each gap takes the threshold flavour of its
# neighbours' implants, so every flavour is offered.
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
check_placement -verbose

# Detailed route
set drc_report [file join $reports detailed_route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no report of its violations"
}
set violations [count_violations $drc_report]

write_db [file join $layout_dir 5_route.odb]
write_def [file join $layout_dir 5_route.def]

set spef [file join $layout_dir 5_route.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
set summary [open [file join $reports detailed_route_summary.txt] w]
write_timing_summary $summary
puts $summary "router_violations $violations"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $reports detailed_route_setup_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $reports detailed_route_hold_paths.txt]
