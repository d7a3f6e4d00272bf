set test_name replay_drop
source [file join [file dirname [info script]] harness.tcl]

# A run's change list replayed with -replay on a renamed copy of the tiny
# block: the matched lines go to the engine as committed changes, the rest
# are skipped or refused with a reason each.
require_tiny
set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set recovered [file join $test_dir recover_tiny]
if {![file exists $recovered/changes.tcl]} {
  lassign [run_command recover [concat $tiny_options [list -engine $engine -rounds 2 -out [fresh_dir recover_tiny]]]] status message
  expect {$status == 0} "the tiny run for the change list ends ($message)"
}

# THE DROP
# Every combinational gate is renamed, so a line applies only by a unique
# signature.
set folder [fresh_dir replay_drop_lines]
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

# THE LIST
# The run's lines, then a signature that no gate has, a master that changed,
# and a line recorded as shared.
set lines [split [string trim [tympanum::read_file $recovered/changes.tcl]] \n]
set swap [lsearch -inline $lines "tympanum::change swap *"]
lappend lines [regsub -- {-sig [0-9a-f]+} $swap {-sig 0123456789abcdef}]
lappend lines [lreplace $swap 3 3 NOR3x1_ASAP7_75t_R]
lappend lines [regsub -- {-unique 1} [lreplace $swap 2 2 shared41] {-unique 0}]

# Lines that the drop's own floors and limits cannot afford: removals of
# buffers that the run's physical set left alone, each with a signature of its
# own, which the engine refuses on the start's export when tried alone. They
# go first in the list, so that the run tries them on the same state.
set start_export $recovered/export_pass1_e0
exec $engine signatures --export $start_export --out $folder/start_signatures.tsv >& $folder/start_signatures.log
set signature_of {}
foreach row [tympanum::table_read_any $folder/start_signatures.tsv] {
  dict set signature_of [dict get $row name] [list [dict get $row signature] [dict get $row shared] [dict get $row master]]
}
set names {}
foreach row [tympanum::table_read $start_export/instances.tsv] {
  dict set names [dict get $row inst] [dict get $row name]
}
set removable {}
foreach row [tympanum::table_read $start_export/candidates.tsv] {
  if {[dict get $row removable] eq "buffer"} { dict set removable [dict get $names [dict get $row inst]] 1 }
}
set refused {}
foreach row [tympanum::table_read_any $recovered/engine_pass1_physical/left_alone.tsv] {
  set name [dict get $row inst]
  set reason [dict get $row reason]
  if {$reason ni {no_slack electrical} || [dict exists $refused $reason] || ![dict exists $removable $name]} continue
  lassign [dict get $signature_of $name] signature shared master
  if {$shared != 1} continue
  tympanum::write_file $folder/alone.txt "1\tremove_buffer\t$name\t$master\t-\t-\n"
  file delete -force $folder/alone
  catch {exec $engine optimize --export $start_export --out $folder/alone --phase physical --threads 3 --iterations 0 \
    --swap-margin 6.5 --route-margin-setup 10 --route-margin-hold 5 --electrical-margin 0.10 --committed $folder/alone.txt >& $folder/alone.log}
  set rows [expr {[file exists $folder/alone/committed.tsv] ? [tympanum::table_read_any $folder/alone/committed.tsv] : {}}]
  if {[llength $rows] == 1 && [dict get [lindex $rows 0] status] eq "refused" && [dict get [lindex $rows 0] reason] eq $reason} {
    dict set refused $reason [list tympanum::change remove_buffer $name $master -net ${name}_in -sig $signature -unique 1]
  }
}
expect {[dict exists $refused no_slack]} "fixture: a removal that the start's floors refuse is found ([dict keys $refused])"
set planted {}
set count 0
dict for {reason line} $refused {
  set lines [linsert $lines [incr count] $line]
  lappend planted $count $reason
}
tympanum::write_file $folder/changes.tcl [join $lines \n]\n
set list_lines [tympanum::read_change_list $folder/changes.tcl]
set total [llength $list_lines]
set by_order {}
foreach line $list_lines {
  dict set by_order [dict get $line order] $line
}

# BAD LISTS
# A list that is missing or does not read stops the run before the export.
set drop_options [lreplace $tiny_options 1 1 $folder/drop.odb]
set drop_options [lreplace $drop_options 3 3 $folder/drop.v]
tympanum::write_file $folder/bad.tcl "tympanum::change swap a1 BUFx2_ASAP7_75t_L\n"
foreach {label list words} [list missing $folder/none.tcl "does not exist" unreadable $folder/bad.tcl "swap needs INST FROM TO"] {
  set out [fresh_dir replay_drop_$label]
  lassign [run_command recover [concat $drop_options [list -engine $engine -replay $list -out $out]]] status message
  set report [expr {[file exists $out/report.txt] ? [tympanum::read_file $out/report.txt] : ""}]
  expect {$status != 0 && [string first $words $report] >= 0 && ![file exists $out/export_pass1_e0]} \
    "a $label list stops the run with a report that says so, before the export ($message)"
}

# THE RUN
set out [fresh_dir replay_drop_run]
lassign [run_command recover [concat $drop_options [list -engine $engine -rounds 2 -replay $folder/changes.tcl -out $out]]] status message
expect {$status == 0} "the run with -replay on the drop ends ($message)"

