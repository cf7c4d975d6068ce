# Functional mode of the 1 GHz grade for sign-off

set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file join [file dirname [file dirname $grade_dir]] constraints]

set core_period 1000
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir derates.sdc]

set train_input_delay 520
set train_output_delay 400
set side_input_delay 451
set request_output_delay 550
set ahb_delay 1000
set scan_input_delay 451
set scan_output_delay 400
set input_hold_delay 0
source [file join $constraints_dir ports.sdc]

source [file join $grade_dir asynchronous.sdc]
