TINY_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM          = asap7
export DESIGN_NAME       = tiny
export DESIGN_NICKNAME   = tiny
export VERILOG_FILES     = $(TINY_DIR)/tiny.v
export SDC_FILE          = $(TINY_DIR)/flow.sdc

# LIBRARIES
# The AO and OA libraries are left out because reading them adds 13 s to every
# stage. Synthesis gets the same reduced slow set through a corner of its own.
small_libs = $(foreach file,$(1),$(if $(findstring _AO_,$(file))$(findstring _OA_,$(file)),,$(file)))
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(call small_libs,$(WC_NLDM_LIB_FILES))
export FAST_LIB_FILES      = $(call small_libs,$(BC_NLDM_LIB_FILES))
export CORNER              = TINY
export TINY_NLDM_LIB_FILES = $(SLOW_LIB_FILES)
export TINY_TEMPERATURE    = $(WC_TEMPERATURE)
export TINY_VOLTAGE        = $(WC_VOLTAGE)
export ASAP7_USE_VT      = LVT RVT SLVT

# FLOORPLAN
export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 2
export PLACE_DENSITY     = 0.60

# REPAIR
export HOLD_SLACK_MARGIN = 20
export RECOVER_POWER     = 100

# CLOCK TREE
# Port delays count from the built tree's mean arrival, so timing is repaired
# once the SDC has been read again after the tree.
export TINY_SDC               = $(TINY_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TINY_DIR)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TINY_DIR)/global_route_hook.tcl

export SKIP_REPORT_METRICS = 1
export SKIP_LAST_GASP      = 1
