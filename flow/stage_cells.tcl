# openroad -no_init -no_splash -exit flow/stage_cells.tcl with STAGE_ODB and STAGE_OUT in the environment.
# One line per instance with signal pins: name, master, class and leakage at FF in pW.
# Leakage uses OpenSTA's default activity, so a stage's figure compares with other
# stages, not with signoff's workload.
set libraries [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {R L SL} {
  foreach path [glob [file join $libraries asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_FF_nldm_*.lib*]] {
    read_liberty $path
  }
}
foreach path [glob -nocomplain [file join $libraries fakeram7_*.lib]] {
  read_liberty $path
}
read_db $env(STAGE_ODB)

set scene [sta::cmd_scene]
set out [open $env(STAGE_OUT) w]
puts $out "instance\tmaster\tclass\tleakage_pw"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set signal 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} { set signal 1; break }
  }
  if {!$signal} continue
  set name [$inst getName]
  if {[string match fakeram* $master]} {
    set class memory
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    set class register
  } elseif {[string match hold* $name]} {
    set class hold
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set class buffer
  } else {
    set class logic
  }
  set cell [sta::find_instance $name]
  set leakage [expr {[lindex [sta::instance_power $cell $scene] 2] * 1e12}]
  puts $out [format "%s\t%s\t%s\t%.4f" $name $master $class $leakage]
}
close $out
