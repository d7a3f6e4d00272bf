set test_name edits
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir edits]
file mkdir $folder

# FIXTURE
# An inverter pair is planted in front of b2[0]'s D pin of the tiny start.
set fixture $folder/fixture.odb
tympanum::write_file $folder/plant.tcl [string map [list @START@ $tiny_results/6_final.odb @FIXTURE@ $fixture] {
read_db @START@
set block [ord::get_db_block]
set flop [$block findInst {b2\[0\]$_DFF_P_}]
set pin [$flop findITerm D]
set net [$pin getNet]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set first [odb::dbInst_create $block $master pair_first]
set second [odb::dbInst_create $block $master pair_second]
set middle [odb::dbNet_create $block pair_middle]
set output [odb::dbNet_create $block pair_output]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$pin disconnect
$pin connect $output
lassign [$flop getLocation] x y
foreach inst [list $first $second] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
write_db @FIXTURE@
puts "PLANTED [$net getName]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant.tcl 2>@1} text
expect {[file exists $fixture]} "the fixture is written"
regexp {PLANTED (\S+)} $text -> original_net
set fixture_sum [tympanum::sha256 $fixture]

proc edit_run {name changes} {
  global folder fixture
  set job [dict create name $name kind edit odb $fixture liberty [tiny_libraries SS] \
    changes $folder/$name.list folder $folder/$name platform_dir $::platform_dir gds 0]
  file mkdir $folder/$name
  tympanum::write_file $folder/$name.list $changes
  set status [catch {tympanum::run_workers $folder/workers_$name [list $job] 1} message]
  list $status $message
}

# APPLIED AND NOT APPLIED
set changes [list \
  [dict create order 1 kind remove_pair inst pair_first inst2 pair_second from INVx1_ASAP7_75t_R to - other pair_second] \
  [dict create order 2 kind remove_buffer inst hold283 from BUFx2_ASAP7_75t_R to - other -] \
  [dict create order 3 kind remove_buffer inst hold253 from BUFx2_ASAP7_75t_R to - other -]]
lassign [edit_run applied $changes] status message
expect {$status == 0} "the edits run ($message)"
set results {}
foreach entry [tympanum::read_applied $folder/applied/applied.tsv] {
  dict set results [dict get $entry inst] $entry
}
expect {[dict get $results pair_first status] eq "applied"} "the inverter pair is removed"
expect {[dict get $results hold283 status] eq "applied"} "the first feedthrough buffer is removed"
expect {[dict get $results hold253 status] eq "not_applied" && [string match "*two port nets*" [dict get $results hold253 detail]]} \
  "the buffer left between thru_in and thru_out stays, with its reason ([dict get $results hold253 detail])"

# The written block must agree with the record.
set verilog [tympanum::read_file $folder/applied/block.v]
expect {![string match "*pair_first*" $verilog] && ![string match "*pair_second*" $verilog]} "both inverters are gone from the netlist"
expect {![regexp {\mhold283\M} $verilog]} "hold283 is gone from the netlist"
expect {[regexp {\mhold253\M} $verilog]} "hold253 is still in the netlist"
expect {[regexp "\\.D\\($original_net\\)" $verilog] || [regexp "\\.D\\(\\\\?[string map {[ \\[ ] \\] \\ {}} $original_net] ?\\)" $verilog]} \
  "b2\[0\]/D is back on $original_net"

# A MISSPELT NAME
set changes [list \
  [dict create order 1 kind remove_buffer inst hold283 from BUFx2_ASAP7_75t_R to - other -] \
  [dict create order 2 kind remove_buffer inst hold2833 from BUFx2_ASAP7_75t_R to - other -]]
lassign [edit_run misspelt $changes] status message
expect {$status == 1 && [string match "*hold2833, which is not in the design*" $message]} "a misspelt name stops the edit ($message)"
expect {![file exists $folder/misspelt/block.odb]} "nothing is written"
expect {[tympanum::sha256 $fixture] eq $fixture_sum} "the fixture is unchanged"

finish_test
