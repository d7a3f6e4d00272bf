LINKCTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = linkctl_small
export DESIGN_NICKNAME = linkctl_small
export VERILOG_FILES   = $(addprefix $(LINKCTL_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(LINKCTL_ROOT)/designs/linkctl_drop_small.json))
export SDC_FILE        = $(LINKCTL_ROOT)/flow/linkctl/func.sdc
# SDC_FILE is gone by the time POST_CTS_TCL runs, so the hook reads it under this name.
export LINKCTL_SDC     = $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS = 650

include $(LINKCTL_ROOT)/flow/linkctl/settings.mk
