# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps with the block pins on M9

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical_views
read_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAM grid: denser M5 straps over the macros, on their M4 supply stripes and up to the core M6,
# and denser still over the macros of the highest power density
set sram_masters {}
foreach master $macro_masters {
  if {[lsearch -exact $dense_grid_masters $master] < 0} { lappend sram_masters $master }
}
define_pdn_grid -name sram -macro -cells $sram_masters -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
if {[llength $dense_grid_masters]} {
  define_pdn_grid -name dense -macro -cells $dense_grid_masters -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid dense -layer M5 -width $m5_width -spacing $m5_spacing -pitch $dense_m5_pitch -offset $sram_m5_offset
  add_pdn_connect -grid dense -layers {M4 M5}
  add_pdn_connect -grid dense -layers {M5 M6}
}

# M6 joins M8 by via stacks of our own, added after pdngen. The generator makes one stack over
# the whole overlap of an M6 strap and the M8 strap above it, whose M7 landing breaks the 640 nm
# limit on the horizontal width of M7, and it drops every stack that meets a band.
pdngen

# M8 of both nets over the whole core width. The generator ends each M8 strap at its net's last M9
# strap, which leaves one net without M8 over the first or last 6 to 12 um of the core, so each
# strap is drawn on to the core's edges.
if {$m8_to_core_edge} {
  set core [$block getCoreArea]
  set m8_layer [$tech findLayer M8]
  foreach name {VDD VSS} {
    set extensions {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8_layer} { continue }
        if {[$shape xMin] > [$core xMin]} {
          lappend extensions [list $swire [$core xMin] [$shape yMin] [$shape xMin] [$shape yMax]]
        }
        if {[$shape xMax] < [$core xMax]} {
          lappend extensions [list $swire [$shape xMax] [$shape yMin] [$core xMax] [$shape yMax]]
        }
      }
    }
    foreach item $extensions {
      lassign $item swire x0 y0 x1 y1
      odb::dbSBox_create $swire $m8_layer $x0 $y0 $x1 $y1 STRIPE
    }
    puts "M8 straps of $name drawn on to the core's edges: [llength $extensions]"
  }
}

# A narrow M9 strap of the second net at each end of the core, where the wide pairs leave that net
# its nearest M9 6 um or more farther in than the first one. A bump that stands partly off the die
# then reaches both nets alike. The strap has M8 under it and a cut array to each M8 strap of its net.
proc m9_box {net side} {
  set found ""
  foreach swire [[$::block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} { continue }
      if {$found eq "" || ($side eq "west" && [$shape xMin] < [lindex $found 0])
          || ($side eq "east" && [$shape xMax] > [lindex $found 2])} {
        set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}
set edge_straps 0
if {$m9_edge_width > 0} {
  set die [$block getDieArea]
  set m8_layer [$tech findLayer M8]
  set m9_layer [$tech findLayer M9]
  set width [dbu $m9_edge_width]
  set gap [dbu $m9_spacing]
  set cut [dbu 0.04]
  set cut_pitch [dbu $cut_pitch_m8_m9]
  foreach side {west east} {
    set nets {}
    foreach name {VDD VSS} { lappend nets [list $name [m9_box $name $side]] }
    set nets [lsort -command [list apply {{side a b} {
      set ax [expr {$side eq "west" ? [lindex $a 1 0] : -[lindex $a 1 2]}]
      set bx [expr {$side eq "west" ? [lindex $b 1 0] : -[lindex $b 1 2]}]
      expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
    }} $side] $nets]
    lassign [lindex $nets 0] first first_box
    lassign [lindex $nets 1] second second_box
    if {$side eq "west"} {
      set x0 [expr {[lindex $first_box 0] - $gap - $width}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$die xMin] + [dbu 1.0]} { continue }
    } else {
      set x1 [expr {[lindex $first_box 2] + $gap + $width}]
      set x0 [expr {$x1 - $width}]
      if {$x1 > [$die xMax] - [dbu 1.0]} { continue }
    }
    set y0 [lindex $second_box 1]
    set y1 [lindex $second_box 3]
    set net [$block findNet $second]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m9_layer $x0 $y0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $m9_layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    set m8_rows {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8_layer} { continue }
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1} { continue }
        lappend m8_rows [list [$shape yMin] [$shape yMax]]
      }
    }
    foreach row [lsort -unique $m8_rows] {
      lassign $row v0 v1
      odb::dbSBox_create $swire $m8_layer $x0 $v0 $x1 $v1 STRIPE
      set columns [expr {($x1 - $x0 - $cut) / $cut_pitch + 1}]
      set rows [expr {($v1 - $v0 - $cut) / $cut_pitch + 1}]
      set left [expr {($x0 + $x1) / 2 - (($columns - 1) * $cut_pitch + $cut) / 2}]
      set bottom [expr {($v0 + $v1) / 2 - (($rows - 1) * $cut_pitch + $cut) / 2}]
      set cuts {}
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          set cx [expr {$left + $i * $cut_pitch}]
          set cy [expr {$bottom + $j * $cut_pitch}]
          lappend cuts [list $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]]
        }
      }
      set name "grid_edge_v8_${side}_$v0"
      set via [odb::dbVia_create $block $name]
      odb::dbBox_create $via $m8_layer $x0 $v0 $x1 $v1
      foreach box $cuts { odb::dbBox_create $via [$tech findLayer V8] {*}$box }
      odb::dbBox_create $via $m9_layer $x0 $v0 $x1 $v1
      odb::dbSBox_create $swire $via 0 0 STRIPE
    }
    incr edge_straps
    puts [format "M9 edge strap of %s at the %s end: x %.3f to %.3f um" $second $side \
      [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
  }
}

