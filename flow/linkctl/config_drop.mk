LINKCTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = linkctl_top
export DESIGN_NICKNAME = linkctl
export VERILOG_FILES   = $(addprefix $(LINKCTL_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(LINKCTL_ROOT)/designs/linkctl_drop.json))
export SDC_FILE        = $(LINKCTL_ROOT)/flow/linkctl/func.sdc
# SDC_FILE is gone by the time POST_CTS_TCL runs, so the hook reads it under this name.
export LINKCTL_SDC     = $(SDC_FILE)

# The rx FIFO (32 entries of 142 bits) is flip-flops.
export SYNTH_MEMORY_MAX_BITS  = 8192
export ABC_CLOCK_PERIOD_IN_PS = 800

# Hold at the memories' inputs fell by up to 16 ps from global to detailed routing, and a
# start repaired to 15 ps missed hold at FF by 1.4 ps, so hold is repaired to 30 ps.
export HOLD_SLACK_MARGIN = 30

include $(LINKCTL_ROOT)/flow/linkctl/settings.mk
