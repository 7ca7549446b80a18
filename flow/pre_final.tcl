# Final stage

source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]
