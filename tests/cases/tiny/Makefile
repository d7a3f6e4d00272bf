FLOW_HOME ?= /opt/orfs/flow
TINY_WORK ?= $(abspath ../../../build/tcl/tiny)
TINY_JOBS ?= 5

TINY_RESULT = $(TINY_WORK)/results/asap7/tiny/base/6_final.odb

.PHONY: tiny clean-tiny
tiny: $(TINY_RESULT)

$(TINY_RESULT): config.mk tiny.v flow.sdc global_route_hook.tcl post_cts.tcl
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath config.mk) WORK_HOME=$(TINY_WORK) NUM_CORES=$(TINY_JOBS)

clean-tiny:
	rm -rf $(TINY_WORK)
