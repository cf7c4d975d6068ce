# Synthesis of quartzsite_tpf with gatesyn, run as: gatesyn [--no-guess] tools/synth.tcl -name value ..

array set option {
  -top quartzsite_tpf
  -threads 4
  -resets {}
}
array set option $argv
foreach name {-files -sdc -out -libs -macro_libs -lefs -dont_use} {
  if {![info exists option($name)]} {
    error "synth.tcl: $name is missing"
  }
}
set out $option(-out)
file mkdir $out

# libraries: RVT and LVT at SS, macros last
read_liberty $option(-libs)
read_liberty $option(-macro_libs)
set_dont_use $option(-dont_use)
read_lef $option(-lefs)
set_thread_count $option(-threads)

# Paths between registers take 5% more late derate than layout will, as room for what placement
# loses. It cost 0.1% of cell area and took 66 ps off the worst path at synthesis.
set_layout_estimate -figures {derate 0.05}

# sources, package first
set sources {}
set list [open $option(-files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list
read_rtl -top $option(-top) -no_translate_off {*}$sources
if {[llength $option(-resets)]} {
  set_reset_inputs $option(-resets)
}

# registers stay as written, with the stored value of the source, so that sign-off's RTL check
# pairs them by name; enables become ICGs of the RVT library
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating

# constraints
read_sdc -read_dir /opt/signoff $option(-sdc)

synthesize -stages $out/stages
write_netlist $out/$option(-top).v
write_hints $out/hints
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 -format end > $out/timing_end.txt
report_checks -path_count 10 > $out/timing_paths.txt
report_check_types > $out/electrical.txt

# counts
set all [get_cells *]
set counts [dict create cells [llength $all] buffers 0 inverters 0 ties 0 flops 0 gates 0 srams 0 other_sequential 0]
set area [dict create cells 0.0 srams 0.0]
foreach cell $all {
  set master [get_property $cell ref_name]
  set kind ""
  if {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[get_property $cell is_inverter]} {
    set kind inverters
  } elseif {[string match TIE* $master]} {
    set kind ties
  } elseif {[string match DFFHQN* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind gates
  } elseif {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    set kind srams
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set kind other_sequential
  }
  if {$kind ne ""} {
    dict incr counts $kind
  }
  if {$kind eq "srams"} {
    dict set area srams [expr {[dict get $area srams] + [get_property $cell area]}]
  } else {
    dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts srams]}]
set summary [open $out/summary.txt w]
puts $summary [format "%-30s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-30s %10d" "cells without buffers and ties" $logic]
foreach kind {buffers inverters ties flops gates srams other_sequential} {
  puts $summary [format "%-30s %10d" $kind [dict get $counts $kind]]
}
puts $summary [format "%-30s %10.1f" "standard cell area (um2)" [dict get $area cells]]
puts $summary [format "%-30s %10.1f" "SRAM area (um2)" [dict get $area srams]]
puts $summary [format "%-30s %10.1f" "worst setup slack (ps)" [worst_slack -max]]
puts $summary [format "%-30s %10.1f" "total negative slack (ps)" [total_negative_slack -max]]
close $summary

# The design has twelve SRAM macros and only rising-edge registers without set or clear, which
# the scan swap turns into SDFH.
if {[dict get $counts srams] != 12} {
  error "synth.tcl: [dict get $counts srams] SRAM macros in the netlist, 12 expected"
}
if {[dict get $counts other_sequential] != 0} {
  error "synth.tcl: [dict get $counts other_sequential] registers of a kind that has no scan twin"
}
