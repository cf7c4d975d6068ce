# Synthesis and layout: functional clocks and budgets with scan_en left free, so that repair sees
# the shift paths through the scan inputs as well as the functional ones

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 1176
set fabric_period 2500
source [file join $constraints_dir clocks.sdc]

source [file join $constraints_dir derates.sdc]

set train_input_delay 612
set train_output_delay 470
set side_input_delay 530
set request_output_delay 470
set ahb_delay 1000
set scan_input_delay 530
set scan_output_delay 470

# Inputs are repaired for hold against 20 ps less than the sign-off modes give them. The port
# budgets count from a reference register at the mean clock arrival, and sign-off's extraction
# placed that register 10 ps from where the layout's estimate had it, which left one scan input
# 3 ps short at FF.
set input_hold_delay -20
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir asynchronous.sdc]

# Reset and scan enable pins. Each takes an input delay on the clock of the flops that it reaches
# first, so that the timer starts a path there and its set_max_delay bounds that path. Without one
# their endpoints stay unconstrained. The resets take 0, so that their bound of one period covers
# the route inside the block alone, as it does in the sign-off modes.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports fabric_rst_n]

# scan_en is static in each sign-off mode, where case analysis holds it. Here it takes the 3 ns
# tester budget as its input delay, and the bound of 8 ns leaves the scan enable tree 5 ns of the
# 10 ns shift cycle. It is bounded rather than timed in one core cycle because it changes only
# between shift and capture.
set_input_delay {*}$core_edge 3000 [get_ports scan_en]
set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
