# Functional mode of the floorplan revision, from the base's pieces

set constraints_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints]

set core_period 1176
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir derates.sdc]

# The request outputs take 647 ps outside the block, for the way to the L2 request queue, and
# pf_credit keeps its 530 ps at the new pin.
set train_input_delay 612
set train_output_delay 470
set side_input_delay 530
set request_output_delay 647
set ahb_delay 1000
set scan_input_delay 530
set scan_output_delay 470
set input_hold_delay 0
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir asynchronous.sdc]
