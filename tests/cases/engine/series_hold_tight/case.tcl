source [file join $case_dir .. series_hold case.tcl]
set netlist ../series_hold/design.v
