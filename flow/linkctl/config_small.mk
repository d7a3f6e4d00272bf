LINKCTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = linkctl_small
export DESIGN_NICKNAME = linkctl_small
export VERILOG_FILES   = $(addprefix $(LINKCTL_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(LINKCTL_ROOT)/designs/linkctl_small.json))
export SDC_FILE        = $(LINKCTL_ROOT)/flow/linkctl/func.sdc
# SDC_FILE is gone by the time POST_CTS_TCL runs, so the hook reads it under this name.
export LINKCTL_SDC     = $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS = 650

include $(LINKCTL_ROOT)/flow/linkctl/settings.mk

# The flow's hold repair keeps a delay buffer only if the worst setup slack stays as it was,
# and it judges a driver by the best setup slack among the loads that it delays. On the
# replay memory's address, in_valid's short branch to the memory and its long, setup-critical
# branch share their drivers, so with no setup margin every buffer there was taken back and
# the start kept hold misses of up to 19.7 ps at FF. A setup margin in the flow's one repair
# call also bars the hold repair from any load within the margin (hold -1.9 ps at FF with
# 40 ps). So at global route the setup repair first works to its own margin, and the flow's
# repair, setup and hold, follows with none (pre_grt_margin.tcl). The full-size flow's hold
# repair reached the memories' inputs without it.
export PRE_GLOBAL_ROUTE_TCL     = $(LINKCTL_FLOW)/pre_grt_margin.tcl
export LINKCTL_GRT_HOOKS        = $(LINKCTL_FLOW)/pre_grt.tcl
export LINKCTL_GRT_SETUP_MARGIN = 40
