# Synthesis and layout of the 1 GHz grade: functional clocks and budgets with scan_en left free, so
# that repair sees the shift paths through the scan inputs as well as the functional ones

set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file join [file dirname [file dirname $grade_dir]] constraints]

set core_period 1000
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

source [file join $constraints_dir derates.sdc]

# Each core_clk budget keeps its share of the period of the floorplan revision.
set train_input_delay 520
set train_output_delay 400
set side_input_delay 451
set request_output_delay 550
set ahb_delay 1000
set scan_input_delay 451
set scan_output_delay 400

# Inputs are repaired for hold against 20 ps less than the sign-off modes give them, as in the
# 850 MHz levels, for the offset between the layout's estimate and sign-off's extraction.
set input_hold_delay -20
source [file join $constraints_dir ports.sdc]

source [file join $grade_dir asynchronous.sdc]

# Reset and scan enable pins, as in the 850 MHz levels: the resets take 0, so that their bound of
# one period covers the route inside the block alone, and scan_en takes the 3 ns tester budget with
# a bound of 8 ns, since it changes only between shift and capture.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports fabric_rst_n]
set_input_delay {*}$core_edge 3000 [get_ports scan_en]
set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
