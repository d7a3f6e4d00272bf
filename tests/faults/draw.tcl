#!/usr/bin/env tclsh

set usage {usage:
  tclsh tests/faults/draw.tcl -group GROUP -seed N [-count 1] [-table FILE] [-root DIR]
  tclsh tests/faults/draw.tcl -list GROUP [-root DIR]
  tclsh tests/faults/draw.tcl -mark ID -status equivalent|gone|no-build|open -reason TEXT [-table FILE]}

set here [file dirname [file normalize [info script]]]
source [file join $here table.tcl]

# GROUPS
# Each entry is {pattern language check}. The check is the make target that
# must fail once the fault is planted.
set groups {
  engine      {{engine/src/*.cc cxx unit} {engine/src/*.hh cxx unit}}
  tcl         {{tcl/*.tcl tcl tcl-test}}
  constraints {{flow/linkctl/*.sdc sdc sdc-check}}
}

# OPERATORS
set operators {
  cxx  {relational arithmetic constant boolean negate delete}
  tcl  {relational arithmetic constant boolean negate delete}
  sdc  {number delete min_max early_late}
  make {number delete}
}

# RANDOM NUMBERS
# splitmix64, so that a seed gives the same draw on every Tcl version
set random_state 0

proc seed_random {seed} {
  set ::random_state [expr {$seed & 0xFFFFFFFFFFFFFFFF}]
}

proc random_below {count} {
  set mask 0xFFFFFFFFFFFFFFFF
  set ::random_state [expr {($::random_state + 0x9E3779B97F4A7C15) & $mask}]
  set z $::random_state
  set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
  set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $mask}]
  set z [expr {$z ^ ($z >> 31)}]
  return [expr {$z % $count}]
}

# MASKING
# Each masker returns the file's lines with comments, the inside of string
# literals and preprocessor lines blanked, one for one and of equal length,
# so that operators are only found in code.
proc blank {text} {
  regsub -all {[^\t]} $text " "
}

proc mask_cxx {lines} {
  set masked {}
  set in_comment 0
  set continued 0
  foreach line $lines {
    set length [string length $line]
    if {!$in_comment && ($continued || [regexp {^\s*#} $line])} {
      set continued [expr {[string index $line end] eq "\\"}]
      lappend masked [blank $line]
      continue
    }
    set out ""
    set i 0
    while {$i < $length} {
      set char [string index $line $i]
      set pair [string range $line $i [expr {$i + 1}]]
      if {$in_comment} {
        if {$pair eq "*/"} {
          append out "  "
          incr i 2
          set in_comment 0
        } else {
          append out " "
          incr i
        }
        continue
      }
      if {$pair eq "//"} {
        append out [string repeat " " [expr {$length - $i}]]
        break
      }
      if {$pair eq "/*"} {
        append out "  "
        incr i 2
        set in_comment 1
        continue
      }
      if {$char eq "\"" || ($char eq "'" && ![regexp {[0-9A-Fa-f]} [string index $line [expr {$i - 1}]]])} {
        append out $char
        incr i
        while {$i < $length} {
          set inner [string index $line $i]
          if {$inner eq "\\"} {
            append out "  "
            incr i 2
            continue
          }
          if {$inner eq $char} {
            append out $char
            incr i
            break
          }
          append out " "
          incr i
        }
        continue
      }
      append out $char
      incr i
    }
    lappend masked [string range $out 0 [expr {$length - 1}]]
  }
  return $masked
}

# Tcl and SDC: a comment starts at a command's first word, quotes open only
# at the start of a word, and escaped braces do not count.
proc mask_tcl {lines} {
  set masked {}
  set in_quote 0
  foreach line $lines {
    set length [string length $line]
    set out ""
    set command_start [expr {!$in_quote}]
    set i 0
    while {$i < $length} {
      set char [string index $line $i]
      if {$char eq "\\"} {
        append out "  "
        incr i 2
        continue
      }
      if {$in_quote} {
        if {$char eq "\""} {
          append out $char
          set in_quote 0
        } else {
          append out " "
        }
        incr i
        continue
      }
      if {$command_start && $char eq "#"} {
        append out [string repeat " " [expr {$length - $i}]]
        break
      }
      if {$char eq "\"" && ($i == 0 || [string is space [string index $line [expr {$i - 1}]]]
                            || [string index $line [expr {$i - 1}]] eq "\[")} {
        append out $char
        set in_quote 1
        incr i
        continue
      }
      if {$char eq ";" || $char eq "\[" || $char eq "\{"} {
        set command_start 1
      } elseif {![string is space $char]} {
        set command_start 0
      }
      append out $char
      incr i
    }
    lappend masked [string range $out 0 [expr {$length - 1}]]
  }
  return $masked
}

