set test_name replay
source [file join [file dirname [info script]] harness.tcl]

# MATCHING RULES
# The run's netlist had hold buffer hold41 driving port buffer output12 to
# port tx_valid, both BUFx2_ASAP7_75t_R with signature aaaa. The run removed
# hold41. The drop has no hold41, so output12 alone carries aaaa there.
proc facts_of {flags reason options removable {clock_pin 0} {next ""}} {
  dict create flags $flags reason $reason options $options removable $removable clock_pin $clock_pin next $next candidate 1
}
set buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set inverters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL}
set signatures {output12 aaaa g7 bbbb g8 cccc g9 cccc ck1 dddd dt1 eeee g10 ffff i1 1111 i2 2222 i3 3333 i4 4444 g11 5555}
set masters {output12 BUFx2_ASAP7_75t_R g7 BUFx2_ASAP7_75t_L g8 BUFx2_ASAP7_75t_L g9 BUFx2_ASAP7_75t_L
  ck1 BUFx2_ASAP7_75t_L dt1 BUFx2_ASAP7_75t_L g10 BUFx2_ASAP7_75t_L i1 INVx1_ASAP7_75t_SL i2 INVx1_ASAP7_75t_SL
  i3 INVx1_ASAP7_75t_SL i4 INVx1_ASAP7_75t_SL g11 BUFx2_ASAP7_75t_L}
set facts [dict create \
  output12 [facts_of port_buffer - $buffers buffer] \
  g7 [facts_of - - $buffers buffer] \
  g8 [facts_of - - $buffers buffer] \
  g9 [facts_of - - $buffers buffer] \
  ck1 [facts_of - - $buffers buffer 1] \
  dt1 [facts_of dont_touch dont_touch $buffers buffer] \
  g10 [facts_of - - {BUFx2_ASAP7_75t_L} buffer] \
  i1 [facts_of - - $inverters inverter 0 i2] \
  i2 [facts_of - - $inverters inverter 0 i3] \
  i3 [facts_of - - $inverters inverter 0 output12] \
  i4 [facts_of - - $inverters inverter 0 g7] \
  g11 [dict merge [facts_of - - $buffers buffer] {fixed clock}]]
set folder [fresh_dir replay_rules]
file mkdir $folder
tympanum::write_file $folder/changes.tcl [join {
  {tympanum::change remove_buffer hold41 BUFx2_ASAP7_75t_R -net n1 -sig aaaa -unique 0}
  {tympanum::change remove_buffer hold42 BUFx2_ASAP7_75t_R -net n1 -sig aaaa -unique 1}
  {tympanum::change swap x7 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig bbbb -unique 1}
  {tympanum::change swap g8 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig cccc -unique 0}
  {tympanum::change swap x9 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig cccc -unique 1}
  {tympanum::change swap x1 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig dddd -unique 1}
  {tympanum::change swap x2 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig eeee -unique 1}
  {tympanum::change swap x3 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig ffff -unique 1}
  {tympanum::change swap x4 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig bbbb}
  {tympanum::change remove_pair x5 x6 -sig 1111 -unique 1}
  {tympanum::change remove_pair x7 x8 -sig 4444 -unique 1}
  {tympanum::change remove_pair x9 x10 -sig 3333 -unique 1}
  {tympanum::change remove_pair x11 x12 -sig 2222 -unique 1}
  {tympanum::change swap x13 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig 5555 -unique 1}
} \n]\n
lassign [tympanum::match_lines [tympanum::read_change_list $folder/changes.tcl] $signatures $masters $facts] matched skipped
set outcome {}
foreach line $matched { dict set outcome [dict get $line order] [list applied [dict get $line inst]] }
foreach item $skipped { dict set outcome [dict get [lindex $item 0] order] [list [lindex $item 1] [lindex $item 2]] }
foreach {order want what} {
  1 {not_unique} "hold41, not unique in its own netlist, is skipped and output12 kept"
  2 {port_buffer} "hold41 recorded as unique still leaves the port's own buffer alone"
  3 {applied g7} "a unique line applies to the one instance with its signature"
  4 {applied g8} "a shared line applies where the name matches too"
  5 {ambiguous} "a unique line that finds two instances is ambiguous"
  6 {clock} "a target with a pin on a clock net is skipped as clock"
  7 {dont_touch} "a dont-touch target is skipped as dont_touch"
  8 {no_option} "a master outside the target's allowed masters is skipped as no_option"
  9 {not_unique} "a line written without -unique counts as shared"
  10 {applied i1} "an inverter pair applies with its second inverter found on the drop"
  11 {no_option} "a pair whose second cell is a buffer is skipped"
  12 {port_buffer} "a pair whose second inverter drives a port is skipped"
  13 {ambiguous} "a pair whose first inverter was the second of an earlier pair is skipped"
  14 {clock} "a target on the clock network as the engine marks it is skipped as clock"
} {
  set got [expr {[dict exists $outcome $order] ? [dict get $outcome $order] : "nothing"}]
  expect {[lrange $got 0 [expr {[llength $want] - 1}]] eq $want} "line $order: $what ($got)"
}
set pair [lsearch -inline [lmap line $matched { expr {[dict get $line order] == 10 ? [dict get $line inst2] : [continue]} }] *]
expect {$pair eq "i2"} "the replayed pair names the drop's second inverter ($pair)"

