set repo [file normalize [file join [file dirname [info script]] .. ..]]
set tiny_cases [file join $repo tests cases tiny]
set tiny_results [file join $repo build tcl tiny results asap7 tiny base]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc tiny_libraries {pvt} {
  global lib_dir
  set files {}
  foreach vt {L R SL} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib
  }
  return $files
}

set tiny_options [list -odb $tiny_results/6_final.odb -verilog $tiny_results/6_final.v \
  -mode [list func $tiny_cases/func.sdc] -mode [list lowrate $tiny_cases/lowrate.sdc] \
  -corner [list slow slow {*}[tiny_libraries SS]] -corner [list fast fast {*}[tiny_libraries FF]] \
  -platform_dir $platform_dir -threads 5]