proc mask_make {lines} {
  set masked {}
  foreach line $lines {
    set out $line
    if {[regexp -indices {(^|[^\\])#} $line found]} {
      set start [lindex $found 1]
      set out [string range $line 0 [expr {$start - 1}]][blank [string range $line $start end]]
    }
    lappend masked $out
  }
  return $masked
}

# MUTATIONS
# Every finder returns a list of {operator faulted-line}.
proc replace_range {line first last text} {
  return [string range $line 0 [expr {$first - 1}]]$text[string range $line [expr {$last + 1}] end]
}

proc find_swaps {operator line masked pattern swaps} {
  set found {}
  foreach {whole token} [regexp -all -indices -inline $pattern $masked] {
    lassign $token first last
    set text [string range $line $first $last]
    if {[dict exists $swaps $text]} {
      lappend found [list $operator [replace_range $line $first $last [dict get $swaps $text]]]
    }
  }
  return $found
}

proc find_relational {line masked language} {
  set found [find_swaps relational $line $masked {(?:^|\s)(<=|>=|==|!=|<|>)(?=\s)} \
                 {< <= <= < > >= >= > == != != ==}]
  if {$language eq "tcl"} {
    lappend found {*}[find_swaps relational $line $masked {\s(eq|ne)(?=\s)} {eq ne ne eq}]
  }
  return $found
}

# A + or - beside a string literal is most often a concatenation.
proc find_arithmetic {line masked language} {
  set found {}
  foreach {whole token} [regexp -all -indices -inline {(?:^|\s)([-+*/])(?=\s)} $masked] {
    lassign $token first last
    set left [string trimright [string range $masked 0 [expr {$first - 1}]]]
    set right [string trimleft [string range $masked [expr {$last + 1}] end]]
    if {$language eq "cxx" && ([string index $left end] eq "\"" || [string index $right 0] eq "\"")} {
      continue
    }
    set swapped [dict get {+ - - + * / / *} [string range $line $first $last]]
    lappend found [list arithmetic [replace_range $line $first $last $swapped]]
  }
  return $found
}

proc find_boolean {line masked language} {
  find_swaps boolean $line $masked {(?:^|\s)(&&|\|\|)(?=\s)} {&& || || &&}
}

proc find_min_max {line masked language} {
  find_swaps min_max $line $masked {(?:^|\s)(-min|-max)(?=\s|$)} {-min -max -max -min}
}

proc find_early_late {line masked language} {
  find_swaps early_late $line $masked {(?:^|\s)(-early|-late)(?=\s|$)} {-early -late -late -early}
}

# The condition must close on its own line.
proc find_negate {line masked language} {
  if {$language eq "cxx"} {
    set pattern {\m(?:if|while)\s*(\()}
    set open "("
    set close ")"
  } else {
    set pattern {(?:^|[\s;\[\{])(?:if|elseif|while)\s+(\{)}
    set open "\{"
    set close "\}"
  }
  set found {}
  foreach {whole bracket} [regexp -all -indices -inline $pattern $masked] {
    set first [lindex $bracket 0]
    set depth 0
    set last -1
    for {set i $first} {$i < [string length $masked]} {incr i} {
      set char [string index $masked $i]
      if {$char eq $open} {
        incr depth
      } elseif {$char eq $close} {
        incr depth -1
        if {$depth == 0} {
          set last $i
          break
        }
      }
    }
    if {$last < 0} {
      continue
    }
    set condition [string range $line [expr {$first + 1}] [expr {$last - 1}]]
    lappend found [list negate [replace_range $line $first $last "$open!($condition)$close"]]
  }
  return $found
}

# Numbers: C++ suffixes are kept, hex values are never negated, and a number
# inside a name (x1p5, fakeram7_256x32, rx_clk@2) is not a number.
proc number_variants {text language} {
  set suffix ""
  if {$language eq "cxx"} {
    regexp {^(.*?)([uUlLfF]*)$} $text -> text suffix
  }
  if {[string match -nocase 0x* $text]} {
    set value [expr {$text}]
    if {$value == 0} {
      return {}
    }
    set variants [list [list zero 0x0$suffix] [list double [format 0x%X [expr {$value * 2}]]$suffix]]
    if {$value > 1} {
      lappend variants [list halve [format 0x%X [expr {$value / 2}]]$suffix]
    }
    return $variants
  }
  if {[regexp {^[0-9]+$} $text]} {
    scan $text %d value
    if {$value == 0} {
      return {}
    }
    set variants [list [list zero 0$suffix] [list double [expr {$value * 2}]$suffix]]
    if {$value > 1} {
      if {$value % 2 == 1 && $language eq "sdc"} {
        lappend variants [list halve [expr {$value / 2.0}]]
      } else {
        lappend variants [list halve [expr {$value / 2}]$suffix]
      }
    }
    return $variants
  }
  set value [expr {double($text)}]
  if {$value == 0.0} {
    return {}
  }
  set zero [expr {$language eq "cxx" ? "0.0" : "0"}]
  return [list [list zero $zero$suffix] [list double [expr {$value * 2}]$suffix] \
              [list halve [expr {$value / 2}]$suffix]]
}

proc find_numbers {line masked language operator} {
  set found {}
  set pattern {(?:0[xX][0-9a-fA-F]+|(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?)[uUlLfF]*}
  if {$language ne "cxx"} {
    set pattern {(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
  }
  if {$language eq "make"} {
    if {![regexp -indices {^\s*(?:export\s+)?[A-Za-z_][A-Za-z0-9_]*\s*[?:+]?=} $masked assignment]} {
      return {}
    }
    set from [expr {[lindex $assignment 1] + 1}]
  } else {
    set from 0
  }
  foreach match [regexp -all -indices -inline -start $from $pattern $masked] {
    lassign $match first last
    set before [string index $masked [expr {$first - 1}]]
    set after [string index $masked [expr {$last + 1}]]
    if {[regexp {[A-Za-z0-9_.$@:]} $before] || [regexp {[A-Za-z0-9_.]} $after]} {
      continue
    }
    set text [string range $line $first $last]
    foreach variant [number_variants $text $language] {
      lappend found [list $operator [replace_range $line $first $last [lindex $variant 1]]]
    }
    if {$language in {cxx tcl} && ![string match -nocase 0x* $text] && ![regexp {[uU]} $text]
        && [expr {double([regsub {[uUlLfF]+$} $text ""])}] != 0.0} {
      if {$before eq "-"} {
        set left [string trimright [string range $masked 0 [expr {$first - 2}]]]
        if {$left eq "" || [regexp {([-(,=\[\{?:;<>!&|+*/%]|\mreturn)$} $left]} {
          lappend found [list $operator [replace_range $line [expr {$first - 1}] [expr {$first - 1}] ""]]
        }
      } elseif {$before ni {+ <} && ![regexp {^\s*>} [string range $masked [expr {$last + 1}] end]]
                && ![regexp {\[\s*$} [string range $masked 0 [expr {$first - 1}]]]} {
        lappend found [list $operator [replace_range $line $first $last -$text]]
      }
    }
  }
  return $found
}

proc find_constant {line masked language} {
  find_numbers $line $masked $language constant
}

proc find_number {line masked language} {
  find_numbers $line $masked $language number
}

# DELETIONS
# A deleted line must be one whole statement, so that the copy still builds.
set cxx_keywords {
  return goto case default using typedef template namespace struct class enum union
  const constexpr static auto inline extern throw friend public private protected
  delete new virtual explicit operator if else for while do switch try catch
}

proc cxx_statement {masked previous} {
  global cxx_keywords
  set text [string trim $masked]
  if {[string index $text end] ne ";" || [regexp {[{}]} $text]} {
    return 0
  }
  if {[regexp -all {\(} $text] != [regexp -all {\)} $text]} {
    return 0
  }
  if {$previous ne "" && [string index $previous end] ni {";" "\{" "\}" ":"}} {
    return 0
  }
  if {$text in {"break;" "continue;" "return;"}} {
    return 1
  }
  regexp {^[A-Za-z_]+} $text first_word
  if {[info exists first_word] && $first_word in $cxx_keywords} {
    return 0
  }
  # Two names before the first = or ( make a declaration.
  regexp {^[^=(;]*} $text prefix
  while {[regsub -all {<[^<>]*>|\[[^\[\]]*\]} $prefix "" prefix]} {}
  set names 0
  foreach token [split [string trim $prefix]] {
    if {[regexp {^[A-Za-z_:*&]} $token]} {
      incr names
    }
  }
  return [expr {$names == 1}]
}

set tcl_code_openers {proc if elseif else while for foreach lmap namespace catch try on trap finally eval uplevel time}

proc tcl_statement {line masked context} {
  set text [string trim $masked]
  if {$text eq "" || $context ne "code" || [string index $line end] eq "\\"} {
    return 0
  }
  if {![info complete $line] || [regexp {^[{}]} $text]} {
    return 0
  }
  if {![regexp {^[A-Za-z_:][A-Za-z0-9_:]*} $text first_word]} {
    return 0
  }
  expr {$first_word ni {proc namespace package return else elseif}}
}

proc make_statement {line masked} {
  if {[string index $line end] eq "\\"} {
    return 0
  }
  if {[regexp {^\s*(ifeq|ifneq|ifdef|ifndef|else|endif|define|endef|include|-include)\M} $masked]} {
    return 0
  }
  regexp {^\s*(?:export\s+)?[A-Za-z_][A-Za-z0-9_]*\s*[?:+]?=} $masked
}

# CANDIDATES
# Returns {line original mutations} for every line where some operator applies.
proc candidates {path language} {
  global operators tcl_code_openers
  set handle [open $path r]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  switch $language {
    cxx {set masked [mask_cxx $lines]}
    make {set masked [mask_make $lines]}
    default {set masked [mask_tcl $lines]}
  }

  set result {}
  set previous ""
  set continued 0
  set stack {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set code [lindex $masked $index]
    set was_continued $continued
    set continued [expr {[string index $line end] eq "\\"}]

    # Brace context for Tcl and SDC
    set context code
    if {[llength $stack] > 0 && [lindex $stack end] ne "code"} {
      set context data
    }
    if {$language in {tcl sdc}} {
      set depth [expr {[regexp -all {\{} $code] - [regexp -all {\}} $code]}]
      set first_word ""
      set second_word ""
      regexp {^\s*\}?\s*([A-Za-z_:]+)?\s*([A-Za-z_]+)?} $code -> first_word second_word
      set kind data
      if {[regexp {^\s*\}} $code] || $first_word in $tcl_code_openers
          || ($first_word eq "dict" && $second_word in {for map with update})} {
        set kind code
      }
      if {$depth > 0} {
        lappend stack {*}[lrepeat $depth $kind]
      } elseif {$depth < 0} {
        set stack [lrange $stack 0 end-[expr {-$depth}]]
      }
    }

    if {[string trim $code] eq ""} {
      continue
    }
    set before $previous
    set previous [string trim $code]
    if {[string first "\t" $line] >= 0} {
      continue
    }

    set mutations {}
    foreach operator [dict get $operators $language] {
      switch $operator {
        delete {
          switch $language {
            cxx {set whole [expr {!$was_continued && [cxx_statement $code $before]}]}
            make {set whole [expr {!$was_continued && [make_statement $line $code]}]}
            default {set whole [expr {!$was_continued && [tcl_statement $line $code $context]}]}
          }
          if {$whole} {
            lappend mutations [list delete ""]
          }
        }
        default {
          lappend mutations {*}[find_$operator $line $code $language]
        }
      }
    }
    if {[llength $mutations] > 0} {
      lappend result [list [expr {$index + 1}] $line $mutations]
    }
  }
  return $result
}

proc group_files {root group} {
  global groups
  set files {}
  foreach entry [dict get $groups $group] {
    lassign $entry pattern language check
    foreach path [lsort [glob -nocomplain -directory $root -- $pattern]] {
      lappend files [list [string range $path [expr {[string length $root] + 1}] end] $language $check]
    }
  }
  return $files
}

# COMMANDS
proc option {name {default ""}} {
  global options
  if {[dict exists $options $name]} {
    return [dict get $options $name]
  }
  return $default
}

if {[llength $argv] % 2 != 0} {
  puts stderr $usage
  exit 2
}
set options $argv
foreach name [dict keys $options] {
  if {$name ni {-group -seed -count -table -root -list -mark -status -reason}} {
    puts stderr $usage
    exit 2
  }
}
set root [file normalize [option -root [file join $here ../..]]]
set table_path [option -table [file join $root tests/faults/table.tsv]]

if {[dict exists $options -mark]} {
  set status [option -status]
  set reason [option -reason]
  if {$status ni {open equivalent gone no-build} || ($status ne "open" && $reason eq "")} {
    puts stderr "draw: -mark needs -status open, equivalent, gone or no-build, and a -reason"
    exit 2
  }
  if {[catch {faults::mark $table_path [option -mark] $status $reason} message]} {
    puts stderr "draw: $message"
    exit 2
  }
  puts "draw: row [option -mark] is now $status"
  exit 0
}

if {[dict exists $options -list]} {
  set group [option -list]
  if {![dict exists $groups $group]} {
    puts stderr "draw: unknown group $group"
    exit 2
  }
  set total 0
  foreach file [group_files $root $group] {
    lassign $file path language check
    foreach candidate [candidates [file join $root $path] $language] {
      lassign $candidate number original mutations
      incr total
      foreach mutation $mutations {
        lassign $mutation operator faulted
        puts "$path:$number\t$operator\t[string trim $original]\t[string trim $faulted]"
      }
    }
  }
  puts "draw: $total candidate lines in group $group"
  exit 0
}

set group [option -group]
set seed [option -seed]
set count [option -count 1]
if {![dict exists $groups $group] || ![string is wide -strict $seed] || ![string is integer -strict $count] || $count < 1} {
  puts stderr $usage
  exit 2
}

# DRAW
# A line that any row already names is not drawn again.
set rows [faults::load $table_path]
set taken {}
set next_id 1
foreach row $rows {
  dict set taken [list [dict get $row file] [dict get $row original]] 1
  set next_id [expr {max($next_id, [dict get $row id] + 1)}]
}

set pool {}
foreach file [group_files $root $group] {
  lassign $file path language check
  foreach candidate [candidates [file join $root $path] $language] {
    lassign $candidate number original mutations
    if {![dict exists $taken [list $path $original]]} {
      lappend pool [list $path $check $number $original $mutations]
    }
  }
}
if {[llength $pool] < $count} {
  puts stderr "draw: group $group has [llength $pool] lines left to draw from, $count asked"
  exit 1
}

seed_random $seed
set drawn {}
for {set n 0} {$n < $count} {incr n} {
  set index [random_below [llength $pool]]
  lassign [lindex $pool $index] path check number original mutations
  set pool [lreplace $pool $index $index]

  set by_operator {}
  foreach mutation $mutations {
    dict lappend by_operator [lindex $mutation 0] [lindex $mutation 1]
  }
  set operator [lindex [dict keys $by_operator] [random_below [dict size $by_operator]]]
  set choices [dict get $by_operator $operator]
  set faulted [lindex $choices [random_below [llength $choices]]]
  if {$operator eq "delete"} {
    set faulted $faults::deleted
  }

  set row [dict create id $next_id group $group file $path line $number operator $operator \
               original $original faulted $faulted check $check seed $seed status open reason -]
  lappend drawn $row
  incr next_id
}
faults::add $table_path $drawn
foreach row $drawn {
  puts "draw: row [dict get $row id] [dict get $row file]:[dict get $row line]\
        [dict get $row operator], checked by [dict get $row check]"
}
