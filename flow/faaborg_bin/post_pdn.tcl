source [file join $::env(COMMON_DIR) m6_reserve.tcl]
