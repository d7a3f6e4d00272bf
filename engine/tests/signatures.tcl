source [file join [file dirname [info script]] harness.tcl]

proc expected {text} {
  string range [exec sha256sum << $text] 0 15
}

proc signatures_of {export file} {
  set result [run_engine signatures --export $export --out $file]
  check [expr {[dict get $result status] == 0}] "signatures exits with 0"
  set inst_map [id_map $export/instances.tsv]
  set found {}
  if {![file exists $file]} {
    check 0 "signatures writes $file"
    return $found
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {[^\t ]+} $line]
    set signature ""
    set inst ""
    foreach field $fields {
      if {[regexp {^[0-9a-f]{16}$} $field]} {
        set signature $field
      } elseif {$inst eq "" && [dict exists $inst_map $field]} {
        set inst [dict get $inst_map $field]
      } elseif {$inst eq "" && $field in [dict values $inst_map]} {
        set inst $field
      }
    }
    if {$inst ne "" && $signature ne ""} {
      dict set found $inst $signature
    }
  }
  close $channel
  return $found
}

proc expect_signature {found inst text} {
  set want [expected $text]
  set got [expr {[dict exists $found $inst] ? [dict get $found $inst] : "none"}]
  check [expr {$got eq $want}] "$inst has the signature of '$text' ($want, got $got)"
}

# ONE FAMILY, SAME REGISTERS
# u1 (NAND2x1) and u2 (NAND2x2) both sit between ra, rb and rc, and a
# register is named by its instance. Of the inverters c1 to c6 between rd
# and re, c5 still reaches rd through four cells and c6 does not.
set export [assemble signatures $work_dir/export]
set found [signatures_of $export $work_dir/signatures.txt]

check [expr {[dict exists $found u1] && [dict exists $found u2] && [dict get $found u1] eq [dict get $found u2]}] \
  "u1 and u2 of one family between the same registers share a signature"
expect_signature $found u1 "2|NAND2|B:ra,rb|F:rc"
expect_signature $found u3 "2|NAND2|B:ra,rb|F:rc"
expect_signature $found c1 "2|INV|B:rd|F:"
expect_signature $found c5 "2|INV|B:rd|F:re"
expect_signature $found c6 "2|INV|B:|F:re"
expect_signature $found cout "2|INV|B:re|F:o0"

# BUFFERS ARE NOT COUNTED
# d5 reaches rf through four inverters and then two buffers, which the
# bound does not count, and the buffers themselves see four inverters ahead.
expect_signature $found d5 "2|INV|B:rf|F:rg"
expect_signature $found d1 "2|INV|B:rf|F:rg"
expect_signature $found b1 "2|BUF|B:rf|F:"

# SHARED SIGNATURES
# Each row counts the instances that carry its signature, so a change list
# can say whether its instance was the only one.
set shared {}
foreach row [read_table $work_dir/signatures.txt] {
  dict set shared [dict get $row name] [expr {[dict exists $row shared] ? [dict get $row shared] : "none"}]
}
foreach {inst count} {u1 3 u2 3 u3 3 c1 1 c5 4 c6 1 cout 1 d5 5 b1 2} {
  set got [expr {[dict exists $shared $inst] ? [dict get $shared $inst] : "none"}]
  check [expr {$got eq $count}] "$inst shares its signature with [expr {$count - 1}] others ($got)"
}

# FIXED REASONS
# Registers are clock cells that no change may touch; the logic has no reason.
set fixed {}
foreach row [read_table $work_dir/signatures.txt] {
  dict set fixed [dict get $row name] [expr {[dict exists $row fixed] ? [dict get $row fixed] : "none"}]
}
foreach {inst reason} {ra clock re clock u1 - c5 -} {
  set got [expr {[dict exists $fixed $inst] ? [dict get $fixed $inst] : "none"}]
  check [expr {$got eq $reason}] "$inst is fixed for reason '$reason' ($got)"
}

# RENAMED OUTPUT NET
# Synthesis numbers a register's output net anew on every run. The net on
# ra's output becomes qa_renamed in the netlist tables and the SPEF, and no
# signature may move.
set renamed $work_dir/renamed
file delete -force $renamed
file copy $export $renamed
check [rewrite $renamed/nets.tsv {\tqa\t} "\tqa_renamed\t"] "fixture: net qa renamed"
foreach corner {slow fast} {
  rewrite $renamed/spef/$corner.spef {\*D_NET qa } "*D_NET qa_renamed "
}
rehash $renamed
set after [signatures_of $renamed $work_dir/signatures_renamed.txt]
foreach inst {u1 u2 u3 ra rb c5} {
  check [expr {[dict exists $after $inst] && [dict exists $found $inst] && [dict get $after $inst] eq [dict get $found $inst]}] \
    "renaming ra's output net leaves $inst's signature as it was"
}

# RENAMED REGISTER
# A register of another name is another register.
set moved $work_dir/moved
file delete -force $moved
file copy $export $moved
check [rewrite $moved/instances.tsv {\tra\t} "\tra_moved\t"] "fixture: instance ra renamed"
rewrite $moved/pins.tsv {\tra/} "\tra_moved/"
foreach corner {slow fast} {
  rewrite $moved/spef/$corner.spef {\mra:} "ra_moved:"
}
rehash $moved
set after [signatures_of $moved $work_dir/signatures_moved.txt]
expect_signature $after u1 "2|NAND2|B:ra_moved,rb|F:rc"
expect_signature $after c5 "2|INV|B:rd|F:re"

# MACRO PINS
# A macro is named by its instance and the pin that the walk meets: hi and
# the two hold buffers behind it all end at ram/wd_in[0].
set floors [assemble floors $work_dir/floors]
set found [signatures_of $floors $work_dir/signatures_floors.txt]
expect_signature $found hi "2|INV|B:w|F:ram/wd_in\[0\]"
expect_signature $found h2 "2|BUF|B:w|F:ram/wd_in\[0\]"
expect_signature $found f1 "2|INV|B:rf1|F:rf2"

finish
