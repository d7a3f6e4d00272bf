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
# register is named by its output net. Of the inverters c1 to c6 between rd
# and re, c5 still reaches rd through four cells and c6 does not.
set export [assemble signatures $work_dir/export]
set found [signatures_of $export $work_dir/signatures.txt]

check [expr {[dict exists $found u1] && [dict exists $found u2] && [dict get $found u1] eq [dict get $found u2]}] \
  "u1 and u2 of one family between the same registers share a signature"
expect_signature $found u1 "NAND2|B:qa,qb|F:qc"
expect_signature $found u3 "NAND2|B:qa,qb|F:qc"
expect_signature $found c1 "INV|B:qd|F:"
expect_signature $found c5 "INV|B:qd|F:qe"
expect_signature $found c6 "INV|B:|F:qe"
expect_signature $found cout "INV|B:qe|F:o0"

# SHARED SIGNATURES
# Each row counts the instances that carry its signature, so a change list
# can say whether its instance was the only one.
set shared {}
foreach row [read_table $work_dir/signatures.txt] {
  dict set shared [dict get $row name] [expr {[dict exists $row shared] ? [dict get $row shared] : "none"}]
}
foreach {inst count} {u1 3 u2 3 u3 3 c1 1 c5 4 c6 1 cout 1} {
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

# RENAMED REGISTER
# The net on ra's output becomes qa_renamed in the netlist tables and the SPEF.
set renamed $work_dir/renamed
file delete -force $renamed
file copy $export $renamed
check [rewrite $renamed/nets.tsv {\tqa\t} "\tqa_renamed\t"] "fixture: net qa renamed"
foreach corner {slow fast} {
  rewrite $renamed/spef/$corner.spef {\*D_NET qa } "*D_NET qa_renamed "
}
rehash $renamed
set after [signatures_of $renamed $work_dir/signatures_renamed.txt]

check [expr {[dict exists $after u1] && [dict exists $found u1] && [dict get $after u1] ne [dict get $found u1]}] \
  "renaming a bounding register changes u1's signature"
expect_signature $after u1 "NAND2|B:qa_renamed,qb|F:qc"
expect_signature $after u2 "NAND2|B:qa_renamed,qb|F:qc"
expect_signature $after c5 "INV|B:qd|F:qe"

finish
