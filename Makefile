# Top-level targets. Stage folders live under build/, which may be a link.
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
JOBS ?= 8

# The tool reads the workload's activity from a signoff run of the start's power check alone
# (tests/tests.mk), which ends well before the whole signoff run of the start.
STEP_ACTIVITY_ROOT ?= build/activity
RECOVER_ACTIVITY_ROOT ?= $(STEP_ACTIVITY_ROOT)

# The block of make full and of the unsuffixed targets that it calls (judge, recover, baseline, noise and the others).
# The reduced linkctl keeps its own targets with the suffix -small.
BLOCK ?= linkctl

.PHONY: all engine unit engine-threads-tiny test model clean

all: engine

# ENGINE
engine:
	@t0=$$(date +%s); \
	cmake -S engine -B build/engine -DCMAKE_BUILD_TYPE=Release >/dev/null && \
	cmake --build build/engine -j $(JOBS) >/dev/null && \
	echo "step engine: $$(( $$(date +%s) - t0 )) s"

unit: engine
	@t0=$$(date +%s); \
	ctest --test-dir build/engine --output-on-failure -j $(JOBS) -E 'engine[.]threads' && \
	echo "step unit: $$(( $$(date +%s) - t0 )) s"

# The engine at several thread counts on greedy_batches and the routed tiny block's own export.
engine-threads-tiny: engine tiny-export
	@t0=$$(date +%s); \
	ctest --test-dir build/engine --output-on-failure -R 'engine[.]threads' && \
	echo "step engine-threads-tiny: $$(( $$(date +%s) - t0 )) s"

# PROTOCOL MODELS
model:
	$(MAKE) -C model

-include flow/linkctl.mk
-include flow/cryptoeng.mk
-include flow/judge.mk
-include flow/recover.mk
-include tcl/tympanum.mk
-include tests/tests.mk
-include tests/e2e.mk
-include tests/full.mk

# CI
# The steps of make e2e-small, beside the unit, Tcl and planted-fault tests. The Tcl tests
# run beside the reduced stock flow. The planted faults never rebuild the start (their
# constraints check reads the one built here), and run beside the tool.
CI_ROOT ?= build/ci
CI_UNIT_CORES ?= 2
CI_TCL_CORES ?= 3
CI_FAULTS_CORES ?= 2
CI_STEPS = $(E2E_STEPS) unit judge-selftest tiny tcl-test engine-threads-tiny sdc-check faults cryptoeng-bench start-frozen tcl-test-second

$(eval $(call e2e_chain,$(CI_ROOT)))
$(eval $(call chain_step,$(CI_ROOT),unit,$(CI_UNIT_CORES),engine,-o engine unit))
$(eval $(call chain_step,$(CI_ROOT),judge-selftest,1,,judge-selftest))
$(eval $(call chain_step,$(CI_ROOT),tiny,$(CI_TCL_CORES),,tiny))
$(eval $(call chain_step,$(CI_ROOT),tcl-test,$(CI_TCL_CORES),engine tiny,-o engine -o tiny tcl-test TCL_TESTS="$(TCL_TESTS_FIRST)"))
$(eval $(call chain_step,$(CI_ROOT),tcl-test-second,$(CI_TCL_CORES),engine tiny,-o engine -o tiny tcl-test TCL_TESTS="$(TCL_TESTS_SECOND)"))
$(eval $(call chain_step,$(CI_ROOT),engine-threads-tiny,$(CI_UNIT_CORES),unit tiny,-o engine -o tiny engine-threads-tiny))
$(eval $(call chain_step,$(CI_ROOT),sdc-check,$(CI_FAULTS_CORES),start-small,sdc-check))
$(eval $(call chain_step,$(CI_ROOT),faults,$(CI_FAULTS_CORES),unit tcl-test sdc-check,faults FAULTS_PASSED="unit tcl-test sdc-check"))
$(eval $(call chain_step,$(CI_ROOT),cryptoeng-bench,1,,-C tb cryptoeng-small cryptoeng-full))
$(eval $(call chain_step,$(CI_ROOT),start-frozen,1,,start-frozen start-frozen-selftest))

CI_SUMMARY = grep -E '^(PASS|FAIL|OPEN|JUDGE)' $(CI_ROOT)/judge-small.log; grep -E '^faults: [0-9]+ caught' $(CI_ROOT)/faults.log

test:
	@$(call chain_run,$(CI_ROOT),$(CI_STEPS),test,$(CI_SUMMARY))
