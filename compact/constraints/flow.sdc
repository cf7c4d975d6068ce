# Synthesis and layout of the compact derivative: the floorplan revision's clocks and budgets with
# scan_en left free, so that repair sees the shift paths through the scan inputs as well

set compact_dir [file dirname [file dirname [file normalize [info script]]]]
set constraints_dir [file join [file dirname $compact_dir] constraints]

set core_period 1176
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

source [file join $constraints_dir derates.sdc]

# The request outputs take 647 ps outside the block, as in the floorplan revision.
set train_input_delay 612
set train_output_delay 470
set side_input_delay 530
set request_output_delay 647
set ahb_delay 1000
set scan_input_delay 530
set scan_output_delay 470

# Inputs are repaired for hold against 20 ps less than the sign-off modes give them, as in the
# other levels, for the offset between the layout's estimate and sign-off's extraction.
set input_hold_delay -20
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir asynchronous.sdc]

# Reset and scan enable pins, as in the other levels
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports fabric_rst_n]
set_input_delay {*}$core_edge 3000 [get_ports scan_en]
set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
