set test_name bad_inputs
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set odb $tiny_results/6_final.odb
set odb_sum [tympanum::sha256 $odb]

# arguments replace the tiny options where they start with the full set.
proc bad_case {name pattern arguments} {
  global tiny_options
  set out [fresh_dir bad_inputs_$name]
  if {[lindex $arguments 0] ne "-odb"} {
    set arguments [concat $tiny_options $arguments]
  }
  lassign [run_command check [concat $arguments [list -out $out]]] status message
  expect {$status == 1} "$name: the check stops"
  expect {[regexp -- $pattern $message]} "$name: the message says '$pattern' ($message)"
  expect {[lsort [glob -nocomplain -tails -directory $out *]] eq {report.txt}} "$name: only report.txt is written"
  expect {[file exists $out/report.txt] && [string match "*error:*" [tympanum::read_file $out/report.txt]]} "$name: report.txt gives the error"
}

# PLANTED FAULTS
set scratch [fresh_dir bad_inputs_files]
file mkdir $scratch

# A corner's Liberty file that does not exist
# The fast corner is the twelfth word of the tiny options.
set missing [list fast fast {*}[lrange [tiny_libraries FF] 1 end] $scratch/nothing.lib]
bad_case missing_liberty_file {Liberty file .*nothing.lib of corner fast does not exist} [lreplace $tiny_options 11 11 $missing]

# Signal cells whose masters have no Liberty view at one corner
set partial [lsearch -all -inline -not [tiny_libraries FF] *SIMPLE_SLVT*]
bad_case missing_liberty_view {corner fast has no Liberty view of .*_SL} [lreplace $tiny_options 11 11 [list fast fast {*}$partial]]

# An SDC name that matches nothing
set sdc [tympanum::read_file $tiny_cases/func.sdc]
tympanum::write_file $scratch/unmatched.sdc "$sdc\nset_false_path -to \[get_pins no_such_cell/D\]\n"
bad_case unmatched_sdc {names objects that are not in the design.*no_such_cell} [lreplace $tiny_options 7 7 [list lowrate $scratch/unmatched.sdc]]

# A block that is placed and clocked but not routed
set unrouted [lreplace $tiny_options 1 1 $tiny_results/5_1_grt.odb]
set out [fresh_dir bad_inputs_unrouted]
lassign [run_command check [concat $unrouted [list -out $out -verilog ""]]] status message
expect {$status == 1 && [string match "*not routed*" $message]} "unrouted: the check stops with '$message'"

# A SPEF that misses a routed net, and one of another design
set spef_text [tympanum::read_file $tiny_results/6_final.spef]
set first [string first "*D_NET" $spef_text]
set next [string first "*D_NET" $spef_text [expr {$first + 1}]]
tympanum::write_file $scratch/stale.spef [string replace $spef_text $first [expr {$next - 1}] ""]
bad_case stale_spef {SPEF .*stale.spef does not match the database: 1 routed nets missing} [list -spef [list slow $scratch/stale.spef] -spef [list fast $tiny_results/6_final.spef]]
tympanum::write_file $scratch/other.spef [regsub {\*DESIGN "tiny"} $spef_text {*DESIGN "other"}]
bad_case other_spef {SPEF .*other.spef is for design 'other'} [list -spef [list slow $scratch/other.spef] -spef [list fast $scratch/other.spef]]

# A corner or a mode named twice
bad_case corner_twice {a corner name is given twice} [lreplace $tiny_options 11 11 [list slow fast {*}[tiny_libraries FF]]]
bad_case mode_twice {a mode name is given twice} [lreplace $tiny_options 7 7 [list func $tiny_cases/lowrate.sdc]]

expect {[tympanum::sha256 $odb] eq $odb_sum} "the start database is unchanged"

# THE GOOD START
# Taps, fillers and decaps have no Liberty view and must not stop the check.
set out [fresh_dir bad_inputs_good]
lassign [run_command check [concat $tiny_options [list -out $out]]] status message
expect {$status == 0} "the tiny start passes the check ($message)"

finish_test
