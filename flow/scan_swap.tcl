# Scan swap: every DFFHQN becomes the kit's SDFH scan flop, and every clock gate takes scan_en

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical_views
read_stage 2_1_pdn

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Both flops store D and drive QN only, so the swap keeps every register's polarity. The new
# instance takes the old name, which the equivalence check and the chains refer to.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# Clock gate test enables
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} { continue }
  set term [$inst findITerm SE]
  set net [$term getNet]
  if {$net ne "NULL" && $net ne $scan_en} {
    dict set old_nets [$net getName] $net
    $term disconnect
  }
  $term connect $scan_en
  incr gates
}

# Tie cells left without loads go
foreach net [dict values $old_nets] {
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

global_connect

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr remaining }
}
puts "scan flops: $swapped, clock gates on scan_en: $gates, plain flops left: $remaining"
if {$remaining > 0} {
  error "$remaining flip-flops have no scan twin"
}

save_stage 2_2_scan_swap
