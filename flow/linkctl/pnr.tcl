# The ORFS stage scripts from LINKCTL_FROM to LINKCTL_UNTIL, in one OpenROAD session. With
# both corners of all three flavours loaded, each stage of its own would spend about 19 s
# reading Liberty. run.sh starts global route in a session of its own.
set ::env(KEEP_VARS) 1
set results $::env(RESULTS_DIR)

set stages {
  synth     {synth_odb}
  floorplan {floorplan macro_place tapcell pdn}
  place     {global_place_skip_io io_placement global_place resize detail_place}
  cts       {cts}
  grt       {global_route}
  route     {detail_route fillcell}
  finish    {density_fill final_report}
}

# Stage results under the names that ORFS's own make rules copy them to
set copies {
  floorplan {2_4_floorplan_pdn.odb 2_floorplan.odb 2_1_floorplan.sdc 2_floorplan.sdc}
  place     {3_5_place_dp.odb 3_place.odb 2_floorplan.sdc 3_place.sdc}
  cts       {4_1_cts.odb 4_cts.odb}
  route     {5_3_fillcell.odb 5_route.odb 5_1_grt.sdc 5_route.sdc}
  finish    {5_route.sdc 6_1_fill.sdc 5_route.sdc 6_final.sdc}
}

set from [expr {[info exists ::env(LINKCTL_FROM)] ? $::env(LINKCTL_FROM) : "synth"}]
if { ![dict exists $stages $from] } {
  error "LINKCTL_FROM is $from, not one of [dict keys $stages]"
}

set until [expr {[info exists ::env(LINKCTL_UNTIL)] ? $::env(LINKCTL_UNTIL) : "finish"}]
# ORFS stage scripts set their own globals (block among them), so the tag has a name of its own.
set log_tag [expr {[info exists ::env(LINKCTL_BLOCK)] ? $::env(LINKCTL_BLOCK) : "linkctl"}]

set started 0
foreach {stage scripts} $stages {
  if { $stage eq $from } {
    set started 1
  }
  if { !$started } {
    continue
  }
  set begin [clock milliseconds]
  foreach script $scripts {
    source $::env(SCRIPTS_DIR)/$script.tcl
  }
  if { [dict exists $copies $stage] } {
    foreach {source target} [dict get $copies $stage] {
      file copy -force $results/$source $results/$target
    }
  }
  if { [info exists ::env(LINKCTL_KEY_FOLDER)] } {
    set key_file [open $::env(LINKCTL_KEY_FOLDER)/$stage w]
    puts $key_file [dict get $::env(LINKCTL_KEYS) $stage]
    close $key_file
  }
  puts [format "%s: stage %s took %.1f s" $log_tag $stage [expr {([clock milliseconds] - $begin) / 1000.0}]]
  if { $stage eq $until } {
    break
  }
}