# WRITING -unique
set state [dict create odb start.odb]
tympanum::write_change_list $folder/written.tcl $state [list \
  [dict create kind swap inst a from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R signature abcd shared 1] \
  [dict create kind remove_buffer inst b from BUFx2_ASAP7_75t_L other n2 signature abcd shared 2]]
set written [tympanum::read_change_list $folder/written.tcl]
expect {[lmap line $written { dict get $line unique }] eq {1 0}} "the change list records which signatures were unique"
set lines [tympanum::read_change_list $folder/changes.tcl]
expect {[dict get [lindex $lines 8] unique] eq "-"} "a line with no -unique reads as unknown"

# REAL BLOCK
require_tiny
set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set recovered [file join $test_dir recover_tiny]
if {![file exists $recovered/changes.tcl]} {
  lassign [run_command recover [concat $tiny_options [list -engine $engine -rounds 2 -out [fresh_dir recover_tiny]]]] status message
  expect {$status == 0} "the tiny run for the change list ends ($message)"
}

proc sorted_lines {path} {
  lsort [split [tympanum::read_file $path] \n]
}

# DEF sections of the placed and routed block, one entry for each component
# or net.
proc def_section {path section} {
  set channel [open $path]
  set inside 0
  set entries {}
  set entry ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      if {[regexp "^$section \[0-9\]+ ;$" $line]} { set inside 1 }
      continue
    }
    if {$line eq "END $section"} break
    append entry " " $line
    if {[string index $line end] eq ";"} {
      if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
        dict set entries $name [regsub -all {\s+} [string trim $entry] " "]
      }
      set entry ""
    }
  }
  close $channel
  return $entries
}

proc def_differences {a b section} {
  set first [def_section $a $section]
  set second [def_section $b $section]
  set differ {}
  foreach name [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    if {![dict exists $first $name] || ![dict exists $second $name] || [dict get $first $name] ne [dict get $second $name]} {
      lappend differ $name
    }
  }
  list [dict size $first] $differ
}

# SAME START
# A hold route margin of -30 ps lets the engine break hold, so the run's first
# round is reverted in part and its second is kept, and the swaps are chosen
# and checked on the second round's wires. Replayed on the start in the run's
# order, the list gives the run's netlist, placement and wires, and the same
# final figures.
set reverting [fresh_dir recover_reverting]
lassign [run_command recover [concat $tiny_options [list -engine $engine -rounds 2 -route_margin_hold -30 -out $reverting]]] status message
expect {$status == 0} "the run with a reverted round ends ($message)"
set report [expr {[file exists $reverting/report.txt] ? [tympanum::read_file $reverting/report.txt] : ""}]
expect {[regexp {pass1_round1: [^\n]* [1-9][0-9]* changes blamed[^\n]*not kept} $report]
        && [regexp {pass1_round2: [^\n]*, kept,} $report]} "fixture: the run reverts changes of round 1 and keeps round 2"

set out [fresh_dir replay_start]
lassign [run_command replay [concat $tiny_options [list -engine $engine -changes $reverting/changes.tcl -out $out]]] status message
expect {$status == 0} "the replay on the start ends, its final check passed ($message)"
expect {[sorted_lines $out/final.v] eq [sorted_lines $reverting/final.v]} "the replayed netlist equals the run's"
expect {[llength [split [string trim [tympanum::read_file $out/replay_skipped.tsv]] \n]] == 1} "no line is skipped"
expect {[llength [tympanum::read_change_list $out/changes.tcl]] == [llength [tympanum::read_change_list $reverting/changes.tcl]]} \
  "every line is kept"