# M6 over the densest macros: a strap of each net under every M8 strap of that net across the
# macro and its halo, with vias from the macro's M5 straps. The core's M6 pitch leaves the current
# of a register file to run up to 6 um along thin M5 to the nearest M6, and through few V5 cuts.
set m5_layer [$tech findLayer M5]
set m6_layer [$tech findLayer M6]
set m8_layer [$tech findLayer M8]
set via56 ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
    set via56 $via
    break
  }
}
set dense_half [expr {[dbu $m6_width] / 2}]
set dense_shift [dbu [expr {$m8_offset + $m8_width / 2 - $m6_offset - $m6_width / 2}]]
set dense_straps 0
set dense_vias 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $dense_grid_masters [[$inst getMaster] getName]] < 0} { continue }
  if {$via56 eq ""} { error "no M5 to M6 via to copy for the dense M6 straps" }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [dbu $macro_halo]}]
  set x1 [expr {[$box xMax] + [dbu $macro_halo]}]
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set m5_x {}
    set m6_y {}
    set m8_y {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} { continue }
        set layer [$shape getTechLayer]
        if {$layer eq $m5_layer && [$shape xMax] > $x0 && [$shape xMin] < $x1
            && [$shape getDX] == [dbu $m5_width]} {
          lappend m5_x [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
        }
        if {$layer eq $m6_layer && [$shape xMax] > $x0 && [$shape xMin] < $x1} {
          lappend m6_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        if {$layer eq $m8_layer && [$shape xMin] < $x1 && [$shape xMax] > $x0} {
          lappend m8_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
    foreach y [lsort -unique -integer $m8_y] {
      set centre [expr {$y - $dense_shift}]
      if {$centre < [$box yMin] || $centre > [$box yMax]} { continue }
      set taken 0
      foreach other $m6_y {
        if {abs($other - $centre) < [dbu 2.0]} { set taken 1 }
      }
      if {$taken} { continue }
      odb::dbSBox_create $swire $m6_layer $x0 [expr {$centre - $dense_half}] $x1 [expr {$centre + $dense_half}] STRIPE
      set columns {}
      foreach strap $m5_x {
        lassign $strap x bottom top
        if {$bottom <= $centre - $dense_half && $top >= $centre + $dense_half} { lappend columns $x }
      }
      # a strap with no via down to M5 would carry no current
      if {[llength $columns] == 0} {
        error "dense M6 strap of $name at y [expr {double($centre) / $dbu}] over [$inst getName] crosses no M5 strap"
      }
      foreach x [lsort -unique -integer $columns] {
        odb::dbSBox_create $swire $via56 $x $centre STRIPE
      }
      incr dense_straps
      incr dense_vias [llength [lsort -unique -integer $columns]]
    }
  }
}
puts "dense M6 straps over [llength $dense_grid_masters] macro kinds: $dense_straps, with $dense_vias vias from M5"

# M6 to M8 stacks: bar cuts on V6 and a 4 by 4 array on V7, on a square M7 landing as wide as the
# M6 strap, at a fixed pitch along each overlap and clear of the M7 bands
proc make_via {name layers boxes} {
  set via [odb::dbVia_create [ord::get_db_block] $name]
  foreach layer $layers box_list $boxes {
    foreach box $box_list {
      odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] {*}$box
    }
  }
  return $via
}
set half [expr {[dbu $m6_width] / 2}]
set cut_half [dbu 0.016]
set landing [list [list -$half -$half $half $half]]
set bars {}
set cuts {}
foreach row {-1.5 -0.5 0.5 1.5} {
  set y [expr {round($row * [dbu $v6_row_pitch])}]
  lappend bars [list -$half [expr {$y - $cut_half}] $half [expr {$y + $cut_half}]]
  set y [expr {round($row * [dbu $v7_cut_pitch])}]
  foreach column {-1.5 -0.5 0.5 1.5} {
    set x [expr {round($column * [dbu $v7_cut_pitch])}]
    lappend cuts [list [expr {$x - $cut_half}] [expr {$y - $cut_half}] [expr {$x + $cut_half}] [expr {$y + $cut_half}]]
  }
}
set via6 [make_via grid_stack_v6 {M6 V6 M7} [list $landing $bars $landing]]
set via7 [make_via grid_stack_v7 {M7 V7 M8} [list $landing $cuts $landing]]

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend keepouts [list [expr {[$box xMin] - $half - [dbu $stack_band_margin]}] \
      [expr {[$box xMax] + $half + [dbu $stack_band_margin]}]]
  }
}
set stack_pitch [dbu $m7_stack_pitch]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps_m6 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} { continue }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape getTechLayer] eq $m6 && [$shape getDY] == 2 * $half} { lappend straps_m6 $box }
      if {[$shape getTechLayer] eq $m8} { lappend straps_m8 $box }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set stacks 0
  foreach lower $straps_m6 {
    lassign $lower x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach upper $straps_m8 {
      lassign $upper u0 v0 u1 v1
      if {$v0 > $y0 || $v1 < $y1 || $u1 <= $x0 || $u0 >= $x1} { continue }
      set low [expr {max($x0, $u0) + $half}]
      set high [expr {min($x1, $u1) - $half}]
      # On one pitch from the die origin, so that the stacks of both nets stand in the same columns
      for {set x [expr {(($low + $stack_pitch - 1) / $stack_pitch) * $stack_pitch}]} {$x <= $high} {incr x $stack_pitch} {
        set clear 1
        foreach keepout $keepouts {
          if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
            set clear 0
            break
          }
        }
        if {!$clear} { continue }
        odb::dbSBox_create $swire $via6 $x $y STRIPE
        odb::dbSBox_create $swire $via7 $x $y STRIPE
        incr stacks
      }
    }
  }
  puts "grid stacks from M6 to M8 on $name: $stacks"
  if {$stacks == 0} {
    error "$name has no via stack from M6 to M8"
  }
}

# Every macro's supply stripes must take vias from the M5 straps, and each net must be whole
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [via_layers $shape] eq {M4 M5}
            && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] $name has no via to the grid"
    }
  }
}
check_supplies

# Grid vias through M7 stand only between the reserved bands, on M7 landings at most 640 nm wide
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set in_band 0
set too_wide 0
set via_count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [lsearch [via_layers $shape] M7] < 0} { continue }
      incr via_count
      foreach box [$shape getViaBoxes] {
        if {[$box getTechLayer] eq $m7 && [$box getDX] > [dbu 0.64]} {
          incr too_wide
          break
        }
      }
      foreach band $bands {
        if {[$shape xMax] > [lindex $band 0] && [$shape xMin] < [lindex $band 1]} {
          incr in_band
          break
        }
      }
    }
  }
}
puts "grid vias on M7: $via_count, in the reserved bands: $in_band, with M7 over 640 nm wide: $too_wide"
if {$in_band > 0} {
  error "$in_band grid vias stand in the reserved M7 bands"
}
if {$too_wide > 0} {
  error "$too_wide grid vias have an M7 landing wider than the deck's 640 nm"
}

save_stage 2_1_pdn
