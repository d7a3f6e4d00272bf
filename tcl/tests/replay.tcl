set test_name replay
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set recovered [file join $test_dir recover_tiny]
if {![file exists $recovered/changes.tcl]} {
  lassign [run_command recover [concat $tiny_options [list -engine $engine -out [fresh_dir recover_tiny]]]] status message
  expect {$status == 0} "the tiny run for the change list ends ($message)"
}

proc sorted_lines {path} {
  lsort [split [tympanum::read_file $path] \n]
}

# SAME START
set out [fresh_dir replay_start]
lassign [run_command replay [concat $tiny_options [list -engine $engine -changes $recovered/changes.tcl -out $out]]] status message
expect {$status == 0} "the replay on the start ends ($message)"
expect {[sorted_lines $out/final.v] eq [sorted_lines $recovered/final.v]} "the replayed netlist equals the run's"
expect {[llength [split [string trim [tympanum::read_file $out/replay_skipped.tsv]] \n]] == 1} "no line is skipped"

# A DROP WITH RENAMED GATES
set folder [fresh_dir replay_drop]
file mkdir $folder
tympanum::write_file $folder/rename.tcl [string map [list @REPO@ $repo @START@ $tiny_results/6_final.odb @DROP@ $folder/drop] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "*DFF*" $name] || ![tympanum::signal_master [$inst getMaster]]} continue
  $inst rename g[incr count]_[string map {\\ {}} $name]
}
write_db @DROP@.odb
write_verilog -remove_cells [lmap m [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] { expr {[tympanum::signal_master $m] ? [continue] : [$m getName]} }] @DROP@.v
puts "RENAMED $count"
}]
catch {exec openroad -no_init -no_splash -exit $folder/rename.tcl 2>@1} text
set renamed 0
regexp {RENAMED ([0-9]+)} $text -> renamed
expect {$renamed > 100} "the drop renames $renamed gates"

# Two stale lines join the list: a signature that no gate has, and a master
# that changed.
set lines [split [string trim [tympanum::read_file $recovered/changes.tcl]] \n]
set swap [lsearch -inline $lines "tympanum::change swap *"]
lappend lines [regsub -- {-sig [0-9a-f]+} $swap {-sig 0123456789abcdef}]
lappend lines [lreplace $swap 3 3 NOR3x1_ASAP7_75t_R]
tympanum::write_file $folder/changes.tcl [join $lines \n]\n

set drop_options [lreplace $tiny_options 1 1 $folder/drop.odb]
set drop_options [lreplace $drop_options 3 3 $folder/drop.v]
set out [fresh_dir replay_drop_run]
lassign [run_command replay [concat $drop_options [list -engine $engine -changes $folder/changes.tcl -out $out]]] status message
expect {$status == 0} "the replay on the drop ends ($message)"

# Every applied line landed on an instance with the line's signature, on
# the netlist it was matched on: the drop for physical lines, the state after
# the routed round for swaps.
set signatures {}
foreach stage {physical swap} {
  foreach row [tympanum::table_read_any $out/work/signatures_$stage.tsv] {
    dict set signatures $stage [dict get $row name] [dict get $row signature]
  }
}
set applied 0
set misfires 0
foreach line [tympanum::read_change_list $out/changes.tcl] {
  incr applied
  set stage [expr {[dict get $line kind] in {swap vt_lower} ? "swap" : "physical"}]
  if {![dict exists $signatures $stage [dict get $line inst]] || [dict get $signatures $stage [dict get $line inst]] ne [dict get $line signature]} {
    incr misfires
  }
}
expect {$applied > 0 && $misfires == 0} "$applied lines applied, $misfires to an instance with another signature"
set skipped [tympanum::read_file $out/replay_skipped.tsv]
expect {[regexp {\tvanished\t} $skipped]} "the unknown signature is skipped as vanished"
expect {[regexp {\tmaster_changed\t} $skipped]} "the changed master is skipped as master_changed"

finish_test
