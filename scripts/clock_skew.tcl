# core_clk arrival at every sink, flip-flops and SRAM clock pins, at the SS, TT and FF corners

set platform_dir $::env(PLATFORM_DIR)
set design $::env(SKEW_DESIGN)
set report_file $::env(SKEW_REPORT)
set parasitics [expr {[info exists ::env(SKEW_PARASITICS)] ? $::env(SKEW_PARASITICS) : "auto"}]
set clock_name core_clk
set_thread_count 4

if {![file readable $design]} {
  error "cannot read $design"
}

# Views, one corner a process; the SRAMs' typical view serves all three
set corners {SS TT FF}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set lib_dir [file join $platform_dir lib NLDM]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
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
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5

# Parasitics: extracted from the routed wires, else estimated from the placement
set block [ord::get_db_block]
if {$parasitics eq "auto"} {
  set parasitics estimate
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set parasitics extract
      break
    }
  }
}
if {$parasitics eq "extract"} {
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  error "unknown parasitics '$parasitics'"
}

# Sinks: register clock pins, and every SRAM pin that Liberty marks as a clock. The register
# file's write clock has no check that makes it a register clock, so the SRAM pins are found
# by their Liberty ports.
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      dict set sram_pins [get_full_name $pin] $pin
    }
  }
}

# Port registers: the register behind each data input and ahead of each output of the core_clk
# interfaces, through the port buffers and repair buffers between them
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc register_name {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [$inst getName]
  }
  return ""
}
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    } elseif {[register_name $inst] ne ""} {
      lappend found [$inst getName]
    }
  }
  return $found
}
proc register_ahead {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [register_ahead [$input getNet]]
      }
    }
    return ""
  }
  return [register_name $inst]
}
set port_registers [dict create]
set unread_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(train_|fb_|pf_)} $name]} { continue }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_behind [$bterm getNet]]
    # inputs that the design never reads, such as fb_data[47:8], have none
    if {[llength $registers] == 0} {
      incr unread_inputs
      continue
    }
  } else {
    set registers [list [register_ahead [$bterm getNet]]]
    # An output that a gate drives, as train_ready's gate of its flag and the core reset, is
    # launched by the registers ahead of that gate's inputs.
    if {[lindex $registers 0] eq ""} {
      set registers {}
      set net [$bterm getNet]
      set gate ""
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set gate [[$net getFirstOutput] getInst]
        if {![is_buffer $gate]} { break }
        set net "NULL"
        foreach input [$gate getITerms] {
          if {[$input isInputSignal]} { set net [$input getNet] }
        }
        set gate ""
      }
      if {$gate ne ""} {
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend registers [register_ahead [$input getNet]]
          }
        }
      }
    }
  }
  if {[llength $registers] == 0 || [lsearch -exact $registers ""] >= 0} {
    error "no port register found for $name"
  }
  # the database escapes brackets in names, and the timer's names do not
  foreach register $registers {
    dict set port_registers [get_full_name [get_cells $register]] 1
  }
}
puts "port registers: [dict size $port_registers], inputs without one: $unread_inputs"

# Arrival at each sink: the mean of early and late, so the derates cancel
set head "($clock_name ^) r "
set out [open $report_file w]
puts $out "# design $design"
puts $out "# parasitics $parasitics"
puts $out "sram_clock_pins [dict size $sram_pins]"
foreach corner $corners {
  set arrivals {}
  set sram_arrivals {}
  set port_arrivals {}
  dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no $clock_name arrival at $name in corner $corner"
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals [list $arrival $name]
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_arrivals [list $arrival $name]
    }
    if {[dict exists $sram_pins $name]} {
      lappend sram_arrivals [list $arrival $name]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  puts $out [format "corner %s sinks %d sram_pins %d earliest_ps %.1f latest_ps %.1f mean_ps %.1f skew_ps %.1f" \
    $corner [llength $arrivals] [llength $sram_arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
  set port_arrivals [lsort -real -index 0 $port_arrivals]
  if {[llength $port_arrivals] > 0} {
    puts $out [format "corner %s port_registers %d earliest_offset_ps %.1f latest_offset_ps %.1f" $corner \
      [llength $port_arrivals] [expr {[lindex $port_arrivals 0 0] - $mean}] [expr {[lindex $port_arrivals end 0] - $mean}]]
  } else {
    puts $out "corner $corner port_registers 0"
  }
  puts $out "  earliest $earliest_pin"
  puts $out "  latest $latest_pin"
  foreach item [lsort -real -index 0 $sram_arrivals] {
    lassign $item arrival name
    puts $out [format "  sram %s %.1f ps, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
  }
}
close $out
