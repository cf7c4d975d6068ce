# Kit views and settings for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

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
