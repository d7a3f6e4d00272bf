set merged_loads 33
source [file join $case_dir .. fanout_32 case.tcl]
