# TOOL RUNS
# The tool runs on a block's routed start under the block's own ORFS configuration,
# so that it gets the flow's Liberty lists, RC rules and dont-use patterns.
# Each result goes to $(RECOVER_ROOT)/BLOCK, which is emptied first.

RECOVER_ROOT ?= build/recover
RECOVER_CORES ?= 6
RECOVER_ENGINE ?= build/engine/tympanum-engine
# The layer below which a repair routes the nets of via markers that the deck gives every via above it (flow/recover.tcl says why).
RECOVER_TOP_LAYER ?= M5

# The platform sets DONT_USE_CELLS itself, so the start's own addition goes on the command line, from the list that
# flow/linkctl/run.sh gives the start.
RECOVER_FLOW_ARGS ?= "DONT_USE_CELLS=$(or $(LINKCTL_DONT_USE),$(error recover.mk: no LINKCTL_DONT_USE from flow/linkctl.mk))"

# The activity is signoff's simulation of the start's netlist on its power workload.
RECOVER_ACTIVITY_ROOT ?= $(or $(JUDGE_ROOT),build/judge)

# BLOCKS
# A block takes the configuration and start that the judge gives it, and one SDC for each of its modes from its own
# flow folder. The reduced linkctl reads linkctl's SDC and makes one routed round, as CI allows.
RECOVER_MODES_linkctl_small ?= func flow/linkctl/func.sdc lowrate flow/linkctl/lowrate.sdc
RECOVER_ROUNDS_linkctl_small ?= 1

# $(1) block
define recover_paths
RECOVER_CONFIG_$(1) ?= $$(JUDGE_CONFIG_$(1))
RECOVER_START_$(1) ?= $$(JUDGE_START_$(1))
RECOVER_MODES_$(1) ?= $(foreach mode,$(JUDGE_MODES_$(1)),$(mode) flow/$(1)/$(mode).sdc)
RECOVER_ROUNDS_$(1) ?= 2
RECOVER_ACTIVITY_$(1) ?= $$(RECOVER_ACTIVITY_ROOT)/$(1)/start/signoff/activity/activity.tcl
endef
$(foreach block,$(JUDGE_BLOCKS),$(eval $(call recover_paths,$(block))))

$(RECOVER_ENGINE):
	$(MAKE) --no-print-directory engine

# $(1) block, $(2) target suffix
define recover_block
.PHONY: recover$(2)
recover$(2): $(RECOVER_ROOT)/$(1)/final.odb

# The signoff report of the start stands for its activity file, which the same run writes.
$(RECOVER_ROOT)/$(1)/final.odb $(RECOVER_ROOT)/$(1)/final.gds $(RECOVER_ROOT)/$(1)/rerouted_nets.txt &: $(RECOVER_START_$(1))/6_final.odb $(RECOVER_START_$(1))/6_final.v \
        $(RECOVER_ACTIVITY_ROOT)/$(1)/start/signoff/report.json flow/recover.tcl $(wildcard tcl/*.tcl tcl/*.py) judge/drc_windows.py $(RECOVER_ENGINE)
	@test -f $(RECOVER_ACTIVITY_$(1)) || { echo "recover: no activity file $(RECOVER_ACTIVITY_$(1))"; exit 1; }
	rm -rf $(RECOVER_ROOT)/$(1) $(RECOVER_ROOT)/flow/$(1)
	mkdir -p $(RECOVER_ROOT)/flow/$(1)
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath $(RECOVER_CONFIG_$(1))) NUM_CORES=$(RECOVER_CORES) $(RECOVER_FLOW_ARGS) \
	    WORK_HOME=$(abspath $(RECOVER_ROOT)/flow/$(1)) RUN_LOG_NAME_STEM=recover run RUN_SCRIPT=$(abspath flow/recover.tcl) \
	    RECOVER_START=$(abspath $(RECOVER_START_$(1))) RECOVER_MODES="$(RECOVER_MODES_$(1))" \
	    RECOVER_ACTIVITY=$(abspath $(RECOVER_ACTIVITY_$(1))) RECOVER_ROUNDS=$(RECOVER_ROUNDS_$(1)) \
	    RECOVER_THREADS=$(RECOVER_CORES) RECOVER_ENGINE=$(abspath $(RECOVER_ENGINE)) RECOVER_TOP_LAYER=$(RECOVER_TOP_LAYER) RECOVER_OUT=$(abspath $(RECOVER_ROOT)/$(1)) \
	    || { rm -f $(RECOVER_ROOT)/$(1)/final.*; exit 1; }
endef

$(foreach block,$(filter-out linkctl_small,$(BLOCK)),$(eval $(call recover_block,$(block),)))
$(eval $(call recover_block,linkctl_small,-small))

# REPLAY ON A DROP
# A change list made on an earlier start of the block is replayed on a new
# start of it (a netlist drop), in one engine pass with the tool's own
# changes. REPLAY_START is the drop's results folder from the stock flow and
# REPLAY_CHANGES the change list. The result goes to $(REPLAY_ROOT)/BLOCK.
REPLAY_BLOCK ?= linkctl
REPLAY_START ?=
REPLAY_CHANGES ?=
REPLAY_ACTIVITY ?=
REPLAY_ROOT ?= build/replay

.PHONY: recover-replay
recover-replay: $(RECOVER_ENGINE)
	@test -n "$(RECOVER_CONFIG_$(REPLAY_BLOCK))" || { echo "recover-replay: no configuration for block '$(REPLAY_BLOCK)'"; exit 1; }
	@test -f "$(REPLAY_START)/6_final.odb" -a -f "$(REPLAY_START)/6_final.v" || { echo "recover-replay: REPLAY_START must name the drop's results folder, with 6_final.odb and 6_final.v"; exit 1; }
	@test -f "$(REPLAY_CHANGES)" || { echo "recover-replay: REPLAY_CHANGES must name a change list"; exit 1; }
	@test -z "$(REPLAY_ACTIVITY)" -o -f "$(REPLAY_ACTIVITY)" || { echo "recover-replay: no activity file $(REPLAY_ACTIVITY)"; exit 1; }
	rm -rf $(REPLAY_ROOT)/$(REPLAY_BLOCK) $(REPLAY_ROOT)/flow/$(REPLAY_BLOCK)
	mkdir -p $(REPLAY_ROOT)/flow/$(REPLAY_BLOCK)
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath $(RECOVER_CONFIG_$(REPLAY_BLOCK))) NUM_CORES=$(RECOVER_CORES) $(RECOVER_FLOW_ARGS) \
	    WORK_HOME=$(abspath $(REPLAY_ROOT)/flow/$(REPLAY_BLOCK)) RUN_LOG_NAME_STEM=recover_replay run RUN_SCRIPT=$(abspath flow/recover.tcl) \
	    RECOVER_START=$(abspath $(REPLAY_START)) RECOVER_MODES="$(RECOVER_MODES_$(REPLAY_BLOCK))" \
	    RECOVER_REPLAY=$(abspath $(REPLAY_CHANGES)) $(if $(REPLAY_ACTIVITY),RECOVER_ACTIVITY=$(abspath $(REPLAY_ACTIVITY))) \
	    RECOVER_ROUNDS=$(RECOVER_ROUNDS_$(REPLAY_BLOCK)) RECOVER_THREADS=$(RECOVER_CORES) \
	    RECOVER_ENGINE=$(abspath $(RECOVER_ENGINE)) RECOVER_OUT=$(abspath $(REPLAY_ROOT)/$(REPLAY_BLOCK)) \
	    || { rm -f $(REPLAY_ROOT)/$(REPLAY_BLOCK)/final.*; exit 1; }
