# Views, constraints and round reports for the revision's stages on the routed database

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir settings.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(ECO_DIR)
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

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Database and the functional mode, with the tree built and clocks propagated
proc read_routed {path} {
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Parasitics of the routed wires, read into each corner
proc extract_routed {name} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::layout_dir $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc save_round {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

# Request port endpoints: the outputs, and the credit input's worst path
proc request_ports {} {
  set names [list pf_valid]
  for {set bit 0} {$bit < 50} {incr bit} {
    lappend names "pf_data\[$bit\]"
  }
  lappend names pf_credit
  return $names
}

proc port_slack {name side corner} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $corner]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -scenes $corner]
  }
  if {[llength $paths] == 0} {
    error "no $side path at $name in corner $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Failing endpoints out of those analysed, with WNS and TNS, for setup and hold at both corners.
# Each count comes from the timer's list of endpoints, one path each, so a report that found no
# endpoint stops the stage instead of passing as zero.
proc write_timing_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-6s %-5s %8s %8s %10s %10s" check corner failing analysed wns_ps tns_ps]
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
      set analysed [llength $paths]
      if {$analysed == 0} {
        close $file
        error "the $check report at $corner found no endpoint"
      }
      set failing 0
      set worst ""
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
      puts $file [format "%-6s %-5s %8d %8d %10.1f %10.1f" $check $corner $failing $analysed $worst $total]
      dict set figures $check $corner [list $failing $analysed $worst $total]
    }
  }
  close $file
  return $figures
}

# Slack at each request port, setup at SS and hold at FF, against the base's where its report is
# given
proc write_port_report {file_name base_file} {
  set base [dict create]
  if {$base_file ne ""} {
    set file [open $base_file]
    while {[gets $file line] >= 0} {
      if {[llength $line] >= 3 && [lindex $line 0] in [request_ports]} {
        dict set base [lindex $line 0] [lrange $line 1 2]
      }
    }
    close $file
    if {[dict size $base] != [llength [request_ports]]} {
      error "the base's port report $base_file holds [dict size $base] of [llength [request_ports]] ports"
    }
  }
  set improved {}
  set regressed {}
  set file [open $file_name w]
  puts $file [format "%-14s %10s %10s %10s %10s" port setup_ss_ps hold_ff_ps base_setup base_hold]
  foreach name [request_ports] {
    set setup [port_slack $name max slow]
    set hold [port_slack $name min fast]
    if {[dict exists $base $name]} {
      lassign [dict get $base $name] base_setup base_hold
      puts $file [format "%-14s %10.1f %10.1f %10.1f %10.1f" $name $setup $hold $base_setup $base_hold]
      # a change under a picosecond is noise of the extraction
      if {$setup > $base_setup + 1.0} { lappend improved "$name setup" }
      if {$setup < $base_setup - 1.0} { lappend regressed "$name setup" }
      if {$hold > $base_hold + 1.0} { lappend improved "$name hold" }
      if {$hold < $base_hold - 1.0} { lappend regressed "$name hold" }
    } else {
      puts $file [format "%-14s %10.1f %10.1f" $name $setup $hold]
    }
  }
  if {$base_file ne ""} {
    puts $file "improved [llength $improved]: [join $improved {, }]"
    puts $file "regressed [llength $regressed]: [join $regressed {, }]"
  }
  close $file
  return [list [llength $improved] [llength $regressed]]
}

# Cells and nets between the request pins and their registers: each output back through the
# buffers and inverters to the register that drives it, and the credit input forward through its
# buffers to the logic that it feeds
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc request_scope {} {
  set block [ord::get_db_block]
  set insts [dict create]
  set nets [dict create]
  foreach name [request_ports] {
    set net [[$block findBTerm $name] getNet]
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $nets [$net getName]]} { continue }
      dict set nets [$net getName] $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![is_buffer $inst]} { continue }
        set output [expr {[$term getIoType] eq "OUTPUT"}]
        # outputs walk back to their drivers, the credit input forward to its loads
        if {$name eq "pf_credit" ? $output : !$output} { continue }
        dict set insts [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getIoType] ne [$term getIoType]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [list $insts $nets]
}

# Instances by name, with master, place and status, to count what a round changed
proc instance_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $table
}

# Slew, capacitance and fanout limits of Liberty and the constraints, at both corners
proc write_electrical_report {file_name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file_name
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set file [open $file_name a]
  puts $file "slew_violations [lindex $counts 0]"
  puts $file "capacitance_violations [lindex $counts 1]"
  puts $file "fanout_violations [lindex $counts 2]"
  close $file
  return $counts
}
