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
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir asynchronous.sdc]

# scan_en is static in each sign-off mode, where case analysis holds it. Here it is bounded, with
# the scan enable tree allowed 5 ns of the 10 ns shift cycle after the 3 ns tester budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
