foreach name {SCRIPTS_DIR RCX_ODB RCX_SPEF RCX_RULES} {
    if {![info exists ::env($name)]} { error "rcx.tcl runs under the start's ORFS configuration (make run), with $name set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
set started [clock milliseconds]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RCX_ODB)

# The rules hold no via resistance. setRC.tcl gives the cut layers theirs, in the Liberty's units.
source $::env(PLATFORM_DIR)/setRC.tcl
puts "rcx: V1 [[[ord::get_db_tech] findLayer V1] getResistance] ohm"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF).partial
file rename -force $::env(RCX_SPEF).partial $::env(RCX_SPEF)
puts [format "rcx: wall %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
