# Spare cells for a later metal-only change. Sourced by the placement stage after global
# placement, with channel_boxes set.
#
# Groups stand on a grid over the core, each as one run of cells in the free row nearest its grid
# point. Rows exist only outside the macro halos, and pin channels are skipped, so no spare lands
# in either. The cells are placed FIRM, so that legalisation moves the logic around them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]

# Grid: a square cell of side reach * sqrt(2) keeps every point within reach of its centre
set spare_grid_pitch [expr {$spare_reach * sqrt(2.0)}]
set spare_columns [expr {int(ceil([$core dx] / double([dbu $spare_grid_pitch])))}]
set spare_rows [expr {int(ceil([$core dy] / double([dbu $spare_grid_pitch])))}]

# Occupied stretches of each row, by row origin y: fixed cells (the taps and the synchronizer
# stages) and pin channels. The fixed cells alone are kept too, for groups inside the channels.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_fixed $inst]} { continue }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set taps_only $occupied
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list $row
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend occupied [$box yMin] [list $x0 $x1]
    }
  }
}

# Leftmost site-aligned start within a row at or after x, clear of every occupied stretch
proc free_start {row x width {taken occupied}} {
  upvar #0 $taken stretches_by_row
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + max(0, ($x - $origin + $site - 1) / $site) * $site}]
  set stretches [lsort -integer -index 0 [expr {[dict exists $stretches_by_row [$box yMin]] ? [dict get $stretches_by_row [$box yMin]] : {}}]]
  foreach stretch $stretches {
    lassign $stretch s0 s1
    if {$x + $width <= $s0 || $x >= $s1} { continue }
    set x [expr {$origin + (($s1 - $origin + $site - 1) / $site) * $site}]
  }
  if {$x + $width > [$box xMax]} { return "" }
  return $x
}

# Nearest free start to a point in one row, searching both ways
proc nearest_start {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set best ""
  set right [free_start $row [expr {$x - $width / 2}] $width]
  if {$right ne ""} { set best $right }
  for {set left [expr {$x - $width / 2 - $site}]} {$left >= [$box xMin]} {set left [expr {$left - 4 * $site}]} {
    set start [free_start $row $left $width]
    if {$start eq ""} { continue }
    if {$start + $width <= $x + $width / 2} {
      if {$best eq "" || abs($start + $width / 2 - $x) < abs($best + $width / 2 - $x)} { set best $start }
      break
    }
  }
  return $best
}

# Group width, in database units
set group_width 0
foreach {kind master} $spare_group {
  set group_width [expr {$group_width + [[$db findMaster $master] getWidth]}]
}

set clock_net [[$block findBTerm core_clk] getNet]
set groups 0
set spare_cells 0
set spare_locations {}

# Nearest free run to a point, as {row start distance}, or {} beyond the search limit
proc nearest_run {x y limit} {
  set best {}
  set by_distance {}
  foreach row $::row_list {
    set box [$row getBBox]
    lappend by_distance [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box xMin] $row]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $by_distance]] {
    lassign $item dy row_x row
    if {$dy > $limit || ($best ne {} && $dy >= [lindex $best 2])} { break }
    set start [nearest_start $row $x $::group_width]
    if {$start eq ""} { continue }
    set distance [expr {hypot($start + $::group_width / 2 - $x, $dy)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $row $start $distance]
    }
  }
  return $best
}

# One group in a free run: cells, a tie cell for every input, and the flop on the ungated clock
proc place_group {prefix row start} {
  set box [$row getBBox]
  dict lappend ::occupied [$box yMin] [list $start [expr {$start + $::group_width}]]
  dict lappend ::taps_only [$box yMin] [list $start [expr {$start + $::group_width}]]
  set tie_net [odb::dbNet_create $::block ${prefix}_low]
  set x_cell $start
  foreach {kind master_name} $::spare_group {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_cell [$box yMin]
    $inst setPlacementStatus FIRM
    set x_cell [expr {$x_cell + [$master getWidth]}]
    incr ::spare_cells
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
      set term [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* $master_name]} { $term connect $tie_net }
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $term connect $::clock_net
      } else {
        $term connect $tie_net
      }
    }
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr ::groups
  lappend ::spare_locations [list [expr {$start + $::group_width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups on the grid
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * [$core dy] / $spare_rows)}]
    set run [nearest_run $x $y [dbu $spare_reach]]
    if {$run eq {} || [lindex $run 2] > [dbu $spare_reach]} {
      puts [format "spare grid point (%.1f, %.1f): no free run within %.1f um" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spare_reach]
      continue
    }
    place_group [format "spare_%02d_%d" $column $grid_row] [lindex $run 0] [lindex $run 1]
  }
}

proc nearest_group {x y} {
  set best -1
  foreach location $::spare_locations {
    lassign $location gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# Groups inside the pin channels, where the level's settings ask for them: at points on each
# channel's centre line, one grid pitch apart, that no group reaches yet. Each takes the run of
# the channel's rows nearest its point, clear of the taps, and leaves the rest of the channel to
# the hold buffers.
set channel_groups 0
if {[info exists spare_channel_groups] && $spare_channel_groups} {
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    set points [expr {max(1, int(ceil(double($y1 - $y0) / [dbu $spare_grid_pitch])))}]
    for {set point 0} {$point < $points} {incr point} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {$y0 + round(($point + 0.5) * ($y1 - $y0) / $points)}]
      set nearest [nearest_group $x $y]
      if {$nearest >= 0 && $nearest <= [dbu $spare_reach]} { continue }
      set best {}
      foreach row $row_list {
        set box [$row getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1} { continue }
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dy > [dbu $spare_reach] || ($best ne {} && $dy >= [lindex $best 2])} { continue }
        set start [free_start $row [expr {$x - $group_width / 2}] $group_width taps_only]
        if {$start eq ""} { set start [free_start $row [$box xMin] $group_width taps_only] }
        if {$start eq ""} { continue }
        set best [list $row $start $dy]
      }
      if {$best eq {}} {
        puts [format "spare channel point (%.1f, %.1f): no free run within %.1f um" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spare_reach]
        continue
      }
      place_group [format "spare_ch%d_%d" [lsearch -exact $channel_boxes $channel] $point] [lindex $best 0] [lindex $best 1]
      incr channel_groups
    }
  }
  puts "spare groups in the pin channels: $channel_groups"
}

# Reach: every register's distance to its nearest group, outside and inside the pin channels
proc in_channel {x y} {
  foreach channel $::channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set reach {0 0}
set channel_registers 0
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside [in_channel $x $y]
  incr channel_registers $inside
  lset reach $inside [expr {max([lindex $reach $inside], [nearest_group $x $y])}]
}
puts [format "spares: %d groups on a grid of %d x %d at %.2f um, %d cells" \
  $groups $spare_columns $spare_rows $spare_grid_pitch $spare_cells]
puts [format "spare reach: %.1f um outside the pin channels, %.1f um for the %d registers inside them" \
  [expr {[lindex $reach 0] / double($dbu)}] [expr {[lindex $reach 1] / double($dbu)}] $channel_registers]
