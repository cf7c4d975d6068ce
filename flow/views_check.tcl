# Hand-off views read back as the top reads them, one step a session: constraints (one SDC alone)
# or views (abstract, timing models, netlist and SPEF)

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set step $::env(VIEWS_STEP)
set top quartzsite_tpf
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set faults {}

proc read_kit_liberty {corner {seq_dir ""}} {
  if {$seq_dir eq ""} {
    set seq_dir $::lib_dir
  }
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty [file join $::lib_dir asap7sc7p5t_$group]
    }
    read_liberty [file join $seq_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach macro $::macro_masters {
    read_liberty [file join $::lib_dir $macro.lib]
  }
}

proc read_kit_lef {} {
  read_lef [file join $::lef_dir asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $::lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $::lef_dir $macro.lef]
  }
}

proc read_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

proc finish {} {
  foreach fault $::faults {
    puts "views fault: $fault"
  }
  if {[llength $::faults] > 0} {
    error "[llength $::faults] faults in the views"
  }
}

# One hand-off SDC alone
#
# The file may source nothing and name no pin, instance or folder of the build machine. Timed on
# the netlist and the SPEF, each port's worst setup and hold slack must equal sign-off's on the
# same netlist and SPEF (the constraints step of flow/views.tcl) within the tolerance below. The
# two timings differ only by the file's latencies and the slacks being rounded to 0.001 ps, so a
# faithful file matches within 0.002 ps. 1 ps leaves room for a timer's float rounding and still
# catches a latency or budget that is a few ps off. The sequential cells are the copies without
# the clock gates' enable condition, as in the constraints step, because sign-off times the gated
# registers in the shift mode.
if {$step eq "constraints"} {
  source [file join $flow_dir port_slack.tcl]
  set tolerance 1.0
  set sdc $::env(VIEWS_SDC)
  set label [file rootname [file tail $sdc]]
  foreach line [read_lines $sdc] {
    if {[string match #* [string trim $line]]} { continue }
    if {[regexp {^\s*(source|read_sdc)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]
        || [regexp {get_pins|get_cells|get_nets|-reference_pin} $line]} {
      lappend faults "$label does not stand alone: [string trim $line]"
    }
  }
  foreach line [read_lines $sdc] {
    if {[regexp {(^|[^\w.])/(opt|work|var|tmp|home|root|usr)/|build/} $line]} {
      lappend faults "$label names a path of the build machine: [string trim $line]"
    }
  }

  read_kit_liberty $::env(VIEWS_CORNER) $::env(VIEWS_SEQ_DIR)
  read_kit_lef
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)
  read_sdc $sdc
  read_spef $::env(VIEWS_SPEF)
  set handoff_slack [file join [file dirname $::env(VIEWS_REPORT)] \
    [string map {readback_ handoff_slack_} [file tail $::env(VIEWS_REPORT)]]]
  write_port_slack $handoff_slack "$label, the hand-off file"

  # Each port's slack against sign-off's
  proc read_slack {path} {
    set slack [dict create]
    foreach line [read_lines $path] {
      if {[string trim $line] eq "" || [string match #* $line]} { continue }
      if {[catch {llength $line} count] || $count != 3} {
        error "$path: an unparsed line: $line"
      }
      lassign $line port setup hold
      foreach value [list $setup $hold] {
        if {$value ne "none" && ![string is double -strict $value]} {
          error "$path: an unparsed slack: $line"
        }
      }
      dict set slack $port [list $setup $hold]
    }
    if {[dict size $slack] == 0} {
      error "$path holds no port"
    }
    return $slack
  }
  set signoff [read_slack $::env(VIEWS_SIGNOFF_SLACK)]
  set handoff [read_slack $handoff_slack]
  set timed 0
  set untimed 0
  set worst [dict create setup {0.0 -} hold {0.0 -}]
  set beyond {}
  foreach port [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]] {
    if {![dict exists $signoff $port] || ![dict exists $handoff $port]} {
      lappend beyond "$port (in one timing only)"
      continue
    }
    foreach side {setup hold} expected [dict get $signoff $port] found [dict get $handoff $port] {
      if {$expected eq "none" && $found eq "none"} {
        incr untimed
        continue
      }
      if {$expected eq "none" || $found eq "none"} {
        lappend beyond "$port $side: sign-off $expected, hand-off $found"
        continue
      }
      incr timed
      set difference [expr {abs($found - $expected)}]
      if {$difference > [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $difference $port]
      }
      if {$difference > $tolerance} {
        lappend beyond "$port $side: sign-off $expected ps, hand-off $found ps"
      }
    }
  }
  if {$timed == 0} {
    lappend faults "$label: no port slack to compare"
  }
  foreach miss $beyond {
    lappend faults "$label port slack beyond $tolerance ps: $miss"
  }
  finish
  set report [open $::env(VIEWS_REPORT) w]
  puts $report [format "views: %s alone: %d port slacks equal sign-off's within %.1f ps, worst difference\
    setup %.3f ps (%s) and hold %.3f ps (%s), %d checks without a timed path in either" \
    $label $timed $tolerance {*}[dict get $worst setup] {*}[dict get $worst hold] $untimed]
  close $report
  exit
}

set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set corners $::env(VIEWS_CORNERS)
set request_edge $::env(VIEWS_REQUEST_EDGE)
set stem [file join $views_dir $views_name]

# Port names bit by bit: a bus's own name is dropped where its bits are listed
proc bit_names {names} {
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Abstract: the block, its signal and supply pins, and obstructions
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef $stem.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract holds no macro $top"
}
set width [$master getWidth]
set height [$master getHeight]
set signal_pins {}
set supply_pins 0
set edges [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  set name [$term getName]
  lappend signal_pins $name
  set places {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend places "west $layer"
      } elseif {[$box xMax] == $width} {
        lappend places "east $layer"
      } elseif {[$box yMin] == 0} {
        lappend places "south $layer"
      } elseif {[$box yMax] == $height} {
        lappend places "north $layer"
      }
    }
  }
  set places [lsort -unique $places]
  if {[llength $places] != 1} {
    lappend faults "pin $name lies on [llength $places] edges or layers: $places"
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend edges [lindex $places 0] $bus
}
set obstructions [$master getObstructions]
puts "views: LEF $top [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um,\
  [llength $signal_pins] signal pins, $supply_pins supply pins, [llength $obstructions] obstructions"
if {$supply_pins != 2 || [llength $obstructions] == 0} {
  lappend faults "the abstract has $supply_pins supply pins and [llength $obstructions] obstructions"
}

# Pins by edge and layer, and the request port on the revision's edge
dict for {place buses} $edges {
  set counts {}
  foreach bus [lsort -unique $buses] {
    lappend counts "$bus [llength [lsearch -all -exact $buses $bus]]"
  }
  puts "views: LEF pins $place [llength $buses]: [join $counts {, }]"
}
foreach name [lsearch -all -inline -regexp $signal_pins {^pf_(valid|data|credit)}] {
  set on_edge 0
  dict for {place buses} $edges {
    regsub {\[\d+\]$} $name {} bus
    if {[lindex $place 0] eq $request_edge && $bus in $buses} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    lappend faults "request pin $name is not on the $request_edge edge"
  }
}

# The M7 bands stay open for the top's fill buses
set m7 [[ord::get_db_tech] findLayer M7]
set band_width [expr {$m7_band_tracks * [$m7 getPitch]}]
set band_period [expr {$m7_band_period_tracks * [$m7 getPitch]}]
set m7_shapes 0
set in_bands 0
foreach box $obstructions {
  if {[$box getTechLayer] ne $m7} { continue }
  incr m7_shapes
  set first [expr {[$box xMin] / $band_period}]
  set last [expr {[$box xMax] / $band_period}]
  for {set band $first} {$band <= $last} {incr band} {
    set low [expr {$band * $band_period}]
    if {[$box xMin] < $low + $band_width && [$box xMax] > $low} {
      incr in_bands
      break
    }
  }
}
puts "views: LEF M7 obstructions $m7_shapes, within the fill bands $in_bands\
  (bands of [expr {$band_width / 1000.0}] um every [expr {$band_period / 1000.0}] um from the block origin)"
if {$m7_shapes == 0 || $in_bands > 0} {
  lappend faults "$m7_shapes M7 obstructions of the abstract, $in_bands of them in the fill bands"
}

# Timing models: each corner's cell has every port of the netlist
read_verilog $stem.v
set ports {}
foreach corner $corners {
  read_liberty ${stem}_$corner.lib
  set cell [get_lib_cells ${views_name}_$corner/$top]
  if {$cell eq ""} {
    error "${views_name}_$corner.lib holds no cell $top"
  }
  set pins [bit_names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  puts "views: Liberty $corner [llength $pins] pins"
  dict set ports $corner $pins
}

# Netlist and SPEF on the slow corner's cells, each driver annotated
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_kit_liberty SS
link_design $top
set netlist_ports [bit_names [lmap port [get_ports *] { get_name $port }]]
puts "views: netlist [llength $netlist_ports] ports, [llength [get_cells *]] cells"
proc compare_pins {view names} {
  set missing [lmap name $::netlist_ports { if {$name in $names} continue; set name }]
  set extra [lmap name $names { if {$name in $::netlist_ports} continue; set name }]
  if {[llength $extra] > 0} {
    lappend ::faults "the $view has [llength $extra] pins that the netlist lacks, the first [lindex $extra 0]"
  }
  if {[llength $missing] > 0} {
    lappend ::faults "the $view lacks [llength $missing] ports of the netlist, the first [lindex $missing 0]"
  }
}
dict for {corner names} $ports {
  compare_pins "$corner model" $names
}
compare_pins abstract [bit_names $signal_pins]

# A driver whose net has no load carries no wire, so the SPEF leaves it out
read_spef $stem.spef
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "report_parasitic_annotation gave no count: $text"
}
set dangling 0
set loaded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
puts "views: SPEF unannotated drivers $unannotated, of them without a load $dangling"
if {[llength $loaded] > 0 || $dangling != $unannotated} {
  lappend faults "the SPEF leaves [expr {$unannotated - $dangling}] loaded drivers unannotated, the first [lindex $loaded 0]"
}

finish
puts "views: read back clean"
