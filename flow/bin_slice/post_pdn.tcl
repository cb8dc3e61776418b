source [file join $::env(COMMON_DIR) m6_supply.tcl]
source [file join $::env(COMMON_DIR) m6_reserve.tcl]
