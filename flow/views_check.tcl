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

proc read_kit_liberty {corner} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty [file join $::lib_dir asap7sc7p5t_$group]
    }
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
# The file may source nothing and name no folder of the build machine. Read with the netlist and
# the kit's views only, its constraints as the timer holds them must equal those of the mode file
# as resolved on the final layout, port delays and reference registers included.
if {$step eq "constraints"} {
  set sdc $::env(VIEWS_SDC)
  set label [file rootname [file tail $sdc]]
  foreach line [read_lines $sdc] {
    if {[regexp {^\s*(source|read_sdc)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]
        || [regexp {(^|[^\w.])/(opt|work|var|tmp|home|root|usr)/} $line]} {
      lappend faults "$label does not stand alone: [string trim $line]"
    }
  }

  read_kit_liberty $::env(VIEWS_CORNER)
  read_kit_lef
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_sdc $sdc
  set readback [file join [file dirname $::env(VIEWS_REPORT)] [file rootname [file tail $::env(VIEWS_REPORT)]].sdc]
  write_sdc -no_timestamp $readback

  set held [lsort [lmap line [read_lines $readback] { if {[string trim $line] eq ""} continue; set line }]]
  set resolved [lsort [lmap line [read_lines $::env(VIEWS_RESOLVED)] { if {[string trim $line] eq ""} continue; set line }]]
  set port_delays [llength [lsearch -all -regexp $held {^set_(input|output)_delay }]]
  set referenced [llength [lsearch -all -regexp $held {^set_(input|output)_delay .*-reference_pin }]]
  set resolved_delays [llength [lsearch -all -regexp $resolved {^set_(input|output)_delay }]]
  if {$port_delays == 0 || $port_delays != $resolved_delays} {
    lappend faults "$label holds $port_delays port delays against $resolved_delays in the resolved mode"
  }
  foreach line $held {
    if {[lsearch -exact -sorted $resolved $line] < 0} {
      lappend faults "$label holds a line that the resolved mode lacks: $line"
      break
    }
  }
  foreach line $resolved {
    if {[lsearch -exact -sorted $held $line] < 0} {
      lappend faults "$label lacks a line of the resolved mode: $line"
      break
    }
  }
  finish
  set report [open $::env(VIEWS_REPORT) w]
  puts $report "views: $label alone: $port_delays port delays ($referenced from a reference register)\
    and [llength $held] constraint lines, all equal to the mode as resolved on the final layout"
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
