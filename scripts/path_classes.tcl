# Setup at SS by path class: endpoints analysed, failing endpoints and the worst slack of each class
# of the plan's critical paths, on a placed, routed or final database

set platform_dir $::env(PLATFORM_DIR)
set design $::env(CLASS_DESIGN)
set report_file $::env(CLASS_REPORT)
set parasitics $::env(CLASS_PARASITICS)
set_thread_count 4

# Slow corner views; the SRAMs have one typical view
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$group]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db $design

# Clocks are ideal until the tree is built
set clocks $::env(CLASS_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "CLASS_CLOCKS must be ideal or propagated, not '$clocks'"
}
read_sdc $::env(CLASS_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  *.spef { read_spef $parasitics }
  default { error "CLASS_PARASITICS must be placement or a SPEF file, not '$parasitics'" }
}

# Classes, each a set of start and end points. A path can fall in more than one class, and the last
# counts every endpoint once.
set registers [all_registers -cells]
proc registers_named {patterns} {
  set found {}
  foreach cell $::registers {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}
proc clock_pins {cells} {
  return [get_pins -of_objects $cells -filter "is_clock"]
}
proc data_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == input && !is_clock"]
}
set srams [get_cells -filter "ref_name =~ fake*"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set contexts [registers_named {u_replay.g_ctx*}]
set frontend [concat [registers_named {u_frontend.* u_index.*}]]
set issue [registers_named {u_replay.u_arbiter.*}]
set filter_and_port [registers_named {u_replay.u_filter.* u_replay.u_port.*}]
set counters [registers_named {u_regs.counts*}]
set request_ports [get_ports {pf_valid pf_data[*]}]

set classes [list \
  "SRAM outputs" [list -from $sram_outputs] \
  "front end to the contexts' trigger match" [list -from [clock_pins $frontend] -to [data_pins $contexts]] \
  "replay contexts' compares" [list -to [data_pins $contexts]] \
  "issue to the filter compare" [list -from [clock_pins $issue] -to [data_pins $filter_and_port]] \
  "request port outputs" [list -to $request_ports] \
  "event counters" [list -to [data_pins $counters]] \
  "all paths" {}]

proc endpoint_slacks {arguments} {
  with_output_to_variable text {report_checks -path_delay max {*}$arguments -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 1}
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set out [open $report_file w]
puts $out "# design $design, parasitics $parasitics, clocks $clocks"
puts $out [format "%-44s %9s %8s %9s" class endpoints failing wns_ps]
foreach {name arguments} $classes {
  set slacks [endpoint_slacks $arguments]
  if {[llength $slacks] == 0} {
    error "no path in class '$name'"
  }
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} { incr failing }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  puts $out [format "%-44s %9d %8d %9.1f" $name [llength $slacks] $failing $worst]
}
close $out
puts "path classes written to $report_file"
