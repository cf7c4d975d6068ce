# Hand-off views of one revision's final database, one step a session: abstract and timing in
# the router, parasitics and constraints in the open timer, as sign-off extracts and reads them

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set step $::env(VIEWS_STEP)
file mkdir $views_dir

proc require_output {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

# Liberty of one corner in every Vt, with the SRAMs' typical views
set corner SS
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
}
#
# The kit's clock gates pass a rising clock only under a condition on their enables, so with
# scan_en held at 1 the timer loses the clock behind every gate. The constraints step reads a copy
# of the sequential cells without that condition, so that the gated registers count towards the
# mean clock arrival in the shift mode as they do at sign-off.
set lib_dir [file join $platform_dir lib NLDM]
set seq_dir $lib_dir
if {$step eq "constraints"} {
  set seq_dir $::env(VIEWS_SEQ_DIR)
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [file join $lib_dir asap7sc7p5t_$group]
  }
  read_liberty [file join $seq_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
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

# The open timer can't read the router's database, so extraction takes the DEF. The constraints
# step times the hand-off netlist, so that sign-off's port slack and the read-back's come from the
# same netlist and SPEF.
if {$step eq "parasitics"} {
  read_def [file join $layout_dir 6_final.def]
} elseif {$step eq "constraints"} {
  read_verilog [file join $views_dir $views_name.v]
  link_design quartzsite_tpf
} else {
  read_db [file join $layout_dir 6_final.odb]
}
set block [ord::get_db_block]
set spef [file join $views_dir $views_name.spef]

# Abstract
#
# The M7 bands are obstructions only for the block's own router. The top routes its fill buses
# through them, so they are removed in this session before the abstract is written.
if {$step eq "abstract"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set bands 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr bands
    }
  }
  puts "views: $bands M7 bands left open in the abstract"
  write_abstract_lef [file join $views_dir $views_name.lef]
  require_output [file join $views_dir $views_name.lef]
}

# Parasitics, with the via resistances of the kit's wire settings, which its technology LEF lacks
if {$step eq "parasitics"} {
  set rc_settings [open [file join $platform_dir setRC.tcl]]
  foreach line [split [read $rc_settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
      eval $line
    }
  }
  close $rc_settings
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  require_output $spef
}

# Mode constraints as sign-off reads them
#
# One mode at one corner on the extracted layout, with the tree built, so that each port budget
# counts from the register nearest the mean clock arrival. The session writes the constraints in
# effect, each clock's reference register with its mean, early and late arrival, and the setup and
# hold slack of every port. The SPEF is read again after the mode, as sign-off does, because the
# port loads are set after the first read.
if {$step eq "constraints"} {
  source [file join $flow_dir port_slack.tcl]
  set mode_file $::env(VIEWS_MODE_FILE)
  set work_dir $::env(VIEWS_WORK_DIR)
  set label $::env(VIEWS_MODE)_$corner
  read_spef $spef
  set clock_tree_built 1
  read_sdc $mode_file

  set arrivals [open [file join $work_dir arrivals_$label.txt] w]
  puts $arrivals "# clock, reference register's clock pin, mean arrival, the pin's midway, early and late arrival (ps), $label"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[llength $reference] != 4} {
      error "$name has no reference register: $reference"
    }
    set pin [lindex $reference 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set at [expr {($early + $late) / 2.0}]
    set mean [mean_clock_arrival $name]
    puts $arrivals [list $name [get_full_name $pin] [format %.3f $mean] [format %.3f $at] \
      [format %.3f $early] [format %.3f $late]]
    puts "views: $label $name counts from [get_full_name $pin] at [format %.2f $at] ps\
      (early [format %.2f $early], late [format %.2f $late]), mean [format %.2f $mean] ps"
  }
  close $arrivals
  write_sdc -no_timestamp [file join $work_dir resolved_$label.sdc]
  require_output [file join $work_dir resolved_$label.sdc]

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $spef
  write_port_slack [file join $work_dir signoff_slack_$label.txt] "$label, the mode file as sign-off reads it"
  require_output [file join $work_dir signoff_slack_$label.txt]
}

# Timing model of one corner, from the functional mode without port drivers or derates
#
# write_timing_model counts the clock port's driving cell into every arc (25 ps on ASAP7), and the
# block's derates into every delay, and the top applies both again with its own. The SPEF is read
# again after the constraints, because a port load set after it is otherwise timed without the
# wire behind the port.
if {$step eq "timing"} {
  set sta_propagate_all_clocks 1
  read_spef $spef
  read_sdc $::env(VIEWS_MODEL_SDC)
  read_spef $spef
  set model [file join $views_dir ${views_name}_$corner.lib]
  write_timing_model -library_name ${views_name}_$corner -cell_name [$block getName] $model
  require_output $model
  report_checks -path_delay max -to [get_ports {pf_valid pf_data[*]}] -format end -group_path_count 3
}
