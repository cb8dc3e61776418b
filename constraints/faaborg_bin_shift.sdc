set scan_shift 1
set core_period 10000

source [file join [file dirname [info script]] faaborg_bin.sdc]
