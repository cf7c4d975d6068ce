# Hand-off views of the final database, one step a session: abstract or timing

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set_thread_count $threads
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top quartzsite_tpf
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
set lib_dir [file join $platform_dir lib NLDM]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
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
read_db [file join $layout_dir 6_final.odb]
set block [ord::get_db_block]
set spef [file join $views_dir $top.spef]

# Abstract and parasitics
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
  write_abstract_lef [file join $views_dir $top.lef]
  require_output [file join $views_dir $top.lef]

  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  require_output $spef
}

# Timing model of one corner, in the functional mode without port driving cells
#
# write_timing_model counts the clock port's driving cell into every arc (25 ps on ASAP7), which
# the top counts again with its own driver, so the mode is read with set_driving_cell skipped. The
# SPEF is read again after the constraints, because a port load set after it is otherwise timed
# without the wire behind the port.
if {$step eq "timing"} {
  set sta_propagate_all_clocks 1
  read_spef $spef
  rename set_driving_cell set_driving_cell_of_mode
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
  set skipped_drivers 0
  read_sdc [file join $flow_dir .. constraints func.sdc]
  rename set_driving_cell {}
  rename set_driving_cell_of_mode set_driving_cell
  if {$skipped_drivers == 0} {
    error "the functional mode set no driving cell to skip: the constraints have changed"
  }
  puts "views: $skipped_drivers set_driving_cell commands skipped"
  read_spef $spef
  set model [file join $views_dir ${top}_$corner.lib]
  write_timing_model -library_name ${top}_$corner -cell_name $top $model
  require_output $model
  report_checks -path_delay max -to [get_ports {pf_valid pf_data[*]}] -format end -group_path_count 3
}
