# Kit views and settings for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir synchronizers.tcl]

# A trial may change settings from a file of its own, without touching the flow's
if {[info exists ::env(LAYOUT_TRIAL_SETTINGS)]} {
  source $::env(LAYOUT_TRIAL_SETTINGS)
}
set_thread_count $threads

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# Slow corner views (SS, 0.63 V, 100 C)
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_[subst $group]]
  }
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}

proc read_physical_views {} {
  set lef_dir [file join $::platform_dir lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $lef_dir $macro.lef]
  }
}

proc read_stage {name} {
  read_db [file join $::layout_dir $name.odb]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
  write_verilog [file join $::layout_dir $name.v]
}

# Cells that repair never picks: the kit's weak sizes and the Q-output flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}

# Constraints, read so that a name that matches nothing stops the stage: the timer only warns of it
proc read_constraints {} {
  set text ""
  tee -variable text [list read_sdc $::env(LAYOUT_SDC)]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $text]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings in the constraints, the first: [lindex $warnings 0]"
  }
}

# Constraint check: no unconstrained endpoint, unclocked register, loop or other finding
proc check_constraints {report} {
  set text ""
  tee -variable text -quiet {check_setup -verbose}
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set findings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $text]
  foreach finding $findings {
    puts $finding
  }
  if {[llength $findings] > 0} {
    error "check_setup: [llength $findings] findings, listed in $report"
  }
  puts "check_setup: clean"
}

# Macro grid: rows and M4 tracks meet every lcm(row height, M4 pitch), which is 2.16 um
proc macro_step_y {} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set a $row_height
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$row_height * $pitch / $a}]
}

# Macros: placed and fixed, inside the core, on the site and macro grids, in R0 or MY, and each
# clear of the others' halos
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step_y [macro_step_y]
  set halo [dbu $::macro_halo]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $step_y != 0} {
      lappend faults "$name is off the macro grid at ([$box xMin], [$box yMin])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in orientation [$inst getOrient]"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} { continue }
      set b [$second getBBox]
      if {[$a xMin] - $halo < [$b xMax] && [$b xMin] < [$a xMax] + $halo
          && [$a yMin] - $halo < [$b yMax] && [$b yMin] < [$a yMax] + $halo} {
        lappend faults "[$second getName] lies within the halo of [$first getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength $macros] legal"
}

# Supplies: every supply pin on the net of its kind after global_connect, and both grids whole
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set kind [$term getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "supply pin open: [$inst getName]/[[$term getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected to a supply net of their kind"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, VDD and VSS whole"
}