foreach section {COMPONENTS NETS} {
  lassign [def_differences $out/final.def $reverting/final.def $section] count differ
  expect {$count > 0 && ![llength $differ]} "[llength $differ] of $count [string tolower $section] differ from the run's ([lrange $differ 0 4])"
}
expect {[sorted_lines $out/figures.tsv] eq [sorted_lines $reverting/figures.tsv]} "the final figures equal the run's"

# The comparison tells wires apart: the run rerouted nets against the start.
lassign [def_differences $tiny_results/6_final.def $reverting/final.def NETS] count differ
expect {[llength $differ] > 0} "the wire comparison finds the [llength $differ] nets that the run changed against the start"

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

# A removed hold buffer in front of a port buffer, as the run's netlist would
# have had it: it shares the port buffer's signature, which the drop (here
# the start renamed) has on the port buffer alone. Recorded as shared, it is
# skipped; recorded as unique, the port buffer's exclusion holds. A swap line
# whose signature lands on a clock buffer is skipped too.
set start_export [lindex [glob -nocomplain -directory $recovered -type d export_pass1_e0] 0]
expect {$start_export ne ""} "the run's start export is kept"
exec $engine signatures --export $start_export --out $folder/start_signatures.tsv >& $folder/start_signatures.log
set start_rows [tympanum::table_read_any $folder/start_signatures.tsv]
set start_flags {}
foreach row [tympanum::table_read $start_export/instances.tsv] {
  dict set start_flags [dict get $row name] [split [dict get $row flags] ,]
}
set reasons {}
foreach row [tympanum::table_read $start_export/candidates.tsv] {
  dict set reasons [dict get $row inst] [dict get $row reason]
}
set port_buffer ""
set clock_buffer ""
foreach row $start_rows {
  set name [dict get $row name]
  if {[dict get $row shared] != 1 || ![string match BUF* [dict get $row master]]} continue
  set reason [expr {[dict exists $reasons [dict get $row inst]] ? [dict get $reasons [dict get $row inst]] : "none"}]
  set on_port [expr {"port_buffer" in [dict get $start_flags $name]}]
  if {$port_buffer eq "" && $on_port && $reason eq "-"} { set port_buffer $row }
  if {$clock_buffer eq "" && !$on_port && $reason eq "clock"} { set clock_buffer $row }
}
expect {$port_buffer ne "" && $clock_buffer ne ""} "fixture: the start has a port buffer and a clock buffer of unique signature"
if {$port_buffer ne "" && $clock_buffer ne ""} {
  set master [dict get $port_buffer master]
  set signature [dict get $port_buffer signature]
  lappend lines [list tympanum::change remove_buffer hold41 $master -net hold41_in -sig $signature -unique 0]
  lappend lines [list tympanum::change remove_buffer hold42 $master -net hold42_in -sig $signature -unique 1]
  set family [regsub {_ASAP7_75t_[A-Z]+$} [dict get $clock_buffer master] {}]
  lappend lines [list tympanum::change swap clock41 [dict get $clock_buffer master] ${family}_ASAP7_75t_R \
    -sig [dict get $clock_buffer signature] -unique 1]
}
tympanum::write_file $folder/changes.tcl [join $lines \n]\n
set line_count [llength $lines]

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
expect {[regexp {\thold41\t[0-9a-f]+\tnot_unique\t} $skipped]} "hold41, shared in its own netlist, is skipped as not_unique"
expect {[regexp {\thold42\t[0-9a-f]+\tport_buffer\t} $skipped]} "hold42, unique in its own netlist, meets the port buffer and is skipped as port_buffer"
expect {[regexp {\tclock41\t[0-9a-f]+\tclock\t} $skipped]} "a swap that lands on a clock buffer is skipped as clock"
if {$port_buffer ne ""} {
  set kept [regexp -all -- "\\mg\[0-9\]+_[dict get $port_buffer name]\\M" [tympanum::read_file $out/final.v]]
  expect {$kept > 0} "the port buffer [dict get $port_buffer name] is still in the replayed netlist"
}
expect {[string first "\nreplay of " [tympanum::read_file $out/report.txt]] >= 0} "the report counts the skipped lines"

finish_test
