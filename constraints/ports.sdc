# Port drivers, loads and delays, with the budgets in ps from the mode file

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# hold side of the input budgets, 0 in the sign-off modes

# training
set train_inputs [get_ports {train_valid train_data[*]}]
set_input_delay {*}$core_edge -max $train_input_delay $train_inputs
set_input_delay {*}$core_edge -min $input_hold_delay $train_inputs
set_output_delay {*}$core_edge -max $train_output_delay [get_ports train_ready]
set_output_delay {*}$core_edge -min 0 [get_ports train_ready]

# feedback and credit return
set side_inputs [get_ports {fb_valid fb_data[*] pf_credit}]
set_input_delay {*}$core_edge -max $side_input_delay $side_inputs
set_input_delay {*}$core_edge -min $input_hold_delay $side_inputs

# prefetch request
set request_outputs [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$core_edge -max $request_output_delay $request_outputs
set_output_delay {*}$core_edge -min 0 $request_outputs

# AHB-Lite
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_edge -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_edge -min $input_hold_delay $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan chains: 0 to 14 in the core domain, 15 in the fabric domain
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_edge -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_edge -min $input_hold_delay $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

set_input_delay {*}$fabric_edge -max $scan_input_delay [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min $input_hold_delay [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max $scan_output_delay [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]
