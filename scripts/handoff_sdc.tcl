#!/usr/bin/env tclsh
# Hand-off constraints of one mode and corner, standing alone
#
# The mode file is read command by command. Each file that it sources is written in its place and
# the sign-off helper is left out. Each at_mean_arrival becomes a pair of virtual clocks whose
# latencies are the arrivals of the register that the final layout resolved it to at this corner,
# so that the file names ports and clocks alone. With -model the budgets keep that register as
# their reference pin, and the port drivers and the derates are left out, for the timing models.

proc usage {} {
  puts stderr "usage: handoff_sdc.tcl -mode SDC -arrivals FILE -helper PATH -output SDC -header TEXT ?-model?"
  exit 2
}

set options [dict create -model 0]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set key [lindex $argv $index]
  switch -- $key {
    -model { dict set options -model 1 }
    -mode - -arrivals - -helper - -output - -header {
      incr index
      if {$index >= [llength $argv]} { usage }
      dict set options $key [lindex $argv $index]
    }
    default { usage }
  }
}
foreach key {-mode -arrivals -helper -output -header} {
  if {![dict exists $options $key]} { usage }
}
set model [dict get $options -model]
set helper [file normalize [dict get $options -helper]]
set root [pwd]

# Reference registers: one line a clock, "clock pin mean_ps midway_ps early_ps late_ps"
set references [dict create]
set arrivals [open [dict get $options -arrivals]]
foreach line [split [read $arrivals] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} { continue }
  if {[catch {llength $line} count] || $count != 6} {
    error "[dict get $options -arrivals]: a line that is not a clock, a pin and four arrivals: $line"
  }
  lassign $line clock pin mean at early late
  dict set references $clock [dict create pin $pin mean $mean at $at early $early late $late]
}
close $arrivals

# Commands run in a scratch interpreter, so that variables and file names resolve as in the timer.
# Any other command there returns nothing.
interp create scratch
interp eval scratch {
  set ::script_stack {}
  rename info tcl_info
  proc info {option args} {
    if {$option eq "script" && [llength $::script_stack] > 0} {
      return [lindex $::script_stack end]
    }
    uplevel 1 [list tcl_info $option {*}$args]
  }
  proc unknown {args} { return "" }

  # clock periods and uncertainties, for the virtual clocks
  set ::clock_settings [dict create]
  proc get_clocks {names} { return $names }
  proc create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    dict set ::clock_settings $name period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  }
  proc set_clock_uncertainty {side value clocks} {
    foreach clock $clocks {
      dict set ::clock_settings $clock [string trimleft $side -] $value
    }
  }
}

set pieces {}
set edges [dict create]
set virtual_clocks_noted 0
set skipped_drivers 0
set skipped_derates 0
set resolved {}

proc relative {path} {
  set path [file normalize $path]
  if {[string first "$::root/" $path] == 0} {
    return [string range $path [string length "$::root/"] end]
  }
  error "$path lies outside the project"
}

proc expand {path depth} {
  if {$depth > 8} {
    error "$path: sources nest too deep"
  }
  if {![file isfile $path]} {
    error "$path is missing"
  }
  lappend ::pieces [relative $path]
  interp eval scratch [list lappend ::script_stack [file normalize $path]]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    lappend lines {*}[rewrite $command $path $depth]
    set command ""
  }
  if {[string trim $command] ne ""} {
    error "$path ends inside a command"
  }
  interp eval scratch {set ::script_stack [lrange $::script_stack 0 end-1]}
  return $lines
}

