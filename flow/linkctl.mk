# STOCK FLOW FOR LINKCTL
FLOW_HOME ?= /opt/orfs/flow
LINKCTL_CORES ?= 8
LINKCTL_SMALL_CORES ?= 10

# The platform sets DONT_USE_CELLS itself, so only make's command line can add to it.
# DFFHQx4 is the flop that Yosys maps every register to, and it has no scan twin.
export LINKCTL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: start start-small linkctl-dont-use

# The frozen start was built on 8 cores. A rebuild from the same sources on 10 cores gave
# another start, 43 ps worse at SS.
start:
	@test "$(LINKCTL_CORES)" = 8 || { echo "start: the frozen start is built on 8 cores, not LINKCTL_CORES=$(LINKCTL_CORES)"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_CORES) flow/linkctl/run.sh flow/linkctl/config.mk build/linkctl

start-small:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_SMALL_CORES) flow/linkctl/run.sh flow/linkctl/config_small.mk build/linkctl_small

linkctl-dont-use:
	@echo '$(LINKCTL_DONT_USE)'
