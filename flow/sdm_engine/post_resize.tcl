source [file join [file dirname [info script]] .. evacuate.tcl]
global_connect
