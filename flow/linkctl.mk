# STOCK FLOW FOR LINKCTL
FLOW_HOME ?= /opt/orfs/flow
LINKCTL_CORES ?= 8
LINKCTL_SMALL_CORES ?= 6

.PHONY: start start-small

start:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_CORES) flow/linkctl/run.sh flow/linkctl/config.mk build/linkctl

start-small:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LINKCTL_SMALL_CORES) flow/linkctl/run.sh flow/linkctl/config_small.mk build/linkctl_small
