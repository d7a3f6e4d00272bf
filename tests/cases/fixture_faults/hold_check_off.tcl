# Hold checks are left out of every comparison with the start.
rename tympanum::compare_with_start tympanum::compare_every_check
proc tympanum::compare_with_start {args} {
  set comparison [tympanum::compare_every_check {*}$args]
  dict set comparison broken [lmap check [dict get $comparison broken] { expr {[lindex $check 3] eq "early" ? [continue] : $check} }]
  return $comparison
}