# THE ENGINE'S COMMITTED CHANGES
proc committed_of {path} {
  expr {[file exists $path] ? [tympanum::table_read_any $path] : {}}
}
set physical_rows [committed_of $out/engine_pass1_physical/committed.tsv]
set swap_folder [expr {[file exists $out/engine_pass1_swap_start] ? "engine_pass1_swap_start" : "engine_pass1_swap"}]
set swap_rows [committed_of $out/$swap_folder/committed.tsv]
set physical_applied [llength [lsearch -all -exact [lmap row $physical_rows { dict get $row status }] applied]]
set swap_applied [llength [lsearch -all -exact [lmap row $swap_rows { dict get $row status }] applied]]
expect {$physical_applied > 0} "the physical set commits $physical_applied of [llength $physical_rows] matched physical lines"
expect {$swap_applied > 0} "the swap set commits $swap_applied of [llength $swap_rows] matched swap lines"
foreach {order reason} $planted {
  set row [lsearch -inline -index 0 [lmap row $physical_rows { list [dict get $row line] $row }] $order]
  set row [lindex $row 1]
  expect {$row ne "" && [dict get $row status] eq "refused" && [dict get $row reason] eq $reason
          && [regexp {^[a-z]+_(slow|fast) [a-z_]+ \S+} [dict get $row detail]]} \
    "planted line $order is refused by the engine for $reason, naming the check or limit ($row)"
}

# THE CHANGE LIST OF THE RUN
# Each line marked -replay must name a line of the list of the same phase, and
# land on an instance with that line's signature on the export that it was
# matched on.
set signatures {}
foreach {phase file} [list physical $out/work/signatures_replay_engine_pass1_physical.tsv swap $out/work/signatures_replay_$swap_folder.tsv] {
  foreach row [expr {[file exists $file] ? [tympanum::table_read_any $file] : {}}] {
    dict set signatures $phase [dict get $row name] [dict get $row signature]
  }
}
set marked {}
set misfires 0
foreach text [split [string trim [tympanum::read_file $out/changes.tcl]] \n] {
  if {![regexp -- {-replay ([0-9]+)} $text -> order]} continue
  set change [lindex $text 1]
  set inst [lindex $text 2]
  set phase [expr {$change in {swap vt_lower} ? "swap" : "physical"}]
  set line [expr {[dict exists $by_order $order] ? [dict get $by_order $order] : {}}]
  if {$line eq "" || [dict get $line kind] ne $change || [dict exists $marked $order]
      || ![dict exists $signatures $phase $inst] || [dict get $signatures $phase $inst] ne [dict get $line signature]} {
    incr misfires
  }
  dict set marked $order 1
}
expect {[dict size $marked] > 0} "the change list marks [dict size $marked] lines as replayed"
expect {$misfires == 0} "$misfires replayed lines land on an instance with another signature or of another kind"
set own [llength [lsearch -all -not -regexp [split [string trim [tympanum::read_file $out/changes.tcl]] \n] {^#|-replay}]]
puts "replay_drop: the change list holds [dict size $marked] replayed lines and $own of the engine's own"

# EVERY LINE ACCOUNTED FOR
# replay_skipped.tsv starts with its column line.
set skipped {}
if {[file exists $out/replay_skipped.tsv]} {
  set rows [split [string trim [tympanum::read_file $out/replay_skipped.tsv]] \n]
  set columns [split [lindex $rows 0] \t]
  foreach text [lrange $rows 1 end] {
    set row {}
    foreach column $columns value [split $text \t] { dict set row $column $value }
    lappend skipped $row
  }
}
set orders [lmap row $skipped { dict get $row order }]
expect {[llength [lsort -unique $orders]] == [llength $orders]} "replay_skipped.tsv gives a line at most once"
expect {[llength $orders] + [dict size $marked] == $total} \
  "every line is applied ([dict size $marked]) or skipped with one reason ([llength $orders]), $total in all"
expect {![llength [lmap order $orders { expr {[dict exists $marked $order] ? $order : [continue]} }]]} "no applied line is also skipped"
set reason_of {}
foreach row $skipped {
  dict set reason_of [dict get $row order] [list [dict get $row reason] [dict get $row detail]]
}
foreach {order want} [concat [list [expr {$total - 2}] vanished [expr {$total - 1}] master_changed $total not_unique] $planted] {
  set got [expr {[dict exists $reason_of $order] ? [dict get $reason_of $order] : "nothing"}]
  expect {[lindex $got 0] eq $want} "line $order is skipped as $want ($got)"
}
foreach {order reason} $planted {
  expect {[dict exists $reason_of $order] && [string match "refused by the engine*" [lindex [dict get $reason_of $order] 1]]} \
    "planted line $order's detail says that the engine refused it"
}

# THE REPORT
set report [expr {[file exists $out/report.txt] ? [tympanum::read_file $out/report.txt] : ""}]
set figures {}
foreach key {{lines in the list} applied {skipped when matched} {refused by the engine} {reverted after the engine} {applied to an instance with another signature}} {
  if {[regexp -line "^  [string map {{ } {\s}} $key]\\s+(\[0-9\]+)$" $report -> value]} {
    dict set figures $key $value
  }
}
expect {[dict size $figures] == 6} "the report gives the replay's six counts ([dict keys $figures])"
if {[dict size $figures] == 6} {
  expect {[dict get $figures {lines in the list}] == $total} "the report counts $total lines in the list"
  expect {[dict get $figures applied] == [dict size $marked]} "the report's applied lines are those that the change list marks"
  expect {[dict get $figures applied] + [dict get $figures {skipped when matched}] + [dict get $figures {refused by the engine}]
          + [dict get $figures {reverted after the engine}] == $total} "the report's counts add up to the lines in the list"
  expect {[dict get $figures {applied to an instance with another signature}] == 0} "the report counts no line applied on another signature"
}

finish_test
