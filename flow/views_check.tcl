# Hand-off views read back as the top reads them: abstract LEF, timing models, netlist and SPEF

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set top quartzsite_tpf
set faults {}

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
set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $views_dir $top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract holds no macro $top"
}
set signal_pins 0
set supply_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
set obstructions [$master getObstructions]
puts "views: LEF $top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  $signal_pins signal pins, $supply_pins supply pins, [llength $obstructions] obstructions"
if {$supply_pins != 2 || [llength $obstructions] == 0} {
  lappend faults "the abstract has $supply_pins supply pins and [llength $obstructions] obstructions"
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
puts "views: LEF M7 obstructions $m7_shapes, within the fill bands $in_bands"
if {$in_bands > 0} {
  lappend faults "$in_bands M7 obstructions of the abstract lie in the fill bands"
}

# Timing models: each corner's cell has every port of the netlist
read_verilog [file join $views_dir $top.v]
set ports {}
foreach corner $corners {
  read_liberty [file join $views_dir ${top}_$corner.lib]
  set cell [get_lib_cells ${top}_$corner/$top]
  if {$cell eq ""} {
    error "${top}_$corner.lib holds no cell $top"
  }
  set pins [bit_names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  puts "views: Liberty $corner [llength $pins] pins"
  dict set ports $corner $pins
}

# Netlist and SPEF on the slow corner's cells, each driver annotated
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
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
link_design $top
set netlist_ports [bit_names [lmap port [get_ports *] { get_name $port }]]
puts "views: netlist [llength $netlist_ports] ports, [llength [get_cells *]] cells"
dict for {corner names} $ports {
  if {[lsort $names] ne $netlist_ports} {
    lappend faults "the $corner model's pins differ from the netlist's ports"
  }
}
if {$signal_pins != [llength $netlist_ports]} {
  lappend faults "the abstract has $signal_pins signal pins for [llength $netlist_ports] ports"
}

# A driver whose net has no load carries no wire, so the SPEF leaves it out
read_spef [file join $views_dir $top.spef]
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

foreach fault $faults {
  puts "views fault: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the views"
}
puts "views: read back clean"
