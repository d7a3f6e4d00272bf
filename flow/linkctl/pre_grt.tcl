# The stock power recovery calls report_power with no scene, which stops a session
# that holds two corners (STA-0103). Give it the fast corner, where leakage is judged.
if { [info commands ::linkctl_report_power] eq "" } {
  rename ::report_power ::linkctl_report_power
  proc ::report_power { args } {
    if { "-scene" ni $args } {
      lappend args -scene fast
    }
    ::linkctl_report_power {*}$args
  }
}
