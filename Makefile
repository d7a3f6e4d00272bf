# Top-level targets. Stage folders live under build/, which may be a link.
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
JOBS ?= 8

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
	ctest --test-dir build/engine --output-on-failure -j 4 -E 'engine[.]threads' && \
	echo "step unit: $$(( $$(date +%s) - t0 )) s"

# The engine at several thread counts on the routed tiny block's own export.
engine-threads-tiny: engine tiny-export
	@t0=$$(date +%s); \
	ctest --test-dir build/engine --output-on-failure -R 'engine[.]threads' && \
	echo "step engine-threads-tiny: $$(( $$(date +%s) - t0 )) s"

# PROTOCOL MODELS
model:
	$(MAKE) -C model

-include flow/linkctl.mk
-include flow/judge.mk
-include flow/recover.mk
-include tcl/tympanum.mk
-include tests/tests.mk
-include tests/e2e.mk
-include tests/full.mk

# CI
# The reduced start is built beside the unit and Tcl tests, and the end-to-end
# run and the planted faults, which both read it, follow. A planted-fault copy
# never rebuilds the start: its constraints check reads the one built here.
# The cores are shared out for a machine of 15 that runs nothing else.
CI_JOBS ?= 4
CI_START_CORES ?= 10
CI_RECOVER_CORES ?= 8
CI_BASELINE_CORES ?= 5
CI_JUDGE_CORES ?= 10
CI_FAULTS_JOBS ?= 2

test:
	@t0=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) unit engine-threads-tiny judge-selftest tcl-test start-small LINKCTL_SMALL_CORES=$(CI_START_CORES) && \
	$(MAKE) --no-print-directory -j 2 e2e-small faults FAULTS_PASSED="unit tcl-test" E2E_RECOVER_CORES=$(CI_RECOVER_CORES) \
	    E2E_BASELINE_CORES=$(CI_BASELINE_CORES) E2E_JUDGE_CORES=$(CI_JUDGE_CORES) FAULTS_JOBS=$(CI_FAULTS_JOBS); status=$$?; \
	echo "step test: $$(( $$(date +%s) - t0 )) s, status $$status"; exit $$status
