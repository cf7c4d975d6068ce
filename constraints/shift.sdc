# Scan shift mode for sign-off

set constraints_dir [file dirname [file normalize [info script]]]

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

source [file join $constraints_dir asynchronous.sdc]
