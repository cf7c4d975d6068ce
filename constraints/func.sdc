# Functional mode for sign-off

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 1176
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir derates.sdc]

# The training inputs take 612 ps, the budget of the next floorplan revision, which is tighter
# than today's 530 ps, so that the revision needs no change of the base design.
set train_input_delay 612
set train_output_delay 470
set side_input_delay 530
set request_output_delay 470
set ahb_delay 1000
set scan_input_delay 530
set scan_output_delay 470
set input_hold_delay 0
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir asynchronous.sdc]
