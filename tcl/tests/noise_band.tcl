set test_name noise_band
source [file join [file dirname [info script]] harness.tcl]

set folder [fresh_dir noise_band]
file mkdir $folder

# FIXTURE
# r1/D fails setup at the start by 8 ps. u1 drives it and u2 drives r2/D,
# which fails by 1 ps. The two sides share no net.
proc write_export {path checks} {
  tympanum::set_header case 0000000000000000
  file mkdir $path
  foreach {name columns rows} [list \
      pins.tsv {pin inst name dir net} {{0 0 u1/A in 0} {1 0 u1/Y out 1} {2 1 r1/D in 1} {3 2 u2/A in 3} {4 2 u2/Y out 2} {5 3 r2/D in 2}} \
      nets.tsv {net name driver clock special} {{0 n_in -1 0 0} {1 n_one 1 0 0} {2 n_two 4 0 0} {3 n_in2 -1 0 0}} \
      instances.tsv {inst name master x y orient status flags} {{0 u1 BUFx2_ASAP7_75t_R 0 0 R0 PLACED -} {1 r1 DFFHQNx1_ASAP7_75t_R 1 0 R0 PLACED sequential} {2 u2 BUFx2_ASAP7_75t_R 2 0 R0 PLACED -} {3 r2 DFFHQNx1_ASAP7_75t_R 3 0 R0 PLACED sequential}} \
      library.tsv {master corner liberty cell area family vt drive} {{BUFx2_ASAP7_75t_R slow x BUFx2_ASAP7_75t_R 0.1 BUF R x2} {DFFHQNx1_ASAP7_75t_R slow x DFFHQNx1_ASAP7_75t_R 0.3 DFFHQN R x1}} \
      checks_func_slow.tsv {pin kind el rf tag slack} $checks \
      electrical_func_slow.tsv {pin kind limit value} {} \
      timing_func_slow.tsv {pin rf el tag worst arrival required slew} {}] {
    set channel [tympanum::table_open $path $name $columns]
    foreach row $rows { tympanum::row $channel {*}$row }
    close $channel
  }
  set wns 0.0
  set tns 0.0
  foreach row $checks {
    set slack [lindex $row 5]
    if {$slack < 0} {
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
    }
  }
  tympanum::write_file $path.figures [list func_slow [list setup_wns $wns setup_tns $tns]]
}
tympanum::write_file $folder/block.def "NETS 0 ;\nEND NETS\n"
write_export $folder/start {{2 setup late r clk -8.0} {5 setup late r clk -1.0}}
set state [dict create noise 3]
set u1_swap [dict create order 3 kind swap inst u1 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL other -]
set u2_swap [dict create order 4 kind swap inst u2 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL other -]
set u1_resize [dict create order 1 kind resize inst u1 from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R other -]

# The swap round's settling of one case: the traced paths come from the
# fixture instead of a timer.
proc settle {name checks swaps physical} {
  global folder state
  write_export $folder/$name $checks
  set comparison [tympanum::compare_checks $state $folder/start $folder/$name $folder/block.def $folder/block.def]
  set paths {}
  foreach check [concat [dict get $comparison broken] [dict get $comparison banded]] {
    set pin [lindex $check 1]
    lappend paths [expr {$pin eq "r1/D" ? [list $check {u1 r1} {n_in n_one}] : [list $check {u2 r2} {n_in2 n_two}]}]
  }
  set nets [tympanum::instance_net_names $folder/start]
  lassign [tympanum::settle_swaps $comparison $paths $swaps $nets $physical $nets] blamed unexplained noise figures
  dict create comparison $comparison blamed $blamed unexplained $unexplained noise $noise figures $figures
}

# A SWAP ON THE PATH
# r1/D loses 1.9 ps to the swap of u1, no reroute following. The band must
# not cover it, and neither the WNS nor the TNS may fall by it.
set result [settle swapped {{2 setup late r clk -9.9} {5 setup late r clk -1.0}} [list $u1_swap] {}]
expect {[llength [dict get $result comparison banded]] == 1} "r1/D at -9.9 ps is within the 3 ps band of its start"
expect {[dict exists [dict get $result blamed] 3]} "the swap of u1 is blamed for r1/D ([dict get $result blamed])"
expect {![llength [dict get $result noise]]} "r1/D is not taken as noise"
expect {[lsort [lmap entry [dict get $result figures] { lindex $entry 1 }]] eq {setup_tns setup_wns}} \
  "the scene's WNS and TNS fail for the swap's 1.9 ps ([dict get $result figures])"

# THE SAME DROP OFF EVERY CHANGED PATH
# With only u2 swapped, the 1.9 ps on r1/D is reroute noise.
set result [settle untouched {{2 setup late r clk -9.9} {5 setup late r clk -1.0}} [list $u2_swap] {}]
expect {![dict size [dict get $result blamed]] && ![llength [dict get $result unexplained]]} "nothing is blamed or left unexplained"
expect {[llength [dict get $result noise]] == 1} "r1/D is reroute noise"
expect {![llength [dict get $result figures]]} "the WNS and TNS may fall by the noise alone ([dict get $result figures])"

# A CHECKPOINT CHANGE ON THE PATH
# The resize of u1 came with the checkpoint, so no swap can be blamed, and
# the check is left unexplained: the checkpoint fails.
set result [settle resized {{2 setup late r clk -9.9} {5 setup late r clk -1.0}} [list $u2_swap] [list $u1_resize]]
expect {![dict size [dict get $result blamed]]} "no swap is blamed"
expect {[llength [dict get $result unexplained]] == 1 && [lindex [dict get $result unexplained] 0 1] eq "r1/D"} \
  "r1/D stays unexplained ([dict get $result unexplained])"

# NOISE BEYOND THE BAND IN SUM
# Two untouched checks each lose 2 ps: every check is within the band, but
# the TNS falls by 4 ps, more than the band allows.
set result [settle summed {{2 setup late r clk -10.0} {5 setup late r clk -3.0}} [list $u2_swap] {}]
expect {[llength [dict get $result noise]] == 1} "r1/D is noise ([dict get $result noise])"
expect {[dict exists [dict get $result blamed] 4]} "the swap of u2 is blamed for r2/D"
set result [settle summed_off {{2 setup late r clk -10.0} {5 setup late r clk -3.0}} {} {}]
expect {[llength [dict get $result noise]] == 2} "with no change both checks are noise"
expect {[lmap entry [dict get $result figures] { lindex $entry 1 }] eq {setup_tns}} \
  "the TNS, 4 ps down, fails the band ([dict get $result figures])"

finish_test
