# The base's routed layout timed with the revision's constraints, as round 0 of the revision

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_routed $::env(ECO_INPUT)
extract_routed round_0

write_timing_report [file join $reports round_0_timing.txt]
write_port_report [file join $reports round_0_ports.txt] ""
