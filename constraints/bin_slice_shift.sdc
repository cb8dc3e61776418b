set core_period 10000

# Shift mode holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bin_slice.sdc]
