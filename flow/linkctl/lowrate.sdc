set linkctl_flow [expr {[info exists ::env(LINKCTL_FLOW)] ? $::env(LINKCTL_FLOW) : "flow/linkctl"}]
source $linkctl_flow/clocks.sdc

# MODE
# mode_lowrate is static: at 1 the clock mux passes divide_q, which toggles on every
# rising edge of core_clk, so the core domain runs at half rate.
set_case_analysis 1 [get_ports mode_lowrate]
# The divided clock is defined on the mux output, a gate after the divider register.
create_generated_clock -name core_div -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_clocks.u_clock_mux/Y]
set core_clock core_div
set core_clock_period [expr {2 * $core_period}]

source $linkctl_flow/interfaces.sdc
