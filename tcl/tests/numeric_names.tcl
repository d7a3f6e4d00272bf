set test_name numeric_names
source [file join [file dirname [info script]] harness.tcl]

# Instance and net names, and signatures, that Tcl's expr reads as numbers.
# A value that passes through an expr ternary comes back as 63 for 077, 31
# for 0x1f, 100000.0 for 1e5, Inf for inf and for 1234567890e12345, and
# 0.0 for 00e1234567890123, and nan stops expr with a domain error. Each
# must come back from the change list, replay and the applied table as the
# same text. 1_000, 12e and 1e are read as text by Tcl 8.6 and are here
# for later versions.

proc same_fields {got want keys} {
  foreach key $keys {
    if {![dict exists $got $key]} {
      return "$key missing"
    }
    if {[dict get $got $key] ne [dict get $want $key]} {
      return "$key '[dict get $got $key]' for '[dict get $want $key]'"
    }
  }
  return ""
}

# Runs a step that may stop with an error on a name, and counts the error
# as a failed expectation.
proc guarded_step {what script} {
  if {[catch {uplevel 1 $script} message]} {
    expect 0 "$what ($message)"
    return 0
  }
  return 1
}

# CHANGE LIST
set folder [fresh_dir numeric_names]
file mkdir $folder
set changes [list \
  [dict create kind swap inst 1e5 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R signature 1234567890e12345 shared 1] \
  [dict create kind resize inst 0x1f from INVx2_ASAP7_75t_SL to INVx1_ASAP7_75t_SL signature 0000000000000077 shared 1] \
  [dict create kind remove_buffer inst 077 from BUFx2_ASAP7_75t_L other 1e6 signature 00e1234567890123 shared 2] \
  [dict create kind remove_pair inst inf inst2 nan signature 1e10000000000000 shared 1] \
  [dict create kind vt_lower inst -1 from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL other "func_slow setup 077/D clk" \
     signature 0000000000001e99 shared 1] \
  [dict create kind swap inst 1_000 from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R signature 1234567890123456 shared 1] \
  [dict create kind swap inst 12e from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R signature 0123456789012345 shared 1] \
  [dict create kind swap inst 1e from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R signature 9999999999e99999 shared 1]]
set wanted {}
foreach change $changes {
  set line [dict create kind [dict get $change kind] inst [dict get $change inst] signature [dict get $change signature] \
    unique [expr {[dict get $change shared] == 1}]]
  foreach key {from to other inst2} {
    if {[dict exists $change $key]} { dict set line $key [dict get $change $key] }
  }
  lappend wanted $line
}
set lines {}
if {[guarded_step "the change list is written and read" {
  tympanum::write_change_list $folder/changes.tcl [dict create odb start.odb] $changes
  set lines [tympanum::read_change_list $folder/changes.tcl]
}]} {
  expect {[llength $lines] == [llength $wanted]} "every change is read back ([llength $lines] of [llength $wanted])"
  foreach line $lines want $wanted {
    set keys [dict keys $want]
    set difference [same_fields $line $want $keys]
    expect {$difference eq ""} "[dict get $want kind] [dict get $want inst] reads back as written ($difference)"
  }
}

# Replay writes the lines that it read, which carry -unique and no share count.
if {[guarded_step "the lines read are written again" {
  tympanum::write_change_list $folder/again.tcl [dict create odb start.odb] $lines
  set again [tympanum::read_change_list $folder/again.tcl]
}]} {
  set differ [lmap line $again want $wanted { if {[same_fields $line $want [dict keys $want]] eq ""} continue; dict get $want inst }]
  expect {[llength $again] == [llength $wanted] && ![llength $differ]} "the lines written again read back the same (differ: $differ)"
}

# MATCHING
# 077 and 63 share a signature, as do 0x1f and 31. Each line must land on
# the instance that it names, never on its numeric twin.
proc facts_of {flags options removable {next ""}} {
  dict create flags $flags reason - options $options removable $removable clock_pin 0 next $next candidate 1
}
set buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set inverters {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R}
set signatures {077 0000000000000077 63 0000000000000077 0x1f 00e1234567890123 31 00e1234567890123
  1e5 1234567890e12345 nan 1e10000000000000 -1 0000000000001e99 1_000 1234567890123456}
set masters {077 BUFx2_ASAP7_75t_L 63 BUFx2_ASAP7_75t_L 0x1f BUFx2_ASAP7_75t_L 31 BUFx2_ASAP7_75t_L
  1e5 BUFx2_ASAP7_75t_L nan INVx1_ASAP7_75t_L -1 INVx1_ASAP7_75t_L 1_000 INVx1_ASAP7_75t_L}
set facts [dict create 077 [facts_of - $buffers buffer] 63 [facts_of - $buffers buffer] 0x1f [facts_of - $buffers buffer] \
  31 [facts_of - $buffers buffer] 1e5 [facts_of - $buffers buffer] nan [facts_of - $inverters inverter -1] \
  -1 [facts_of - $inverters inverter 1_000] 1_000 [facts_of - $inverters inverter]]
