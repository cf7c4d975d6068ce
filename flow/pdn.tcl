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
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch [list $cut_pitch_m6_m8 $cut_pitch_m6_m8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAM grid: the core M5 straps run over the macros and drop onto their M4 supply stripes
define_pdn_grid -name sram -macro -cells $macro_masters -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# M6 is kept out of the M7 bands while the grid is built, so that the M6 to M8 via stacks, which
# stand where an M6 strap lies under its M8 strap, fall only between the bands. pdngen would
# otherwise drop each whole via array that meets a band.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via_margin [expr {round(0.1 * $dbu)}]
set m6_keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend m6_keepouts [odb::dbObstruction_create $block $m6 \
      [expr {[$box xMin] - $via_margin}] [$box yMin] [expr {[$box xMax] + $via_margin}] [$box yMax]]
  }
}

pdngen

foreach obstruction $m6_keepouts {
  odb::dbObstruction_destroy $obstruction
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

# Grid vias through M7 stand only between the reserved bands
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set in_band 0
set via_count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [lsearch [via_layers $shape] M7] < 0} { continue }
      incr via_count
      foreach band $bands {
        if {[$shape xMax] > [lindex $band 0] && [$shape xMin] < [lindex $band 1]} {
          incr in_band
          break
        }
      }
    }
  }
}
puts "grid vias on M7: $via_count, in the reserved bands: $in_band"
if {$in_band > 0} {
  error "$in_band grid vias stand in the reserved M7 bands"
}

save_stage 2_1_pdn
