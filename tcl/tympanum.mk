TCL_TESTS ?= bad_inputs export_tables electrical_noise scene_order forwarded_clock unclocked activity edits attribution noise_band clock_wires route_rules deck_rules recover_tiny passes fallback replay numeric_names replay_drop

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