tympanum::write_file $folder/match.tcl [join {
  {tympanum::change swap 077 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig 0000000000000077 -unique 0}
  {tympanum::change swap 0x1f BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R -sig 00e1234567890123 -unique 1}
  {tympanum::change remove_buffer 1e5 BUFx2_ASAP7_75t_L -net inf -sig 1234567890e12345 -unique 1}
  {tympanum::change swap nan INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R -sig 1e10000000000000 -unique 1}
  {tympanum::change remove_pair -1 1_000 -sig 0000000000001e99 -unique 1}
  {tympanum::change swap 12e INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R -sig 9999999999e99999 -unique 1}
} \n]\n
set matched {}
set skipped {}
guarded_step "lines with numeric names are matched" {
  lassign [tympanum::match_lines [tympanum::read_change_list $folder/match.tcl] $signatures $masters $facts] matched skipped
}
set outcome {}
foreach line $matched { dict set outcome [dict get $line order] [list applied [dict get $line inst]] }
foreach item $skipped { dict set outcome [dict get [lindex $item 0] order] [list [lindex $item 1] [dict get [lindex $item 0] inst]] }
foreach {order want what} {
  1 {applied 077} "a shared signature lands on 077, not on 63"
  2 {applied 0x1f} "a unique signature lands on 0x1f, not on 31"
  3 {applied 1e5} "a buffer named 1e5 is removed"
  4 {applied nan} "an instance named nan is swapped"
  5 {applied -1} "a pair named -1 and 1_000 is removed"
  6 {vanished 12e} "a signature found nowhere is skipped as vanished"
} {
  set got nothing
  if {[dict exists $outcome $order]} { set got [dict get $outcome $order] }
  expect {$got eq $want} "line $order: $what ($got)"
}
foreach line $matched {
  if {[dict get $line order] == 3} { expect {[dict get $line other] eq "inf"} "the removal keeps its net inf ([dict get $line other])" }
  if {[dict get $line order] == 5} { expect {[dict get $line inst2] eq "1_000"} "the pair keeps its second inverter 1_000 ([dict get $line inst2])" }
}
guarded_step "the skipped lines are written" {
  tympanum::write_skipped $folder/replay_skipped.tsv $skipped
  set rows [lrange [split [string trim [tympanum::read_file $folder/replay_skipped.tsv]] \n] 1 end]
  set row [split [lindex $rows 0] \t]
  expect {[llength $rows] == 1 && [lindex $row 2] eq "12e" && [lindex $row 3] eq "9999999999e99999"} \
    "replay_skipped.tsv names 12e and its signature 9999999999e99999 ([lrange $row 2 3])"
}

# APPLIED TABLE
# A routed round and a swap wave hand their results to the parent process
# through applied.tsv, and the change list is written from what it reads.
require_tiny
read_db $tiny_results/6_final.odb
set results [lmap change $changes { dict merge $change [dict create order 1 status applied detail -] }]
if {[guarded_step "the applied table is written" { tympanum::write_block $folder $results }]} {
  set applied [tympanum::read_applied $folder/applied.tsv]
  foreach entry $applied change $changes {
    set difference [same_fields $entry $change [dict keys $change]]
    expect {$difference eq ""} "applied.tsv keeps [dict get $change kind] [dict get $change inst] ($difference)"
  }
}

# REPLAY ON A RENAMED START
# The tiny run's change list is replayed on its start with numeric names
# given to the instances of its first lines and to the nets that its first
# buffer removals join. Such nets are driven by combinational cells, so no
# signature changes. One more line carries a signature of digits and one e
# that no instance has. The names begin with a letter, because OpenROAD's
# write_verilog and OpenRCX's SPEF leave a name such as 077 unescaped, and
# neither Verilog nor SPEF readers take it.
set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set recovered [file join $test_dir recover_tiny]
if {![file exists $recovered/changes.tcl]} {
  lassign [run_command recover [concat $tiny_options [list -engine $engine -rounds 2 -out [fresh_dir recover_tiny]]]] status message
  expect {$status == 0} "the tiny run for the change list ends ($message)"
}
set run_lines [tympanum::read_change_list $recovered/changes.tcl]
set instance_names {inf Inf INF infinity nan NaN NAN iNf}
set net_names {Infinity INFINITY nAn}
set renames {}
set net_renames {}
foreach line $run_lines {
  if {[llength $instance_names] && [dict get $line kind] ne "remove_pair" && ![dict exists $renames [dict get $line inst]]} {
    dict set renames [dict get $line inst] [lindex $instance_names 0]
    set instance_names [lrange $instance_names 1 end]
  }
  if {[llength $net_names] && [dict get $line kind] eq "remove_buffer" && ![dict exists $net_renames [dict get $line other]]} {
    dict set net_renames [dict get $line other] [lindex $net_names 0]
    set net_names [lrange $net_names 1 end]
  }
}
set folder [fresh_dir numeric_names_replay]
file mkdir $folder
tympanum::write_file $folder/rename.tcl [string map [list @REPO@ $repo @START@ $tiny_results/6_final.odb @OUT@ $folder/start \
  @INSTANCES@ [list $renames] @NETS@ [list $net_renames]] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
set block [ord::get_db_block]
dict for {old new} @INSTANCES@ {
  set inst [$block findInst $old]
  if {$inst eq "NULL" || ![$inst rename $new]} { puts "RENAME FAILED $old"; continue }
  puts "RENAMED $old $new"
}
dict for {old new} @NETS@ {
  set net [$block findNet $old]
  set sequential 0
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} { set sequential 1 }
    }
  }
  if {$net eq "NULL" || $sequential || [llength [$net getBTerms]] || ![$net rename $new]} { puts "NET KEPT $old"; continue }
  puts "RENAMED $old $new"
}
write_db @OUT@.odb
set physical [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  if {[tympanum::signal_master $master]} continue
  $master getName
}]
write_verilog -remove_cells $physical @OUT@.v
puts "START WRITTEN"
}]
catch {exec openroad -no_init -no_splash -exit $folder/rename.tcl 2>@1} text
set renamed [regexp -all -line {^RENAMED } $text]
expect {$renamed >= 9 && ![regexp -line {^RENAME FAILED} $text] && [regexp -line {^START WRITTEN} $text]} \
  "the start takes $renamed numeric names and is written"