proc reference_pin {variable clock} {
  set pin [dict get $::references $clock pin]
  set mean [dict get $::references $clock mean]
  set at [dict get $::references $clock at]
  interp eval scratch [list set $variable [list -clock $clock]]
  return [list \
    "# $clock counts from $pin, [format %.2f $at] ps against a mean of [format %.2f $mean] ps" \
    "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]
}

# Virtual clocks of one real clock, with the reference register's arrivals as latencies
proc virtual_clocks {path variable clock} {
  set settings [interp eval scratch {set ::clock_settings}]
  foreach key {period setup hold} {
    if {![dict exists $settings $clock $key]} {
      error "$path: $clock has no $key before its mean arrival is asked for"
    }
  }
  set early [dict get $::references $clock early]
  set late [dict get $::references $clock late]
  set launch ${clock}_launch
  set capture ${clock}_capture
  dict set ::edges $variable [dict create input $launch output $capture]
  interp eval scratch [list set $variable [list -clock $launch]]
  set lines [list \
    "# $clock: reference register's clock pin at [format %.3f $early] ps early and [format %.3f $late] ps\
late, registers' mean [format %.3f [dict get $::references $clock mean]] ps" \
    "create_clock -name $launch -period [dict get $settings $clock period]" \
    "set_clock_latency -source -early $early \[get_clocks $launch\]" \
    "set_clock_latency -source -late $late \[get_clocks $launch\]" \
    "create_clock -name $capture -period [dict get $settings $clock period]" \
    "set_clock_latency -source -early $late \[get_clocks $capture\]" \
    "set_clock_latency -source -late $early \[get_clocks $capture\]" \
    "set_clock_uncertainty -setup [dict get $settings $clock setup] \[get_clocks {$launch $capture}\]" \
    "set_clock_uncertainty -hold [dict get $settings $clock hold] \[get_clocks {$launch $capture}\]"]
  if {!$::virtual_clocks_noted} {
    set ::virtual_clocks_noted 1
    set lines [list \
      "# Each budget counts from a virtual clock of its clock's period: CLOCK_launch for inputs and" \
      "# CLOCK_capture for outputs. Their latencies are the arrivals of the register nearest the mean" \
      "# clock arrival. They are source latencies, which count whether or not the timer propagates the" \
      "# clock. Sign-off counts an output's setup check from that register's late arrival and its hold" \
      "# check from the early one, and a timer takes a capture clock's early latency for setup and its" \
      "# late one for hold, so the capture clock holds the two swapped." {*}$lines]
  }
  return $lines
}

proc rewrite {command path depth} {
  set words [string trim $command]
  if {$words eq "" || [string index $words 0] eq "#"} {
    return [list $command]
  }

  # sourced files in place, the sign-off helper left out
  if {[regexp {^source\s+(.+)$} $words -> argument]} {
    set target [file normalize [interp eval scratch [list subst $argument]]]
    if {$target eq $::helper} {
      return {}
    }
    return [list "# from [relative $target]" {*}[expand $target [expr {$depth + 1}]]]
  }

  # the mean clock arrival as resolved on the final layout
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock]} {
    if {![dict exists $::references $clock]} {
      error "$path: no reference register was resolved for $clock"
    }
    lappend ::resolved $clock
    if {$::model} {
      return [reference_pin $variable $clock]
    }
    return [virtual_clocks $path $variable $clock]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $words]} {
    error "$path: a mean-arrival helper call of a form this generator does not resolve: $words"
  }

  # port budgets against the virtual clocks
  if {!$::model && [regexp {\{\*\}\$(\w+)} $words -> variable] && [dict exists $::edges $variable]} {
    if {![regexp {^set_(input|output)_delay\s} $words -> direction]} {
      error "$path: the mean arrival serves a command other than a port delay: $words"
    }
    set clock [dict get $::edges $variable $direction]
    set command [string map [list "\{*\}\$$variable" "-clock $clock"] $command]
    interp eval scratch $command
    return [list $command]
  }

  # file names serve only the sources
  if {[regexp {^set\s+\w+\s+\[file\s} $words]} {
    interp eval scratch $command
    return {}
  }

  if {$::model && [regexp {^set_driving_cell\s} $words]} {
    incr ::skipped_drivers
    return {}
  }
  if {$::model && [regexp {^set_timing_derate\s} $words]} {
    incr ::skipped_derates
    return {}
  }
  if {[regexp {/(work|var|opt|tmp|home|root)/} $words]} {
    error "$path: names a path of the build machine: $words"
  }
  interp eval scratch $command
  return [list $command]
}

set body [expand [file normalize [dict get $options -mode]] 0]
if {[llength $resolved] == 0} {
  error "[dict get $options -mode]: no port budget counts from the mean clock arrival"
}
if {$model && ($skipped_drivers == 0 || $skipped_derates == 0)} {
  error "the mode set $skipped_drivers driving cells and $skipped_derates derates: the constraints have changed"
}

# The helper propagated the clocks when it found the registers' arrivals.
set output [open [dict get $options -output] w]
puts $output "# [dict get $options -header]"
puts $output "# Written by scripts/handoff_sdc.tcl from [join $pieces {, }]"
if {$model} {
  puts $output "# Port drivers ($skipped_drivers) and derates ($skipped_derates) are left out for the timing model."
}
puts $output ""
set blank 1
foreach line $body {
  if {[string trim $line] eq ""} {
    if {$blank} { continue }
    set blank 1
  } else {
    set blank 0
  }
  puts $output $line
}
puts $output ""
puts $output "set_propagated_clock \[get_clocks {[lsort -unique $resolved]}\]"
close $output
