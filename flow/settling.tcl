# Settling time of every synchronizer: its stage-to-stage setup slack at SS on the final layout

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir synchronizers.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(SETTLING_DEF)
set spef_file $::env(SETTLING_SPEF)
set report_file $::env(SETTLING_REPORT)
foreach file [list $def_file $spef_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Slow corner views (SS, 0.63 V, 100 C)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$group]
  }
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}

set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $::env(SETTLING_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup slack at SS from a register's clock pin to a pin: {timed SLACK}, {unconstrained} or {none}
proc setup_path {from to} {
  set from_pin [get_pins [$from getName]/CLK]
  set paths [find_timing_paths -from $from_pin -to [get_pins $to] -path_delay max]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      return [list timed $slack [get_property [get_property $path endpoint_clock] name]]
    }
  }
  if {[llength [find_timing_paths -from $from_pin -to [get_pins $to] -path_delay max -unconstrained]] > 0} {
    return unconstrained
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set pairs [synchronizer_pairs]
set faults {}
if {[llength $pairs] != $synchronizer_count} {
  lappend faults "[llength $pairs] synchronizers found, $synchronizer_count expected"
}

set rows {}
foreach pair $pairs {
  set first [dict get $pair first]
  set second [dict get $pair second]
  set name [regsub {\.[^.]*$} [$first getName] ""]

  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  set distance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / $units}]
  if {![synchronizer_adjacent $pair]} {
    lappend faults "$name: the stages are not side by side ([format %.2f $distance] um)"
  }
  foreach inst [list $first $second] {
    if {![is_fixed $inst]} {
      lappend faults "$name: [$inst getName] is [$inst getPlacementStatus]"
    }
  }

  set between [lmap cell [dict get $pair cells] {string map {\\ {}} [$cell getName]}]
  if {[llength $between] > 0} {
    lappend faults "$name: [join $between {, }] on the nets between the stages"
  }

  # Loads of the first stage's output other than its second stage's D and SI
  set others {}
  foreach term [[lindex [dict get $pair nets] 0] getITerms] {
    if {![$term isInputSignal] || [$term getInst] in [concat [list $second] [dict get $pair cells]]} { continue }
    lappend others [$term getInst]
  }
  set other_names [lmap inst $others {string map {\\ {}} [$inst getName]}]
  if {[llength $others] > 0} {
    lappend faults "$name: the first stage also drives [join $other_names {, }]"
  }

  set settling ""
  set clock "-"
  set period ""
  set path [setup_path $first [$second getName]/D]
  if {[lindex $path 0] eq "timed"} {
    lassign $path status settling clock
    set period [get_property [get_clocks $clock] period]
  } else {
    lappend faults "$name: the path from [$first getName] to [$second getName] is [expr {$path eq "none" ? "missing" : "unconstrained"}]"
  }
  lappend rows [list $name $clock $period [$first getName] [$second getName] $distance $settling \
    [expr {[llength $between] ? [join $between ,] : "wire"}] [expr {[llength $others] ? [join $other_names ,] : "-"}]]
}

set out [open $report_file w]
puts $out "# def $def_file"
puts $out "# spef $spef_file"
puts $out "# mode $::env(SETTLING_SDC), SS, propagated clocks"
puts $out [format "%-20s %-10s %9s %-38s %-38s %11s %11s %-9s %s" synchronizer clock period_ps stage1 stage2 \
  distance_um settling_ps between other_loads]
set least ""
foreach row [lsort -index 0 $rows] {
  lassign $row name clock period first second distance settling between others
  puts $out [format "%-20s %-10s %9s %-38s %-38s %11.2f %11s %-9s %s" $name $clock \
    [expr {$period eq "" ? "-" : [format %.1f $period]}] [string map {\\ {}} $first] [string map {\\ {}} $second] \
    $distance [expr {$settling eq "" ? "-" : [format %.1f $settling]}] $between $others]
  if {$settling ne "" && ($least eq "" || $settling < [lindex $least 0])} {
    set least [list $settling $name]
  }
}
foreach fault $faults {
  puts $out "fault: $fault"
}
set summary "[llength $rows] synchronizers"
if {$least ne ""} {
  append summary [format ", least settling slack %.1f ps (%s)" {*}$least]
}
puts $out "settling: [expr {[llength $faults] ? "[llength $faults] faults, " : ""}]$summary"
close $out

if {[llength $faults] > 0} {
  error "[llength $faults] synchronizer faults, listed in $report_file"
}
