CRYPTOENG_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# cryptoeng takes linkctl's hooks unchanged. With no memory in the block, their memory clock
# steps find nothing to move, and what is left is the repair after the tree, the slew
# repair after power recovery and the final report at both corners.
LINKCTL_HOOKS  := $(CRYPTOENG_FLOW)/../linkctl

# PLATFORM
export PLATFORM     = asap7
# The first flavour named gives the flops, ties, taps, fill and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(LINKCTL_HOOKS)/wire_rc.tcl
export SKIP_REPORT_METRICS   = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ABC_AREA       = 1

# FLOORPLAN
export CORE_UTILIZATION  = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 2
export TNS_END_PERCENT   = 100

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(LINKCTL_HOOKS)/pre_cts.tcl
# Repair after the tree runs in POST_CTS_TCL, once the SDC has been read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LINKCTL_HOOKS)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(LINKCTL_HOOKS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(LINKCTL_HOOKS)/post_grt.tcl

# REPAIR
# Slew and capacitance are repaired to 90% of their limits, because detailed routing adds to the estimates.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN = 0
export RECOVER_POWER      = 100

# FINISH
export POST_FINAL_REPORT_TCL = $(LINKCTL_HOOKS)/final_report.tcl
