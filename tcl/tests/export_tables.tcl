set test_name export_tables
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set engine [engine_path]
expect {$engine ne ""} "the engine is built"

set out [fresh_dir export_tables]
lassign [run_command export [concat $tiny_options [list -out $out]]] status message
expect {$status == 0} "the export runs ($message)"
set folder $out/export

# ENGINE READS IT
set status [catch {exec $engine verify --export $folder} text]
expect {$status == 0} "tympanum-engine verify accepts the folder"
regexp {leakage ([0-9.]+) pW} $text -> engine_leakage
set figures [tympanum::read_file $out/export.figures]
set sta_leakage [dict get $figures func_fast leakage_pw]
expect {[info exists engine_leakage] && abs($engine_leakage - $sta_leakage) < 0.005 * $sta_leakage} \
  "the engine's leakage is within 0.5% of OpenSTA's ([expr {[info exists engine_leakage] ? $engine_leakage : {-}}] against $sta_leakage pW)"

# TWO LAUNCH CLOCKS
# In func mode m2 is clocked by clk_a and takes b2 from clk_b under the
# second set_max_delay, so its D pins carry clk_a@1 and clk_b@2.
set names {}
foreach row [tympanum::table_read $folder/pins.tsv] {
  dict set names [dict get $row pin] [dict get $row name]
}
set tags {}
foreach row [tympanum::table_read $folder/timing_func_slow.tsv] {
  set name [dict get $names [dict get $row pin]]
  if {[string match {m2\[3\]*/D} $name] && [dict get $row el] eq "late"} {
    dict set tags [dict get $row tag] 1
  }
}
expect {[dict exists $tags clk_a@1] && [dict exists $tags clk_b@2]} "m2\[3\]/D has an arrival for each launch clock ([dict keys $tags])"
set kinds {}
foreach row [tympanum::table_read $folder/checks_func_slow.tsv] {
  set name [dict get $names [dict get $row pin]]
  if {[string match {m2\[3\]*/D} $name] && [dict get $row el] eq "late"} {
    dict set kinds [dict get $row tag] [dict get $row kind]
  }
}
expect {[dict exists $kinds clk_a@1] && [dict get $kinds clk_a@1] eq "setup"} "the clk_a path into m2\[3\] is a setup check"
expect {[dict exists $kinds clk_b@2] && [dict get $kinds clk_b@2] eq "max_delay"} "the clk_b path into m2\[3\] is a max_delay check"

# HELD PINS
# Tie-cell outputs are held at their value, and in func mode the case
# analysis holds sel_b low at every cell input on its net.
set masters {}
foreach row [tympanum::table_read $folder/instances.tsv] {
  dict set masters [dict get $row inst] [dict get $row master]
}
set logic {}
foreach row [tympanum::table_read $folder/activity.tsv] {
  dict set logic [dict get $row pin] [dict get $row logic]
}
set ties {}
set select {}
set sel_b_net ""
set pin_rows [tympanum::table_read $folder/pins.tsv]
foreach row $pin_rows {
  if {[dict get $row name] eq "sel_b"} { set sel_b_net [dict get $row net] }
}
foreach row $pin_rows {
  set pin [dict get $row pin]
  set value [expr {[dict exists $logic $pin] ? [dict get $logic $pin] : "none"}]
  if {[dict get $row inst] >= 0 && [dict get $row dir] eq "out"
      && [regexp {^TIE(HI|LO)} [dict get $masters [dict get $row inst]] -> kind]} {
    lappend ties [expr {$value eq ($kind eq "HI" ? 1 : 0)}]
  }
  if {[dict get $row inst] >= 0 && [dict get $row net] eq $sel_b_net && [dict get $row dir] eq "in"} {
    lappend select $value
  }
}
expect {[llength $ties] > 0 && "0" ni $ties} "every tie-cell output is held at its value in activity.tsv ([llength $ties] ties)"
expect {[llength $select] > 0 && [lsort -unique $select] eq "0"} "the cell inputs on sel_b are held at 0 in func mode ($select)"
expect {[llength [lsearch -all -inline -not -regexp [dict values $logic] {^[01-]$}]] == 0} "activity.tsv gives logic as 0, 1 or -"

# WRONG VERSION
set old $out/old_version
file copy $folder $old
set text [tympanum::read_file $old/instances.tsv]
tympanum::write_file $old/instances.tsv [regsub {version=1} $text {version=2}]
set manifest [tympanum::read_file $old/manifest.tsv]
regsub {(\tinstances.tsv\t)[0-9a-f]+} $manifest "\\1[tympanum::sha256 $old/instances.tsv]" manifest
tympanum::write_file $old/manifest.tsv $manifest
set status [catch {tympanum::table_read $old/instances.tsv} message]
expect {$status && [string match "*export version 2*reads version 1*" $message]} "the Tcl reader refuses version 2 ($message)"
set status [catch {exec $engine verify --export $old} message]
expect {$status && [string match "*version 2*" $message]} "the engine refuses version 2"
set state [dict create engine $engine threads 2 swap_margin 2 route_margin_setup 10 route_margin_hold 5 electrical_margin 0.1 work $out]
set status [catch {tympanum::run_engine $state physical $old $out/engine_old} message]
expect {$status && [string match "tympanum: the engine refused its input:*version 2*" $message]} "recover relays the refusal as one message ($message)"

finish_test
