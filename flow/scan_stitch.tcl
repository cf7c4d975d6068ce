# Scan stitch by location, after a global placement. Sourced by the placement stage.
#
# Chains 0 to 14 take the core_clk flops and chain 15 the fabric_clk flops. Flops are taken clock
# gate by clock gate, each gate's flops along a serpentine and the gates in the serpentine order
# of their centres, so that a hop's two flops share a branch of the tree. Hops between gates needed
# hold buffers on 30% of them (the tree balances gated branches coarsely), hops under one gate on
# 1%. SDFH has QN only, so every stage inverts the data that it shifts.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port of a flop: back through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
      }
      if {[llength $inputs] == 1} { set next [[lindex $inputs 0] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: strips of serpentine_strip um from south to north, west to east in even
# strips and east to west in odd ones
proc serpentine {insts} {
  set strip [expr {round($::serpentine_strip * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $keyed {lindex $item 3}]
}

# Clock gate above a flop, or the clock port for an ungated one
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { return [$gate getName] }
    set input [$gate findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Gate by gate: each gate's flops in serpentine order, the gates in the serpentine order of their
# flops' centre
proc gated_serpentine {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gate $inst] $inst
  }
  set strip [expr {round($::serpentine_strip * $::dbu)}]
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {$sum_y / [llength $members] / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $gate $members]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set order {}
  foreach item $keyed {
    lappend order {*}[serpentine [lindex $item 3]]
  }
  return $order
}

proc is_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# A chain never ends on a synchronizer's first stage, whose output would then reach scan_out
# untimed: the last such flop trades places with the nearest flop before it.
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![is_first_stage [lindex $chain $last]]} { return $chain }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $chain $index]]} {
      set end [lindex $chain $last]
      lset chain $last [lindex $chain $index]
      lset chain $index $end
      return $chain
    }
  }
  error "chain of synchronizer first stages only"
}

# Output port: the netlist drives it from a tie cell, directly or through a buffer. Those cells
# go, and the port takes the last flop's QN.
proc remove_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { return }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan output net [$net getName] is driven by logic ([$inst getName])"
    }
    set source "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set source [$input getNet] }
    }
    odb::dbInst_destroy $inst
    if {$source ne "NULL"} { remove_driver $source }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_driver $old
  }
  $bterm connect $net
}

proc input_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

# Flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    core_clk { lappend core_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default { error "[$inst getName] is clocked from '$root'" }
  }
}

# Each synchronizer's second stage follows its first, so that the first stage's QN reaches no
# flop but its second stage, at D and SI.
set second_stages [dict create]
foreach pair [synchronizer_pairs] {
  dict set second_stages [[dict get $pair first] getName] [dict get $pair second]
}
proc pair_stages {order} {
  set seconds [dict values $::second_stages]
  set paired {}
  foreach inst $order {
    if {$inst in $seconds} { continue }
    lappend paired $inst
    if {[dict exists $::second_stages [$inst getName]]} {
      lappend paired [dict get $::second_stages [$inst getName]]
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "a synchronizer's two stages are on different clocks"
  }
  return $paired
}

# A chain that would end between the two stages of a synchronizer ends instead on the next flop
# outside every synchronizer, which moves forward to that place. The chains keep their lengths.
proc end_outside_pairs {order last} {
  if {![dict exists $::second_stages [[lindex $order $last] getName]]} { return $order }
  set seconds [dict values $::second_stages]
  for {set index [expr {$last + 1}]} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![dict exists $::second_stages [$inst getName]] && $inst ni $seconds} {
      return [linsert [lreplace $order $index $index] $last $inst]
    }
  }
  error "no flop after the synchronizer stage [[lindex $order $last] getName]"
}

# Balanced core chains along the gated serpentine, and the fabric chain
set core_order [pair_stages [gated_serpentine $core_flops]]
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  set core_order [end_outside_pairs $core_order [expr {($chain + 1) * $total / $core_chains - 1}]]
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list $chain core_clk [fix_chain_end [lrange $core_order $first $last]]]
}
lappend chains [list $fabric_chain fabric_clk [fix_chain_end [pair_stages [gated_serpentine $fabric_flops]]]]

set report [open [file join $layout_dir scan_chains.txt] w]
puts $report "# Scan chains in shift order, from scan_in to scan_out. Each chain opens with a line"
puts $report "# 'chain INDEX CLOCK LENGTH' and lists its flop instances, one a line."
puts $report "# Every flop is an SDFH, which drives QN into the next scan input, so a bit shifted"
puts $report "# through n flops leaves inverted n times. Names are hierarchical, without escapes."
set wire_length 0
set gate_hops 0
foreach entry $chains {
  lassign $entry chain clock flops
  set net [input_net "scan_in\[$chain\]"]
  set previous ""
  foreach inst $flops {
    # a synchronizer's dont_touch net takes its second stage's scan input all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm SI] connect $net
    $net setDoNotTouch $held
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $qn connect $net
    }
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[clock_gate $previous] ne [clock_gate $inst]} { incr gate_hops }
    }
    set previous $inst
  }
  drive_port "scan_out\[$chain\]" $net
  puts $report "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $report [string map {\\ {}} [$inst getName]]
  }
  puts "chain $chain: $clock, [llength $flops] flops"
}
close $report
puts [format "scan chains: %d, flop-to-flop wire %.0f um, %d hops between clock gates" [llength $chains] \
  [expr {double($wire_length) / $dbu}] $gate_hops]
