package ifneeded tympanum 1.0 [list source [file join $dir tympanum.tcl]]
