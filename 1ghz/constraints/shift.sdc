# Scan shift mode of the 1 GHz grade for sign-off, the same as the 850 MHz levels' but for the
# crossing bounds

set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file join [file dirname [file dirname $grade_dir]] constraints]

set core_period 10000
set fabric_period 10000
source [file join $constraints_dir clocks.sdc]

# Every flip-flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir derates.sdc]

set train_input_delay 3000
set train_output_delay 3000
set side_input_delay 3000
set request_output_delay 3000
set ahb_delay 3000
set scan_input_delay 3000
set scan_output_delay 3000
set input_hold_delay 0
source [file join $constraints_dir ports.sdc]

source [file join $grade_dir asynchronous.sdc]