foreach old [regexp -all -inline -line {^NET KEPT \S+} $text] {
  dict unset net_renames [lindex $old 2]
}

proc renamed {map name} {
  if {[dict exists $map $name]} { return [dict get $map $name] }
  return $name
}
set text "# Renamed copy of the tiny run's change list.\n"
set wanted {}
foreach line $run_lines {
  dict set line inst [renamed $renames [dict get $line inst]]
  if {[dict get $line kind] eq "remove_buffer"} {
    dict set line other [renamed $net_renames [dict get $line other]]
  }
  lappend wanted $line
  switch [dict get $line kind] {
    remove_buffer { set words [list [dict get $line from] -net [dict get $line other]] }
    remove_pair { set words [list [dict get $line inst2]] }
    vt_lower { set words [list [dict get $line from] [dict get $line to] -check [dict get $line other]] }
    default { set words [list [dict get $line from] [dict get $line to]] }
  }
  append text [list tympanum::change [dict get $line kind] [dict get $line inst] {*}$words \
    -sig [dict get $line signature] -unique [dict get $line unique]] \n
}
set planted [lindex $wanted end]
append text [list tympanum::change swap [dict get $planted inst] [dict get $planted from] [dict get $planted to] \
  -sig 1234567890e12345 -unique 1] \n
tympanum::write_file $folder/changes.tcl $text

set out [fresh_dir numeric_names_out]
set options [concat $tiny_options [list -odb $folder/start.odb -verilog $folder/start.v -engine $engine -changes $folder/changes.tcl -out $out]]
lassign [run_command replay $options] status message
expect {$status == 0} "the replay on the renamed start ends ($message)"
set rows {}
if {[file exists $out/replay_skipped.tsv]} {
  set rows [lrange [split [string trim [tympanum::read_file $out/replay_skipped.tsv]] \n] 1 end]
}
# The replayed block goes through the drop's own rounds and deck check, so a
# line can also be skipped for what they find; the planted line must be among
# the skipped ones, with its signature as written.
set planted_rows [lmap row $rows { set fields [split $row \t]; if {[lindex $fields 3] ne "1234567890e12345"} continue; set fields }]
set reasons [lmap row $rows { lindex [split $row \t] 4 }]
expect {[llength $planted_rows] == 1 && [lindex $planted_rows 0 4] eq "vanished"} \
  "the planted line is skipped as vanished, with its signature as written ([lrange [lindex $planted_rows 0] 2 4])"
expect {"" ni $reasons && "-" ni $reasons} "every skipped line has a reason ([lsort -unique $reasons])"
set kept {}
if {[file exists $out/changes.tcl]} {
  guarded_step "the replayed change list reads" { set kept [tympanum::read_change_list $out/changes.tcl] }
}
expect {[llength $kept] + [llength $rows] >= [llength $wanted]} \
  "every line of the run is replayed or skipped with a reason ([llength $kept] replayed, [llength $rows] skipped, of [llength $wanted])"
set by_inst {}
foreach want $wanted {
  dict set by_inst [list [dict get $want kind] [dict get $want inst]] $want
}
set differ {}
foreach line $kept {
  set key [list [dict get $line kind] [dict get $line inst]]
  if {![dict exists $by_inst $key]} continue
  set want [dict get $by_inst $key]
  set keys [lsearch -all -inline -not -exact [dict keys $want] order]
  if {[same_fields $line $want $keys] ne ""} { lappend differ [dict get $want inst] }
}
expect {![llength $differ]} "the replayed lines keep every name and signature ([llength $differ] differ: [lrange $differ 0 4])"
set names [lmap line $kept { dict get $line inst }]
set missing [lmap name [dict values $renames] { if {$name in $names} continue; set name }]
expect {![llength $missing]} "every numeric instance name is in the replayed list (missing: $missing)"

finish_test
