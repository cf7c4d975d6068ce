# Two-flop synchronizers: found, placed side by side and kept from repair

# Each first stage matches a pattern of synchronizer_first_stages. Its second stage is the one
# flop whose D its output reaches, directly or through inverters and buffers. A pair is a dict of
# first, second, the cells between them and the nets from the first stage's output to the
# second stage's D.
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} { continue }
    set matched 0
    foreach pattern $::synchronizer_first_stages {
      if {[string match $pattern [$inst getName]]} { set matched 1 }
    }
    if {!$matched} { continue }

    set seconds {}
    set cells {}
    set nets {}
    set queue [list [$inst findITerm QN]]
    while {[llength $queue] > 0} {
      set net [[lindex $queue 0] getNet]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} { continue }
      lappend nets $net
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} { continue }
        set load [$term getInst]
        set master [$load getMaster]
        if {[$master isSequential]} {
          if {[[$term getMTerm] getName] eq "D"} { lappend seconds $load }
          continue
        }
        set inputs 0
        set outputs {}
        foreach other [$load getITerms] {
          if {[$other isInputSignal]} { incr inputs }
          if {[$other isOutputSignal]} { lappend outputs $other }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend cells $load
          lappend queue [lindex $outputs 0]
        }
      }
    }
    if {[llength $seconds] != 1} {
      error "synchronizer stage [$inst getName] reaches [llength $seconds] flops at D, not one"
    }
    lappend pairs [dict create first $inst second [lindex $seconds 0] cells $cells nets $nets]
  }
  return $pairs
}

proc is_fixed {inst} {
  return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# Side by side: the same row, the second stage's west edge on the first stage's east edge
proc synchronizer_adjacent {pair} {
  set first [[dict get $pair first] getBBox]
  set second [[dict get $pair second] getBBox]
  return [expr {[$first yMin] == [$second yMin] && [$first xMax] == [$second xMin]}]
}

# After global placement: the first stage goes to the nearest free legal site of its row or the
# rows next to it, with room for its second stage on the east, and both are fixed there.
# Taps and other fixed cells are kept clear.
proc place_synchronizers {pairs} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_fixed $inst]} { continue }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set search [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach pair $pairs {
    set first [dict get $pair first]
    set second [dict get $pair second]
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    lassign [$first getLocation] x y

    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dy [expr {abs([$box yMin] - $y)}]
      if {$dy <= $search && [$box xMax] - [$box xMin] >= $width} {
        lappend rows [list $dy $row]
      }
    }
    set best {}
    foreach item [lsort -integer -index 0 $rows] {
      lassign $item dy row
      if {$best ne {} && $dy >= [lindex $best 0]} { break }
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set stretches {}
      if {[dict exists $taken [$box yMin]]} { set stretches [dict get $taken [$box yMin]] }
      set nearest [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
      set found 0
      for {set step 0} {!$found && $step * $site <= $search} {incr step} {
        foreach start [list [expr {$nearest + $step * $site}] [expr {$nearest - $step * $site}]] {
          if {$start < [$box xMin] || $start + $width > [$box xMax]} { continue }
          set clear 1
          foreach stretch $stretches {
            if {$start < [lindex $stretch 1] && $start + $width > [lindex $stretch 0]} { set clear 0 }
          }
          if {!$clear} { continue }
          set found 1
          set cost [expr {$dy + abs($start - $x)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $start]
          }
        }
      }
    }
    if {$best eq {}} {
      error "no free site for the synchronizer stages [$first getName] and [$second getName]"
    }

    lassign $best cost row start
    set row_y [[$row getBBox] yMin]
    set east [expr {$start + [[$first getMaster] getWidth]}]
    foreach {inst inst_x} [list $first $start $second $east] {
      $inst setOrient [$row getOrient]
      $inst setLocation $inst_x $row_y
      $inst setPlacementStatus FIRM
    }
    dict lappend taken $row_y [list $start [expr {$start + $width}]]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "synchronizer %s and %s fixed at (%.3f, %.3f) um" [$first getName] [$second getName] \
      [expr {double($start) / $units}] [expr {double($row_y) / $units}]]
  }
}

# The nets and cells between the two stages of every pair are dont_touch, so that no repair,
# that of timing-driven global placement included, buffers, resizes or splits them
proc hold_synchronizers {pairs} {
  foreach pair $pairs {
    foreach net [dict get $pair nets] {
      set_dont_touch [get_nets [$net getName]]
    }
    foreach cell [dict get $pair cells] {
      set_dont_touch [get_cells [$cell getName]]
    }
  }
}

# Every stage after placement: as many synchronizers as the settings give, both stages fixed
# side by side, and the nets between them dont_touch
proc keep_synchronizers {} {
  set pairs [synchronizer_pairs]
  if {[llength $pairs] != $::synchronizer_count} {
    error "[llength $pairs] synchronizers found, $::synchronizer_count expected"
  }
  foreach pair $pairs {
    set names "[[dict get $pair first] getName] and [[dict get $pair second] getName]"
    if {![is_fixed [dict get $pair first]] || ![is_fixed [dict get $pair second]]} {
      error "synchronizer stages $names are not both fixed"
    }
    if {![synchronizer_adjacent $pair]} {
      error "synchronizer stages $names are not side by side"
    }
  }
  hold_synchronizers $pairs
  puts "synchronizers: [llength $pairs] fixed side by side, their nets dont_touch"
  return $pairs
}
