# STOCK FLOW FOR CRYPTOENG
# flow/linkctl/run.sh takes any configuration, and the stock flow's dont-use list with it.
FLOW_HOME ?= /opt/orfs/flow
CRYPTOENG_CORES ?= 8
CRYPTOENG_SMALL_CORES ?= 8

.PHONY: start-cryptoeng start-cryptoeng-small

start-cryptoeng:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CRYPTOENG_CORES) flow/linkctl/run.sh flow/cryptoeng/config.mk build/cryptoeng

start-cryptoeng-small:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CRYPTOENG_SMALL_CORES) flow/linkctl/run.sh flow/cryptoeng/config_small.mk build/cryptoeng_small
