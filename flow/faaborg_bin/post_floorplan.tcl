source [file join $::env(COMMON_DIR) scan_swap.tcl]
