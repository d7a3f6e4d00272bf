set test_name attribution
source [file join [file dirname [info script]] harness.tcl]

set folder [fresh_dir attribution]
file mkdir $folder/start $folder/after

proc write_export {path checks limits} {
  tympanum::set_header case 0000000000000000
  foreach {name columns rows} [list \
      pins.tsv {pin inst name dir net} {{0 0 u1/A in 0} {1 0 u1/Y out 1} {2 1 r1/D in 1} {3 1 r1/CLK in 2} {4 2 u2/A in 1} {5 2 u2/Y out 3}} \
      nets.tsv {net name driver clock special} {{0 n_in -1 0 0} {1 n_mid 1 0 0} {2 clk_leaf -1 1 0} {3 n_out 5 0 0}} \
      instances.tsv {inst name master x y orient status flags} {{0 u1 BUFx2_ASAP7_75t_R 0 0 R0 PLACED -} {1 r1 DFFHQNx1_ASAP7_75t_R 1 0 R0 PLACED sequential} {2 u2 INVx1_ASAP7_75t_R 2 0 R0 PLACED -}} \
      library.tsv {master corner liberty cell area family vt drive} {{BUFx2_ASAP7_75t_R fast x BUFx2_ASAP7_75t_R 0.1 BUF R x2} {DFFHQNx1_ASAP7_75t_R fast x DFFHQNx1_ASAP7_75t_R 0.3 DFFHQN R x1} {INVx1_ASAP7_75t_R fast x INVx1_ASAP7_75t_R 0.05 INV R x1}} \
      checks_s.tsv {pin kind el rf tag slack} $checks \
      electrical_s.tsv {pin kind limit value} $limits \
      timing_s.tsv {pin rf el tag worst arrival required slew} {{3 r late clk 1 50.0 - 10.0}}] {
    set channel [tympanum::table_open $path $name $columns]
    foreach row $rows { tympanum::row $channel {*}$row }
    close $channel
  }
}

write_export $folder/start {{2 hold early r clk 3.0} {2 setup late r clk -5.0} {5 output_setup late r clk 20.0}} {{1 cap 46.08 44.0}}
write_export $folder/after {{2 hold early r clk -1.0} {2 setup late r clk -6.5} {5 output_setup late r clk -8.0}} {{1 cap 46.08 47.5}}
tympanum::write_file $folder/start.figures {s {setup_wns -5.0 setup_tns -5.0}}
tympanum::write_file $folder/after.figures {s {setup_wns -8.0 setup_tns -14.5}}
tympanum::write_file $folder/start.def "NETS 2 ;\n- n_mid ( u1 Y ) ( r1 D ) + ROUTED M2 ( 0 0 ) ( 10 0 ) ;\n- clk_leaf ( r1 CLK ) + ROUTED M4 ( 0 0 ) ( 0 20 ) ;\nEND NETS\n"
tympanum::write_file $folder/after.def "NETS 2 ;\n- n_mid ( u1 Y ) ( r1 D ) + ROUTED M2 ( 0 0 ) ( 10 0 ) ;\n- clk_leaf ( r1 CLK ) + ROUTED M4 ( 0 0 ) ( 5 0 ) ( 5 20 ) ;\nEND NETS\n"

set comparison [tympanum::compare_with_start [dict create noise 2] $folder/start $folder/after $folder/start.def $folder/after.def]
set broken [lmap check [dict get $comparison broken] { lrange $check 1 2 }]
expect {{r1/D hold} in $broken} "hold at +3 ps going to -1 ps is broken"
expect {{r1/D setup} ni $broken} "setup failing at the start and worse by 1.5 ps stays within the 2 ps band"
expect {{u2/Y output_setup} in $broken} "setup that met at the start and fails now is broken"
expect {[llength [dict get $comparison figures]] == 2} "the scene's WNS and TNS are worse than the band allows"
expect {[lindex [dict get $comparison electrical] 0 1] eq "u1/Y"} "the capacitance limit at u1/Y is newly broken"
expect {[dict get $comparison clock_wiring] eq "clk_leaf"} "the rerouted clock net is found"

# TRACING
# The hold path runs through clk_leaf and r1 only; the removal touched n_mid.
set removal [dict create order 7 kind remove_buffer inst u1 from BUFx2_ASAP7_75t_R to - other n_mid]
set hold [lsearch -inline -index 2 [dict get $comparison broken] hold]
set paths [list [list $hold {r1} {clk_leaf}]]
lassign [tympanum::attribute $paths [list $removal] [tympanum::instance_net_names $folder/start]] blamed left
expect {![dict size $blamed] && [llength $left] == 1} "the hold miss with no change on its path becomes a repair obligation"
tympanum::write_obligations $folder/obligations.txt $left
expect {[string trim [tympanum::read_file $folder/obligations.txt]] eq "s\tr1/D\thold\tclk"} "the obligation names scene, pin, kind and tag"

set electrical [lindex [dict get $comparison electrical] 0]
set paths [list [list [list [lindex $electrical 0] [lindex $electrical 1] cap late - -] {u1} {n_in n_mid}]]
lassign [tympanum::attribute $paths [list $removal] [tympanum::instance_net_names $folder/start]] blamed left
expect {[dict exists $blamed 7]} "the capacitance miss reverts the removal that merged its net"

finish_test
