source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] slvt_limit.tcl]
