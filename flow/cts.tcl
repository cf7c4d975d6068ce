# Clock tree: core_clk over the registers and SRAMs, then repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir synchronizers.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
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
read_db [file join $layout_dir 3_place.odb]
read_sdc $::env(LAYOUT_SDC)

source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}
keep_synchronizers

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# Tree
#
# Clock wires are routed on M4 to M7 and priced as M5, whose resistance is about a third of the
# platform's default clock wire. LVT buffers keep the tree off the SLVT count.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

estimate_parasitics -placement
report_cts -out_file [file join $reports cts_tree.txt]

# Port budgets follow the tree from here
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM clock pins
#
# Each must be reached from core_clk through buffers alone, never behind a clock gate, and be
# clocked within the tree's skew limit of the registers' mean arrival at both corners, so that
# no macro tree of its own runs early or late.
proc buffered_from_root {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set root_net [$block findNet core_clk]
set register_mean [dict create]
foreach corner {slow fast} {
  dict set register_mean $corner [mean_clock_arrival core_clk $corner]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_property $pin liberty_port]
    if {![get_property $port is_clock]} {
      continue
    }
    set net [[$inst findITerm [get_name $port]] getNet]
    if {![buffered_from_root $net $root_net]} {
      error "[get_full_name $pin] on [$net getName] is not reached from core_clk through buffers alone"
    }
    foreach corner {slow fast} {
      set offset [expr {[rise_arrival $pin $corner] - [dict get $register_mean $corner]}]
      puts [format "%s on %s: %+.1f ps from the registers' mean at %s" [get_full_name $pin] [$net getName] $offset $corner]
      if {abs($offset) > $clock_max_skew} {
        error "[get_full_name $pin] is clocked [format %.1f $offset] ps from the registers' mean at $corner"
      }
    }
  }
}

# Repair, setup first, then hold with a margin at both corners
set cts_setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $cts_setup_margin
# The RVT delay cells are freed for hold: most hold misses are scan shift hops from one flop's
# output straight into its neighbour's scan input, where one delay cell replaces two buffers.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLVT recovery
#
# Repair may pick SLVT cells, which leak most. Every SLVT cell with 60 ps of setup slack goes back
# to its LVT twin, and a swap is taken back where the slack then falls under 30 ps, which is
# kept for routing.
set slvt_recovery_slack 60
set slvt_recovery_keep 30
proc slvt_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}
proc cell_slack {inst} {
  set slack ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}
set wns_before_recovery [sta::worst_slack -max]
set swapped {}
foreach inst [slvt_cells] {
  set slack [cell_slack $inst]
  if {$slack ne "" && $slack > $slvt_recovery_slack} {
    set master [get_name [get_property $inst liberty_cell]]
    replace_cell $inst [string range $master 0 end-2]L
    lappend swapped [list $inst $master]
  }
}
set restored 0
foreach item $swapped {
  lassign $item inst master
  set slack [cell_slack $inst]
  if {$slack ne "" && $slack < $slvt_recovery_keep} {
    replace_cell $inst $master
    incr restored
  }
}
puts [format "SLVT recovery: %d cells to LVT, %d taken back, setup WNS %.1f ps before, %.1f ps after" \
  [llength $swapped] $restored $wns_before_recovery [sta::worst_slack -max]]

write_db [file join $layout_dir 4_cts.odb]
write_def [file join $layout_dir 4_cts.def]

# Reports
set clock_cells 0
set vt_counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before [$inst getName]] && [lsearch -exact $clock_buffers $master] >= 0} {
    incr clock_cells
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr vt_counts $vt
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set summary [open [file join $reports cts_summary.txt] w]
puts $summary "clock_buffers $clock_cells"
puts $summary "hold_cells $hold_cells"
foreach corner {slow fast} {
  foreach {kind side} {setup max hold min} {
    puts $summary [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -$side -scene $corner]]
    puts $summary [format "%s_tns_%s_ps %.1f" $kind $corner [sta::total_negative_slack -$side -scene $corner]]
  }
}
puts $summary [format "slvt_pct %.2f" [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]]
puts $summary "cells_by_vt $vt_counts"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file join $reports cts_setup_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file join $reports cts_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.txt]
