TCL_TESTS_FIRST ?= bad_inputs export_tables electrical_noise scene_order forwarded_clock unclocked activity edits attribution noise_band clock_wires route_rules deck_rules recover_tiny passes fallback replay
# Coupling victims, replay on a drop, numeric names and the deck repairs; CI runs them as a second step beside the first.
TCL_TESTS_SECOND ?= coupling_noise victim_aggressors victim_register victim_noise victim_port_buffer numeric_names replay_drop deck_repair deck_below_top
TCL_TESTS ?= $(TCL_TESTS_FIRST) $(TCL_TESTS_SECOND)

.PHONY: tiny tiny-export tcl-test tcl-fixtures

tiny:
	@mkdir -p build/tcl; t0=$$(date +%s); \
	$(MAKE) -C tests/cases/tiny tiny > build/tcl/tiny_flow.log 2>&1 || { tail -20 build/tcl/tiny_flow.log; exit 1; }; \
	echo "step tiny: $$(( $$(date +%s) - t0 )) s"

# The export of the tiny block that the engine's thread test reads.
tiny-export: engine tiny
	@openroad -no_init -no_splash -exit tests/cases/tiny_export/generate.tcl > build/tcl/tiny_export.log 2>&1 \
	  || { tail -20 build/tcl/tiny_export.log; exit 1; }; tail -1 build/tcl/tiny_export.log

# Each test runs in its own OpenROAD process and stops the target on failure.
tcl-test: engine tiny
	@mkdir -p build/tcl/tests; \
	for name in $(TCL_TESTS); do \
	  t0=$$(date +%s); \
	  timeout 1800 openroad -no_init -no_splash -exit tcl/tests/$$name.tcl > build/tcl/tests/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "^$$name: (FAILED|ok)" build/tcl/tests/$$name.log | grep FAILED; \
	  echo "step tcl-test $$name: $$(( $$(date +%s) - t0 )) s, status $$status"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# REAL-LAYOUT FIXTURES
# Each fixture runs the whole tool on a changed copy of the tiny start, once
# or twice, so the target stays out of CI. Beside other work they took 11,
# 10 and 52 minutes: the blocked pin keeps detailed_route busy for all of its
# iterations.
TCL_FIXTURES ?= hold_disturbed cap_limit pin_blockage

tcl-fixtures: engine tiny
	@mkdir -p build/tcl/tests; failed=0; \
	for name in $(TCL_FIXTURES); do \
	  t0=$$(date +%s); \
	  timeout 3600 openroad -no_init -no_splash -exit tcl/tests/$$name.tcl > build/tcl/tests/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "^$$name: FAILED" build/tcl/tests/$$name.log; \
	  echo "step tcl-fixtures $$name: $$(( $$(date +%s) - t0 )) s, status $$status"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# COUPLING NOISE
# The electrical entries of the no-edit layout against the start, at every pin
# whose net the no-edit run did not reroute. The start's side is the tool's own
# export E0, and the no-edit layout is exported the same way.
COUPLING_NOISE_ROOT ?= build/coupling_noise

define coupling_noise_block
.PHONY: coupling-noise$(2)
coupling-noise$(2): $(JUDGE_ROOT)/$(1)/noedit/layout/linked $(RECOVER_ROOT)/$(1)/rerouted_nets.txt
	rm -rf $(COUPLING_NOISE_ROOT)/$(1) && mkdir -p $(COUPLING_NOISE_ROOT)/$(1)/flow
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath $(RECOVER_CONFIG_$(1))) NUM_CORES=$(RECOVER_CORES) $(RECOVER_FLOW_ARGS) \
	    WORK_HOME=$(abspath $(COUPLING_NOISE_ROOT)/$(1)/flow) RUN_LOG_NAME_STEM=export run RUN_SCRIPT=$(abspath tcl/export_run.tcl) \
	    EXPORT_ODB=$(abspath $(JUDGE_ROOT)/$(1)/noedit/layout/6_final.odb) EXPORT_MODES="$(RECOVER_MODES_$(1))" \
	    EXPORT_THREADS=$(RECOVER_CORES) EXPORT_OUT=$(abspath $(COUPLING_NOISE_ROOT)/$(1)/noedit_export)
	tclsh judge/coupling_noise.tcl $(RECOVER_ROOT)/$(1)/export_pass1_e0 $(COUPLING_NOISE_ROOT)/$(1)/noedit_export/export \
	    $(RECOVER_ROOT)/$(1)/rerouted_nets.txt | tee $(COUPLING_NOISE_ROOT)/$(1)/coupling_noise.txt
endef

$(eval $(call coupling_noise_block,linkctl,))
$(eval $(call coupling_noise_block,linkctl_small,-small))
