# Worst setup and hold slack of every port, one line a port: name, setup and hold slack in ps,
# "none" where no timed path starts or ends at the port

proc port_slack {port side} {
  set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc write_port_slack {path label} {
  # the checks that sign-off turns on
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set channel [open $path w]
  puts $channel "# port, worst setup and hold slack (ps), $label"
  foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    puts $channel [list $name [port_slack $port max] [port_slack $port min]]
  }
  close $channel
}
