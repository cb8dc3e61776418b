set scan_shift 0

source [file join [file dirname [info script]] faaborg_bin.sdc]
