# DECK CHECK
# The technology LEF cannot express some rules of the flow's KLayout deck
# (M4.S.5, the short parallel run of two M4 on adjacent tracks, or the via
# rule V5.M6.AUX.2), so the router and its checker never see them. Stock
# blocks break them by the thousand, and a round's reroute around changed
# pins breaks them anew in other places. The deck, cut to signoff's list of
# such rules, runs on the windows where the round's GDS differs from the
# start's, and a marker that the start has in no overlapping place is new.
proc tympanum::deck_check {state folder start applied} {
  variable root
  set cache [file join [dict get $state work] deck [file tail [dict get $start export]]]
  start_gds $cache [dict get $start odb] [dict get $state platform_dir]

  set changed {}
  foreach entry $applied {
    if {[dict get $entry status] ne "applied"} continue
    foreach key {inst inst2} {
      if {[value_or $entry $key -] ne "-"} { lappend changed [dict get $entry $key] }
    }
  }
  write_file [file join $folder deck_changed.txt] [join $changed \n]

  set python python3
  if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
    set python $::env(PYTHON_EXE)
  }
  set out [file join $folder deck]
  set log [file join $folder deck.log]
  set status [catch {exec $python [file join $root deck.py] [file join $cache block.gds] [file join $folder block.gds] \
    --def [file join $folder block.def] --tech [file join $folder block.lyt] --changed [file join $folder deck_changed.txt] \
    --cache [file join $cache clips] --out $out -j [dict get $state threads] >& $log}]
  set lines [split [string trim [read_file $log]] \n]
  if {$status || ![file exists [file join $out markers.txt]]} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the deck check failed: [lindex $lines end] (see $log)"
  }
  set markers {}
  foreach line [split [read_file [file join $out markers.txt]] \n] {
    if {$line eq ""} continue
    if {[catch {llength $line} count] || $count != 7 || [lindex $line 1] ne "deck"
        || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 6]]} {
      return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: a line of the deck's markers does not parse: $line"
    }
    lappend markers $line
  }
  say "[file tail $folder]: [lindex $lines end]"
  foreach marker [lrange $markers 0 4] {
    say "[file tail $folder]: new [marker_text $marker] from [join [lindex $marker 2] { and }]"
  }
  return $markers
}

# The start is streamed once for every round of a pass, the same way as a
# round, so that the two GDS files differ only where the round changed them.
proc tympanum::start_gds {folder odb platform_dir} {
  variable root
  if {[file exists [file join $folder block.gds]]} {
    return
  }
  file mkdir $folder
  set script [file join $folder stream.tcl]
  write_file $script [string map [list @ROOT@ $root @ODB@ $odb @FOLDER@ $folder @PLATFORM@ $platform_dir] {
source @ROOT@/tympanum.tcl
read_db @ODB@
write_def @FOLDER@/block.def
tympanum::stream_gds @FOLDER@ @PLATFORM@
puts "STREAMED"
}]
  set log [file join $folder stream.log]
  catch {exec [info nameofexecutable] -no_init -no_splash -exit $script >& $log}
  if {![regexp -line {^STREAMED$} [read_file $log]] || ![file exists [file join $folder block.gds]]} {
    file delete -force [file join $folder block.gds]
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the start's GDS for the deck check was not streamed, see $log"
  }
}
