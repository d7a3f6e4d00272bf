set linkctl_flow [expr {[info exists ::env(LINKCTL_FLOW)] ? $::env(LINKCTL_FLOW) : "flow/linkctl"}]
source $linkctl_flow/clocks.sdc

# MODE
# mode_lowrate is static: at 0 the clock mux passes core_clk to the core domain.
set_case_analysis 0 [get_ports mode_lowrate]
set core_clock core_clk
set core_clock_period $core_period

source $linkctl_flow/interfaces.sdc
