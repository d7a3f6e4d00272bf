source [file join [file dirname [info script]] harness.tcl]

# Every fault in a committed file stops the engine before it writes any
# output, with one error line that names the fault.
set export [assemble floors $work_dir/export]

set good {3 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}
set cases [list \
  "no such file"                       swap {}                                                          {cannot read committed file} \
  "a line of five fields"              swap {{3 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R}}           {expected LINE KIND INST FROM TO OTHER} \
  "a line number that is not a number" swap {{x3 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}}        {not a positive whole number} \
  "line numbers that fall"             swap [list $good {2 swap f3 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R -}] {must rise} \
  "an unknown kind"                    swap {{3 raise f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}}        {unknown change kind raise} \
  "a physical line in the swap phase"  swap {{3 resize f1 INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL -}}      {belongs to the physical phase} \
  "a swap line in the physical phase"  physical [list $good]                                            {belongs to the swap phase} \
  "an unknown instance"                swap {{3 swap g1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}}         {no instance g1} \
  "a master other than the export's"   swap {{3 swap f1 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R -}}         {f1 is INVx2_ASAP7_75t_SL in the export} \
  "an instance named twice"            swap [list $good {4 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}] {named by an earlier line} \
  "a swap to the same flavour"        swap {{3 swap s1 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_SL -}}        {is not a swap} \
  "a vt_lower that raises the Vt"      swap {{3 vt_lower f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}}     {is not a vt_lower} \
  "a swap with an OTHER"               swap {{3 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R n1}}        {takes - for OTHER} \
  "an unknown master"                  swap {{3 swap f1 INVx2_ASAP7_75t_SL INVx9_ASAP7_75t_R -}}         {not in library.tsv} \
  "a removal with a master to go to"   physical {{3 remove_buffer f2 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R -}} {has no master to go to} \
  "a removal of another net's buffer"  physical {{3 remove_buffer f2 BUFx2_ASAP7_75t_SL - w1}}          {f2 is driven by net f1_y} \
  "a pair with an unknown second cell" physical {{3 remove_pair f1 INVx2_ASAP7_75t_SL - g9}}             {no instance g9} \
  "a field with a space"               swap {{3 swap {f1 x} INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}}     {single tabs} \
]
set index 0
foreach {what phase lines words} $cases {
  incr index
  set path $work_dir/committed_$index.txt
  if {$what ne "no such file"} {
    set channel [open $path w]
    foreach line $lines {
      puts $channel [join $line \t]
    }
    close $channel
  }
  set out $work_dir/out_$index
  file delete -force $out
  set result [run_engine optimize --export $export --out $out --phase $phase --committed $path]
  check_refusal $result $what $words
  check [expr {![file exists $out]}] "$what: no output folder is written"
}

finish
