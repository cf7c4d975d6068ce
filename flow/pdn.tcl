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

# SRAM grid: denser M5 straps over the macros, on their M4 supply stripes and up to the core M6
define_pdn_grid -name sram -macro -cells $macro_masters -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M6 joins M8 by via stacks of our own, added after pdngen. The generator makes one stack over
# the whole overlap of an M6 strap and the M8 strap above it, whose M7 landing breaks the 640 nm
# limit on the horizontal width of M7, and it drops every stack that meets a band.
pdngen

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
