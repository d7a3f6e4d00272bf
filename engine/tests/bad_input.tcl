source [file join [file dirname [info script]] harness.tcl]

set good [assemble chain $work_dir/good]
set result [run_engine verify --export $good]
check [expr {[dict get $result status] == 0}] "the undamaged folder is accepted"

proc damaged {name} {
  global good work_dir
  set dir $work_dir/$name
  file delete -force $dir
  file copy $good $dir
  return $dir
}

# Every command must stop with status 2 and one error line that names the
# fault, and write nothing to its output folder.
proc expect_refusal {dir what words} {
  global work_dir
  foreach command {verify leakage optimize} {
    set out $work_dir/out_[file tail $dir]_$command
    file delete -force $out
    set arguments [list $command --export $dir]
    if {$command eq "optimize"} {
      lappend arguments --out $out --phase swap --threads 2
    }
    set result [run_engine {*}$arguments]
    check [expr {[dict get $result status] == 2}] "$what: $command exits with 2"
    set errors 0
    set relevant 0
    set others {}
    foreach line [split [string trim [dict get $result stderr]] \n] {
      if {[regexp {^tympanum-engine: error: \S} $line]} {
        incr errors
        if {[regexp -nocase $words $line]} {
          incr relevant
        }
      } elseif {$line ne "" && ![regexp {^tympanum-engine: wall } $line]} {
        lappend others $line
      }
    }
    check [expr {$errors == 1 && [llength $others] == 0}] \
      "$what: $command prints exactly one error line ($errors, other lines: [llength $others])"
    check [expr {$relevant == 1}] "$what: $command names the fault ($words)"
    check [expr {![file exists $out] || [llength [glob -nocomplain $out/*]] == 0}] \
      "$what: $command writes nothing to its output folder"
  }
}

# VERSION
set dir [damaged version]
foreach path [glob $dir/*.tsv] {
  rewrite $path {\tversion=1\t} "\tversion=2\t"
}
rewrite $dir/manifest.tsv "meta\tversion\t1" "meta\tversion\t2"
reseal $dir
expect_refusal $dir "format version 2" version

# UNITS
set dir [damaged units]
check [rewrite $dir/timing_func_slow.tsv {\ttime=ps\t} "\ttime=ns\t"] "fixture: timing_func_slow.tsv header edited"
reseal $dir
expect_refusal $dir "time unit ns in one file" {unit|time}

set dir [damaged cap_units]
check [rewrite $dir/libpins.tsv {\tcap=fF\t} "\tcap=pF\t"] "fixture: libpins.tsv header edited"
reseal $dir
expect_refusal $dir "capacitance unit pF in one file" {unit|cap}

# CHECKSUM
# One slack is changed after the manifest was written.
set dir [damaged checksum]
check [rewrite $dir/checks_func_slow.tsv {\t151\.1489} "\t151.1490"] "fixture: one slack edited"
expect_refusal $dir "file that does not match its SHA-256" {sha|checksum|digest|manifest}

# NETLIST HASH
set dir [damaged netlist]
check [rewrite $dir/nets.tsv {netlist=[0-9a-f]+} netlist=0123456789abcdef] "fixture: nets.tsv hash edited"
reseal $dir
expect_refusal $dir "file with another netlist hash" {netlist|hash}

# PIN CAPACITANCE
# INVx1_ASAP7_75t_SL A reads 0.617966 fF rising in the SS Liberty file.
# The export claims 0.6500 fF, 5% more.
set dir [damaged pin_cap]
check [rewrite $dir/libpins.tsv "INVx1_ASAP7_75t_SL\tslow\tA\tin\t0.617966\t" "INVx1_ASAP7_75t_SL\tslow\tA\tin\t0.6500\t"] \
  "fixture: libpins.tsv capacitance edited"
reseal $dir
expect_refusal $dir "pin capacitance 5% off the Liberty file" {capacitance|cap}

# PIN NAME FOR AN ID
# activity.tsv numbers its pins like every other table. A name in place of
# an id is refused, because a port named 3 cannot be told from pin 3.
set dir [damaged activity_name]
check [rewrite $dir/activity.tsv {\n3\t0\.2} "\nb1/A\t0.2"] "fixture: activity.tsv names b1/A"
reseal $dir
expect_refusal $dir "a pin name in the pin column of activity.tsv" {activity\.tsv.*(integer|pin)}

finish
