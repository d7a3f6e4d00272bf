# STOCK FLOW FOR LINKCTL
FLOW_HOME ?= /opt/orfs/flow
LINKCTL_CORES ?= 8
LINKCTL_SMALL_CORES ?= 10

# The platform sets DONT_USE_CELLS itself, so only make's command line can add to it.
# DFFHQx4 is the flop that Yosys maps every register to, and it has no scan twin.
export LINKCTL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: start start-small linkctl-dont-use

# The core count does not change the start: 8 and 10 cores gave byte-identical databases
# through the clock tree and identical instances and guides after global route. What did
# change it was running every stage in one OpenROAD session, which run.sh no longer does.
start:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_CORES) flow/linkctl/run.sh flow/linkctl/config.mk build/linkctl

start-small:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_SMALL_CORES) flow/linkctl/run.sh flow/linkctl/config_small.mk build/linkctl_small

linkctl-dont-use:
	@echo '$(LINKCTL_DONT_USE)'
