CRYPTOENG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = cryptoeng_small
export DESIGN_NICKNAME = cryptoeng_small
export VERILOG_FILES   = $(addprefix $(CRYPTOENG_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(CRYPTOENG_ROOT)/designs/cryptoeng_small.json))
export SDC_FILE        = $(CRYPTOENG_ROOT)/flow/cryptoeng/func.sdc
# SDC_FILE is gone by the time POST_CTS_TCL runs, so linkctl's hook reads it under this name.
export LINKCTL_SDC     = $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS = 880

include $(CRYPTOENG_ROOT)/flow/cryptoeng/settings.mk
