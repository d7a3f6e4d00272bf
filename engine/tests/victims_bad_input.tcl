source [file join [file dirname [info script]] harness.tcl]

# Every faulty obligations file is refused with status 2 and one error line
# that names the fault, and nothing is written to the output folder.
set export [assemble victims $work_dir/export]

proc refused {name lines words {extra {}}} {
  global export work_dir
  set file [write_obligations $work_dir/$name.txt $lines]
  set out $work_dir/out_$name
  file delete -force $out
  set result [run_engine optimize --export $export --out $out --phase swap --threads 2 --obligations $file {*}$extra]
  check_refusal $result $name $words
  check [expr {![file exists $out]}] "$name: no output folder is written"
}

# GOOD
# Comment lines and blank lines are allowed.
set file [write_obligations $work_dir/good.txt {
  {# victims of the round}
  {}
  {func_slow ra/D slew - 230}
  {func_slow rh/D setup clk}
  {func_fast ba/Y cap - 40.5}
}]
set out $work_dir/good
optimize $export $out swap --obligations $file
check [expr {[summary_value $out obligations] == 4}] \
  "good: two electrical lines and a timing line of two checks make 4 obligations"

# MALFORMED
refused missing_target {{func_slow ra/D slew -}} {line 1: malformed electrical line}
refused missing_tag {{func_slow ra/D setup}} {line 1: malformed line}
refused tag_not_dash {{func_slow ra/D slew clk 230}} {malformed electrical line}
refused target_word {{func_slow ra/D slew - fast}} {target fast is not a number}
refused target_unit {{func_slow ra/D slew - 230ps}} {target 230ps is not a number}
refused target_negative {{func_slow ra/D slew - -5}} {target -5 is not a number of zero or more}
refused timing_extra {{func_slow ra/D setup clk 5}} {malformed timing line}
refused spaces {{{func_slow ra/D setup clk}}} {malformed line, the fields must be separated by single tabs}
refused double_tab [list [list "func_slow\tra/D\t\tsetup\tclk"]] {malformed line}
refused second_line [list {func_slow ra/D slew - 230} {func_slow ra/D hold}] {line 2: malformed line}
refused two_targets {{func_slow ra/D slew - 230} {func_slow ra/D slew - 220}} {a second target for ra/D slew}

# UNKNOWN NAMES
refused scene {{func_typ ra/D slew - 230}} {unknown scene func_typ}
refused pin {{func_slow ra/X slew - 230}} {unknown pin ra/X}
refused kind {{func_slow ra/D transition - 230}} {malformed timing line}
refused check_kind {{func_slow ra/D skew clk}} {unknown kind skew}
refused no_check {{func_slow ra/D recovery clk}} {no such check in the export}

# NO ENTRY OF THAT KIND
refused cap_on_input {{func_slow ra/D cap - 10}} {ra/D has no cap entry in electrical_func_slow.tsv}
refused fanout {{func_slow ba/Y fanout - 1}} {ba/Y has no fanout entry in electrical_func_slow.tsv}
refused port {{func_slow q_port slew - 230}} {q_port has no slew entry in electrical_func_slow.tsv}

# OPTIONS
refused physical {{func_slow ra/D slew - 230}} {--obligations applies to the swap phase only} {--phase physical}
set out $work_dir/out_repair_physical
file delete -force $out
set result [run_engine optimize --export $export --out $out --phase physical --threads 2 --repair-only]
check_refusal $result repair_physical {--repair-only applies to the swap phase only}
check [expr {![file exists $out]}] "repair_physical: no output folder is written"
set result [run_engine optimize --export $export --out $work_dir/out_missing --phase swap --threads 2 \
  --obligations $work_dir/missing.txt]
check_refusal $result missing {cannot read obligations file}

finish
