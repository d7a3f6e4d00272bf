# EXPORT FOLDER
# spefs maps each corner to a SPEF of odb, or is empty, in which case a copy of
# odb is extracted in a process of its own.
proc tympanum::export_folder {state odb spefs folder clock_nets} {
  file mkdir [file join $folder spef] [file join $folder sdc]
  set workers [file join [dict get $state work] workers [string map {" " _} [export_label $folder]]]
  file mkdir $workers
  set corners [dict get $state corners]

  # PARASITICS
  if {![dict size $spefs]} {
    set extracted [file join $workers extracted.spef]
    timed "[export_label $folder] extraction" {
      run_workers $workers [list [extract_job $state $odb $extracted]] 1
    }
    foreach corner $corners {
      dict set spefs [lindex $corner 0] $extracted
    }
  }
  foreach corner $corners {
    set name [lindex $corner 0]
    if {![dict exists $spefs $name]} {
      fail "no SPEF for corner $name"
    }
    file copy -force [dict get $spefs $name] [file join $folder spef $name.spef]
  }
  foreach mode [dict get $state modes] {
    file copy -force [lindex $mode 1] [file join $folder sdc [lindex $mode 0].sdc]
  }

  # DESIGN TABLES
  write_file [file join $workers families.txt] [family_table]
  write_file [file join $workers clock_nets.txt] [join [dict keys $clock_nets] \n]
  set leakage_corner [first_corner $state fast]
  timed "[export_label $folder] design" {
    run_workers $workers [list [dict create name design kind design odb $odb folder $folder \
      liberty [corner_files $state $leakage_corner] families [file join $workers families.txt] \
      clock_nets [file join $workers clock_nets.txt] dont_touch [dict get $state dont_touch]]] 1
  }

  # SCENES
  set jobs {}
  foreach corner $corners {
    lassign $corner corner_name role files
    set first 1
    foreach mode [dict get $state modes] {
      lassign $mode mode_name sdc
      set scene ${mode_name}_$corner_name
      set job [dict create name scene_$scene kind scene odb $odb liberty $files sdc $sdc \
        spef [file join $folder spef $corner_name.spef] scene $scene corner $corner_name folder $folder \
        corner_tables $first masters [file join $folder masters.part]]
      if {$scene eq [dict get $state leakage_scene]} {
        dict set job leakage 1
        dict set job activity [dict get $state activity]
        dict set job activity_scope [dict get $state activity_scope]
        dict set job activity_format [dict get $state activity_format]
      }
      lappend jobs $job
      set first 0
    }
  }
  timed "[export_label $folder] timing" {
    run_workers $workers $jobs [dict get $state threads]
  }

  assemble_folder $state $folder
}

proc tympanum::export_label {folder} {
  if {[file tail $folder] eq "export"} {
    return "[file tail [file dirname $folder]] export"
  }
  file tail $folder
}

proc tympanum::extract_job {state odb spef} {
  set files [corner_files $state [lindex [dict get $state corners] 0 0]]
  set smallest [lindex [lsort -command {apply {{a b} { expr {[file size $a] - [file size $b]} }}} $files] 0]
  dict create name extract kind extract odb $odb rules [dict get $state rcx_rules] \
    platform_dir [dict get $state platform_dir] spef $spef units_liberty $smallest
}

# Each master of the libraries with signal pins and the masters of its family
# that it may take.
proc tympanum::family_table {} {
  set lines {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || ![signal_master $master]} continue
      set name [$master getName]
      if {[liberty_cell $name] eq ""} continue
      lappend lines "$name\t[join [family_masters $name] ,]"
    }
  }
  join $lines \n
}

proc tympanum::assemble_folder {state folder} {
  set header [gets [set channel [open [file join $folder pins.tsv]]]]
  close $channel
  regexp {design=(\S+)} $header -> design
  regexp {netlist=([0-9a-f]+)} $header -> netlist
  set_header $design $netlist

  set library [table_open $folder library.tsv {master corner liberty cell area family vt drive}]
  set libpins [table_open $folder libpins.tsv {master corner pin dir cap_rise cap_fall max_transition max_capacitance}]
  set corners [table_open $folder corners.tsv {corner role kind path}]
  foreach corner [dict get $state corners] {
    lassign $corner name role files
    foreach {channel part} [list $library library_$name.part $libpins libpins_$name.part] {
      puts -nonewline $channel [read_file [file join $folder $part]]
      file delete [file join $folder $part]
    }
    foreach file $files {
      row $corners $name $role liberty $file
    }
    row $corners $name $role spef spef/$name.spef
  }
  close $library
  close $libpins
  close $corners

  set scenes [table_open $folder scenes.tsv {scene mode corner sdc}]
  set names {}
  set figures {}
  foreach corner [dict get $state corners] {
    foreach mode [dict get $state modes] {
      set scene [lindex $mode 0]_[lindex $corner 0]
      row $scenes $scene [lindex $mode 0] [lindex $corner 0] sdc/[lindex $mode 0].sdc
      lappend names $scene
      set part [file join $folder figures_$scene.part]
      dict set figures $scene [read_file $part]
      file delete $part
    }
  }
  close $scenes
  file delete [file join $folder masters.part]
  write_file [file join [file dirname $folder] [file tail $folder].figures] $figures

  set activity [expr {[dict get $state activity] eq "" ? "default" : "file:[dict get $state activity]"}]
  set manifest [table_open $folder manifest.tsv {kind name value}]
  foreach {key value} [list version 1 design $design netlist $netlist scenes [join $names ,] \
                        corners [join [lmap corner [dict get $state corners] { lindex $corner 0 }] ,] \
                        leakage_scene [dict get $state leakage_scene] activity $activity \
                        dont_use [join [dict get $state dont_use] " "] created_by tympanum-pwr] {
    row $manifest meta $key $value
  }
  foreach file [lsort [glob -directory $folder -type f -tails * */*]] {
    if {$file eq "manifest.tsv"} continue
    row $manifest file $file [sha256 [file join $folder $file]]
  }
  close $manifest
}

# Figures of an export: {scene {setup_wns .. hold_wns .. leakage_pw ..}}
proc tympanum::export_figures {folder} {
  read_file [file join [file dirname $folder] [file tail $folder].figures]
}

# EXPORT COMMAND
proc tympanum::export {args} {
  guarded tympanum::export $args {
    set clock_nets [timed check { run_check $state }]
    set folder [file join [dict get $state out] export]
    timed export { export_folder $state [dict get $state odb] [dict get $state spef] $folder $clock_nets }
    report_only $state "export written to $folder"
  }
}
