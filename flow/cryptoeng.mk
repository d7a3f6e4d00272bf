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

# FROZEN START
# The stage keys of the start recorded in runs/cryptoeng-start, as make start-frozen keeps linkctl's.
.PHONY: start-frozen-cryptoeng
start-frozen-cryptoeng:
	@mkdir -p build/frozen; \
	LINKCTL_DRY=1 FLOW_HOME=$(FLOW_HOME) NUM_CORES=1 flow/linkctl/run.sh flow/cryptoeng/config.mk build/frozen/cryptoeng \
	    > build/frozen/cryptoeng_keys.txt || { echo "start-frozen-cryptoeng: run.sh gave no keys"; exit 1; }; \
	grep -v '^from ' build/frozen/cryptoeng_keys.txt | diff tests/cases/cryptoeng_start/keys.txt - \
	    && echo "start-frozen-cryptoeng: the stock flow's sources and settings are the frozen start's" \
	    || { echo "start-frozen-cryptoeng: the stock flow's sources or settings differ from the frozen start's"; exit 1; }
