# Global routes by layer: the length of each net's route guides on each layer, from gcell centre to
# gcell centre, so that a guide one gcell long (a via or a pin access) counts nothing

read_db $::env(GUIDE_DESIGN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set lengths [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    incr guides
  }
}
if {$guides == 0} {
  error "no route guides in $::env(GUIDE_DESIGN)"
}

set report [open $::env(GUIDE_REPORT) w]
set total 0
foreach layer [lsort [dict keys $lengths]] {
  set length [expr {double([dict get $lengths $layer]) / $dbu}]
  set total [expr {$total + $length}]
  puts $report [format "guide_length_%s_um %.0f" $layer $length]
}
puts $report [format "guide_length_um %.0f" $total]
close $report
puts "route guides: $guides, [format %.0f $total] um"
