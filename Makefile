# Top-level targets. Stage folders live under build/, which may be a link.
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
JOBS ?= 8

.PHONY: all engine unit test model start baseline recover judge full clean

all: engine

# ENGINE
engine:
	@t0=$$(date +%s); \
	cmake -S engine -B build/engine -DCMAKE_BUILD_TYPE=Release >/dev/null && \
	cmake --build build/engine -j $(JOBS) >/dev/null && \
	echo "step engine: $$(( $$(date +%s) - t0 )) s"

unit: engine
	@t0=$$(date +%s); \
	ctest --test-dir build/engine --output-on-failure -j 4 && \
	echo "step unit: $$(( $$(date +%s) - t0 )) s"

# PROTOCOL MODELS
model:
	$(MAKE) -C model

-include flow/linkctl.mk
-include flow/judge.mk
-include tcl/tympanum.mk
-include tests/tests.mk

clean:
	rm -rf build/engine
