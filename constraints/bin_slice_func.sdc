# Functional mode holds the flops on their data input and the clock gates on their enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bin_slice.sdc]
