source [file join $::env(COMMON_DIR) m6_reserve.tcl]
source [file join $::env(TOP_DIR) m6_columns.tcl]
