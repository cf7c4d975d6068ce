# Scan shift mode of the floorplan revision, the same as the base's

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints shift.sdc]
