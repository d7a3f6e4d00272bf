namespace eval faults {
  variable columns {id group file line operator original faulted check seed status reason}
  variable deleted "(deleted)"
}

# Lines are kept verbatim, so a line with a tab is never drawn.
proc faults::load {path} {
  variable columns
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path r]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  if {[lindex $lines 0] ne [join $columns \t]} {
    error "$path does not start with the header [join $columns {, }]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      error "$path:$number has [llength $fields] fields, [llength $columns] expected"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    if {![string is integer -strict [dict get $row id]] || ![string is integer -strict [dict get $row line]]} {
      error "$path:$number has no whole id or line number"
    }
    if {[dict get $row status] ni {open equivalent gone no-build}} {
      error "$path:$number has the unknown status [dict get $row status]"
    }
    lappend rows $row
  }
  return $rows
}

proc faults::format_row {row} {
  variable columns
  set fields {}
  foreach column $columns {
    set field [dict get $row $column]
    if {[string first \t $field] >= 0 || [string first \n $field] >= 0} {
      error "row [dict get $row id]: $column holds a tab or a newline"
    }
    lappend fields $field
  }
  return [join $fields \t]
}

proc faults::add {path rows} {
  variable columns
  set lines {}
  if {![file exists $path]} {
    lappend lines [join $columns \t]
  }
  foreach row $rows {
    lappend lines [format_row $row]
  }
  set handle [open $path a]
  puts $handle [join $lines \n]
  close $handle
}

# Only the status and its reason of a row ever change.
proc faults::mark {path id status reason} {
  variable columns
  set rows [load $path]
  set found 0
  set lines [list [join $columns \t]]
  foreach row $rows {
    if {[dict get $row id] == $id} {
      dict set row status $status
      dict set row reason [string map {\t " " \n " "} $reason]
      set found 1
    }
    lappend lines [format_row $row]
  }
  if {!$found} {
    error "$path has no row $id"
  }
  set handle [open $path.new w]
  puts $handle [join $lines \n]
  close $handle
  file rename -force $path.new $path
}
