namespace eval tympanum {
  variable root [file dirname [file normalize [info script]]]
}
source [file join $tympanum::root util.tcl]
source [file join $tympanum::root timing.tcl]
source [file join $tympanum::root design.tcl]
source [file join $tympanum::root physical.tcl]

source $::env(TYMPANUM_JOB)
set job $::tympanum_job
set started [clock milliseconds]

proc job {key {fallback ""}} {
  if {[dict exists $::job $key]} {
    return [dict get $::job $key]
  }
  return $fallback
}

proc finish {} {
  puts [format "tympanum: %s wall %.1f s" [job name] [expr {([clock milliseconds] - $::started) / 1000.0}]]
  puts "TYMPANUM DONE"
}

proc run_job {} {
  global job
  switch [job kind] {
    extract {
      # EXTRACTION
      # One Liberty file sets the command units that setRC.tcl is written in.
      if {[job units_liberty] ne ""} {
        read_liberty [job units_liberty]
      }
      read_db [job odb]
      set rc [file join [job platform_dir] setRC.tcl]
      # The rules hold no via resistance, so the platform's setRC.tcl gives the
      # cut layers theirs first, as sign-off does.
      if {[file exists $rc]} {
        source $rc
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [job rules]
      write_spef [job spef].partial
      file rename -force [job spef].partial [job spef]
      finish
    }

    scene {
      # ONE SCENE
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      # The SDC measures port budgets from the clock tree's mean arrival, so
      # the parasitics go in first, and again after it so that the SDC's loads
      # reach the reduced nets. signoff reads them the same way.
      read_spef [job spef]
      tympanum::read_mode_sdc [job sdc]
      read_spef [job spef]
      set coverage {}
      if {[job activity] ne ""} {
        set coverage [tympanum::read_activity [job activity] [job activity_format] [job activity_scope]]
      }
      sta::find_timing
      sta::find_requireds

      set folder [job folder]
      set scene [job scene]
      lassign [tympanum::read_ids $folder] pin_ids net_ids
      set header [gets [set channel [open [file join $folder pins.tsv]]]]
      close $channel
      regexp {design=(\S+)} $header -> design
      regexp {netlist=([0-9a-f]+)} $header -> netlist
      tympanum::set_header $design $netlist
      tympanum::write_timing $folder $scene $pin_ids
      set worst [tympanum::write_checks $folder $scene $pin_ids]
      set violations [tympanum::write_electrical $folder $scene $pin_ids]
      set figures [dict merge [tympanum::scene_figures $scene $worst] $violations]

      if {[job corner_tables 0]} {
        tympanum::write_parasitics $folder [job corner] $net_ids
        tympanum::write_library $folder [job corner] [tympanum::read_file [job masters]]
      }
      if {[job leakage 0]} {
        set standard {}
        foreach row [tympanum::table_read [file join $folder instances.tsv]] {
          set flags [split [dict get $row flags] ,]
          if {"physical" ni $flags && "macro" ni $flags} {
            dict set standard [dict get $row name] 1
          }
        }
        tympanum::write_activity $folder $pin_ids $standard
        dict set figures leakage_pw [tympanum::standard_leakage]
        if {[llength $coverage]} {
          lassign $coverage annotated missing
          puts "tympanum: activity of [job activity]: $annotated pins and ports annotated, [llength $missing] cell inputs left to propagation ([lrange $missing 0 2])"
          dict set figures activity_unannotated [llength $missing]
        }
      }
      tympanum::write_file [file join $folder figures_$scene.part] $figures
      finish
    }

    design {
      # DESIGN TABLES
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      set snapshot [tympanum::snapshot]
      tympanum::set_header [[ord::get_db_block] getName] [tympanum::netlist_hash $snapshot]
      set families {}
      foreach line [split [tympanum::read_file [job families]] \n] {
        lassign [split $line \t] master options
        if {$master ne ""} { dict set families $master [split $options ,] }
      }
      set clock_nets {}
      foreach net [split [tympanum::read_file [job clock_nets]] \n] {
        if {$net ne ""} { dict set clock_nets $net 1 }
      }
      tympanum::write_design_tables [job folder] $snapshot $families $clock_nets [job dont_touch]
      finish
    }

    mode {
      # MODE CHECK
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      tympanum::read_mode_sdc [job sdc]
      sta::find_timing
      tympanum::write_file [job out] [join [tympanum::clock_nets] \n]
      finish
    }

    round {
      # ONE ROUTED ROUND
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      set clock_nets {}
      foreach net [split [tympanum::read_file [job clock_nets]] \n] {
        if {$net ne ""} { dict set clock_nets $net 1 }
      }
      set extra {}
      if {[job extra_nets] ne ""} {
        set extra [lsearch -all -inline -not [split [tympanum::read_file [job extra_nets]] \n] {}]
      }
      set victims {}
      if {[job victim_nets] ne ""} {
        set victims [lsearch -all -inline -not [split [tympanum::read_file [job victim_nets]] \n] {}]
      }
      tympanum::run_round [job folder] [tympanum::read_file [job changes]] $clock_nets [job platform_dir] [job threads 1] $extra $victims
      tympanum::timed gds { tympanum::stream_gds [job folder] [job platform_dir] }
      finish
    }

    repair {
      # DECK REPAIR OF A ROUND
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      set clock_nets {}
      foreach net [split [tympanum::read_file [job clock_nets]] \n] {
        if {$net ne ""} { dict set clock_nets $net 1 }
      }
      tympanum::repair_round [job folder] [tympanum::read_file [job plan]] $clock_nets [job platform_dir] [job threads 1]
      tympanum::timed gds { tympanum::stream_gds [job folder] [job platform_dir] }
      finish
    }

    rules {
      # ROUTING RULES OVER THE REROUTED REGION
      read_db [job odb]
      set boxes [lsearch -all -inline -not [split [tympanum::read_file [job boxes]] \n] {}]
      tympanum::write_file [job out] [tympanum::rule_markers $boxes [job folder]]
      finish
    }

    edit {
      # CHANGES WITHOUT A REROUTE
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      set results [tympanum::apply_edits [tympanum::read_file [job changes]]]
      tympanum::write_block [job folder] $results
      if {[job gds 0]} {
        tympanum::timed gds { tympanum::stream_gds [job folder] [job platform_dir] }
      }
      finish
    }

    trace {
      # WORST PATHS OF BROKEN CHECKS
      foreach file [job liberty] {
        read_liberty $file
      }
      read_db [job odb]
      read_spef [job spef]
      tympanum::read_mode_sdc [job sdc]
      read_spef [job spef]
      tympanum::write_file [job out] [tympanum::path_objects [tympanum::read_file [job checks]]]
      finish
    }

    verilog {
      # NETLIST OF THE VERILOG
      foreach file [job liberty] {
        read_liberty $file
      }
      read_verilog [job verilog]
      link_design [job top]
      tympanum::write_file [job out] [tympanum::netlist_lines]
      finish
    }

    default {
      error "tympanum: unknown job kind [job kind]"
    }
  }
}

if {[catch run_job message]} {
  puts $::errorInfo
  puts "Error: $message"
  exit 1
}
