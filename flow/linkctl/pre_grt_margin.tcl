# Global route's hook for a configuration that repairs setup to a margin of its own first.
# LINKCTL_GRT_HOOKS names the hooks that this one runs, so that run.sh keys the stage on them
# too. The flow's repair after global route (repair_timing_helper, setup and hold in one
# call) then follows with its own margins: its hold repair keeps a delay buffer only while
# the worst setup slack stays above that call's setup margin, and judges a driver by the best
# setup slack among its loads, so it needs setup slack to spare on a hold path whose short
# branch shares drivers with a setup-critical one.
if { ![info exists ::env(LINKCTL_GRT_HOOKS)] || ![info exists ::env(LINKCTL_GRT_SETUP_MARGIN)] } {
  error "pre_grt_margin.tcl: the configuration sets no LINKCTL_GRT_HOOKS or LINKCTL_GRT_SETUP_MARGIN"
}
foreach hook $::env(LINKCTL_GRT_HOOKS) {
  source $hook
}

if { [info commands ::linkctl_flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::linkctl_flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    log_cmd repair_timing -setup -setup_margin $::env(LINKCTL_GRT_SETUP_MARGIN) \
      -repair_tns $::env(TNS_END_PERCENT) -verbose
    ::linkctl_flow_repair_timing_helper {*}$args
  }
}
