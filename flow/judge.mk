# BASELINE, NO-EDIT RUN AND JUDGE
# Each judged layout gets $(JUDGE_ROOT)/BLOCK/RUN/ with layout/ (links to its 6_final.odb and .gds), signoff/ and
# endpoints/. RUN is start, result, noedit or baseline. The baseline and no-edit runs keep their ORFS folders in flow/.
# Run without -j, or with -j1, to stay within JUDGE_CORES.

JUDGE_ROOT ?= build/judge
JUDGE_CORES ?= 2
JUDGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
# lvs traces the GDS's wiring against the database, which the layout group does not read. The result also gets
# signoff's DRC sample, which it must pass outright, and the proof that its netlist equals the start's. The no-edit
# run only gives endpoint slacks.
JUDGE_GROUPS ?= timing,layout,lvs
JUDGE_GROUPS_result ?= $(JUDGE_GROUPS),drc,equiv
JUDGE_GROUPS_noedit ?= timing,layout
JUDGE_GROUPS_noedit2 ?= timing,layout
JUDGE_SLOW ?= SS
JUDGE_FAST ?= FF
JUDGE_TIME = /usr/bin/time -f "judge.mk: $@ wall %e s"

# The signoff configuration takes the folder of 6_final.odb and 6_final.gds from this variable.
JUDGE_SIGNOFF_VAR ?= result
JUDGE_NOEDIT2_SEED ?= 2

# The platform sets DONT_USE_CELLS itself, so the start's own addition goes on the command line, from the list that
# flow/linkctl/run.sh gives the start.
JUDGE_FLOW_ARGS ?= "DONT_USE_CELLS=$(or $(LINKCTL_DONT_USE),$(error judge.mk: no LINKCTL_DONT_USE from flow/linkctl.mk))"

# BLOCKS
# A block's ORFS configuration, start, signoff configuration and result follow from its name. Its modes are its own,
# and the reduced linkctl takes its configuration from linkctl's folder.
JUDGE_MODES_linkctl ?= func lowrate
JUDGE_MODES_linkctl_small ?= func lowrate
JUDGE_MODES_cryptoeng ?= func
JUDGE_CONFIG_linkctl_small ?= flow/linkctl/config_small.mk

# $(1) block
define judge_paths
JUDGE_CONFIG_$(1) ?= flow/$(1)/config.mk
JUDGE_START_$(1) ?= build/$(1)/results/asap7/$(1)/base
JUDGE_SIGNOFF_$(1) ?= signoff/$(1).toml
JUDGE_RESULT_$(1) ?= build/recover/$(1)
endef
# The targets without a suffix are those of BLOCK, and the reduced linkctl's end in -small.
JUDGE_BLOCKS = $(filter-out linkctl_small,$(BLOCK)) linkctl_small
$(foreach block,$(JUDGE_BLOCKS),$(eval $(call judge_paths,$(block))))

# $(1) block, $(2) target suffix
define judge_block
JUDGE_ORFS_$(1) = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath $(JUDGE_CONFIG_$(1))) NUM_CORES=$(JUDGE_CORES) $(JUDGE_FLOW_ARGS)

.PHONY: baseline$(2) noedit$(2) judge$(2)
baseline$(2): $(JUDGE_ROOT)/$(1)/baseline/signoff/report.json
noedit$(2): $(JUDGE_ROOT)/$(1)/noedit/signoff/report.json

# LAYOUTS
# A layout is linked, and its stamp gives make the time of the link.
$(JUDGE_ROOT)/$(1)/start/layout/linked: $(JUDGE_START_$(1))/6_final.odb $(JUDGE_START_$(1))/6_final.gds
	mkdir -p $$(@D)
	ln -sf $$(abspath $$^) $$(@D)/
	touch $$@

$(JUDGE_ROOT)/$(1)/result/layout/linked: $(JUDGE_RESULT_$(1))/final.odb $(JUDGE_RESULT_$(1))/final.gds
	mkdir -p $$(@D)
	ln -sf $$(abspath $(JUDGE_RESULT_$(1))/final.odb) $$(@D)/6_final.odb
	ln -sf $$(abspath $(JUDGE_RESULT_$(1))/final.gds) $$(@D)/6_final.gds
	touch $$@

# The start is extracted in a process of its own, then repaired for power and rerouted by the stock tools.
$(JUDGE_ROOT)/$(1)/baseline/start.spef: $(JUDGE_START_$(1))/6_final.odb flow/rcx.tcl
	mkdir -p $$(@D)/flow
	$$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $$(@D)/flow) RUN_LOG_NAME_STEM=rcx run \
	    RUN_SCRIPT=$$(abspath flow/rcx.tcl) RCX_ODB=$$(abspath $$<) RCX_SPEF=$$(abspath $$@)

# The baseline follows the recovery with the flow's own repair steps. baseline_raw stops after the recovery, for its
# figures alone, and is built only on request.
$(call judge_baseline,$(1),baseline,1)
$(call judge_baseline,$(1),baseline_raw,0)

.PHONY: baseline-raw$(2)
baseline-raw$(2): $(JUDGE_ROOT)/$(1)/baseline_raw/signoff/report.json

# The nets that the tool rerouted lose their wires and are routed again, with no cell changed.
$(JUDGE_ROOT)/$(1)/noedit/layout/linked: $(JUDGE_RESULT_$(1))/rerouted_nets.txt $(JUDGE_START_$(1))/6_final.odb \
        flow/noedit.tcl flow/eco_route.tcl
	mkdir -p $(JUDGE_ROOT)/$(1)/noedit/flow $$(@D)
	if [ -s $$< ]; then \
	  $$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/noedit/flow) RUN_LOG_NAME_STEM=noedit run \
	      RUN_SCRIPT=$$(abspath flow/noedit.tcl) NOEDIT_ODB=$$(abspath $(JUDGE_START_$(1))/6_final.odb) NOEDIT_NETS=$$(abspath $$<) \
	      NOEDIT_CLOCK_NETS=$$$$(test -f $$(<D)/clock_nets.txt && realpath $$(<D)/clock_nets.txt) && \
	  $$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/noedit/flow) do-gds && \
	  ln -sf $$(abspath $(JUDGE_ROOT)/$(1)/noedit/flow)/results/*/*/base/6_final.{odb,gds} $$(@D)/; \
	else \
	  echo "judge.mk: the result rerouted no net, so the no-edit layout is the start"; \
	  ln -sf $$(abspath $(JUDGE_START_$(1)))/6_final.{odb,gds} $$(@D)/; \
	fi
	touch $$@

# A second no-edit reroute of the same nets under another router seed gives the noise band of a reroute.
$(JUDGE_ROOT)/$(1)/noedit2/layout/linked: $(JUDGE_RESULT_$(1))/rerouted_nets.txt $(JUDGE_START_$(1))/6_final.odb \
        flow/noedit.tcl flow/eco_route.tcl
	mkdir -p $(JUDGE_ROOT)/$(1)/noedit2/flow $$(@D)
	test -s $$< || { echo "judge.mk: the result rerouted no net, so there is no reroute noise to measure"; exit 1; }
	$$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/noedit2/flow) RUN_LOG_NAME_STEM=noedit run \
	    RUN_SCRIPT=$$(abspath flow/noedit.tcl) NOEDIT_ODB=$$(abspath $(JUDGE_START_$(1))/6_final.odb) NOEDIT_NETS=$$(abspath $$<) \
	    NOEDIT_CLOCK_NETS=$$$$(test -f $$(<D)/clock_nets.txt && realpath $$(<D)/clock_nets.txt) OR_SEED=$(JUDGE_NOEDIT2_SEED)
	$$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/noedit2/flow) do-gds
	ln -sf $$(abspath $(JUDGE_ROOT)/$(1)/noedit2/flow)/results/*/*/base/6_final.{odb,gds} $$(@D)/
	touch $$@

.PHONY: noise$(2)
noise$(2): $(foreach run,noedit noedit2,$(JUDGE_ROOT)/$(1)/$(run)/signoff/report.json $(foreach mode,$(JUDGE_MODES_$(1)),\
        $(foreach corner,$(JUDGE_SLOW) $(JUDGE_FAST),$(JUDGE_ROOT)/$(1)/$(run)/endpoints/$(mode)_$(corner).tsv)))
	tclsh judge/noise.tcl $(JUDGE_ROOT)/$(1)/noedit/endpoints $(JUDGE_ROOT)/$(1)/noedit2/endpoints

# SIGNOFF
# Every layout gets the start's configuration. A FAIL verdict (exit 1) still leaves its report for the judge.
# The equivalence proof takes the start's netlist as its reference in place of synthesis's.
$(JUDGE_ROOT)/$(1)/%/signoff/report.json: $(JUDGE_ROOT)/$(1)/%/layout/linked $(JUDGE_SIGNOFF_$(1)) $(JUDGE_START_$(1))/6_final.v
	$$(JUDGE_TIME) signoff run $(JUDGE_SIGNOFF_$(1)) -D $(JUDGE_SIGNOFF_VAR)=$(JUDGE_ROOT)/$(1)/$$*/layout \
	    -D synth=$(JUDGE_START_$(1))/6_final.v --only $$(or $$(JUDGE_GROUPS_$$*),$$(JUDGE_GROUPS)) -j $(JUDGE_CORES) \
	    --out $$(@D) > $$(@D).log; status=$$$$?; \
	    tail -1 $$(@D).log; test $$$$status -le 1 -a -f $$@

# DRC WINDOWS
# The flow's deck on every window where the layout differs from the start, and on the start in the same windows.
# The start's clips can be run ahead of the result (drc-clips), which halves the judge's share. A deck that cannot run
# leaves its reason in the summary, and the judge fails the bar with it.
.PHONY: drc-clips$(2)
drc-clips$(2): $(JUDGE_ROOT)/$(1)/start/drc_clips/done
$(JUDGE_ROOT)/$(1)/start/drc_clips/done: $(JUDGE_ROOT)/$(1)/start/layout/linked judge/drc_windows.py
	mkdir -p $$(@D)
	$$(JUDGE_TIME) $(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/$(1)/start/layout/6_final.gds --warm --cache $$(@D) \
	    --out $$(@D)/run -j $(JUDGE_CORES) > $$(@D).log 2>&1 || { tail -3 $$(@D).log; exit 1; }
	tail -1 $$(@D).log
	touch $$@

$(JUDGE_ROOT)/$(1)/%/drc_windows/summary.tsv: $(JUDGE_ROOT)/$(1)/start/drc_clips/done $(JUDGE_ROOT)/$(1)/%/layout/linked \
        judge/drc_windows.py
	mkdir -p $$(@D)
	$$(JUDGE_TIME) $(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/$(1)/start/layout/6_final.gds \
	    $(JUDGE_ROOT)/$(1)/$$*/layout/6_final.gds --cache $(JUDGE_ROOT)/$(1)/start/drc_clips --out $$(@D) -j $(JUDGE_CORES) \
	    > $$(@D).log 2>&1; status=$$$$?; \
	    tail -1 $$(@D).log; test -f $$@ -a \( $$$$status -eq 0 -o $$$$status -eq 2 \)

# The no-edit layout is checked in the result's windows, since the judge holds the result's new markers in rules that
# stock blocks break against the no-edit reroute's. Its clips that equal the start's take the start's kept markers.
$(JUDGE_ROOT)/$(1)/noedit/drc_windows/summary.tsv: $(JUDGE_ROOT)/$(1)/start/drc_clips/done $(JUDGE_ROOT)/$(1)/noedit/layout/linked \
        $(JUDGE_ROOT)/$(1)/result/layout/linked judge/drc_windows.py
	mkdir -p $$(@D)
	$$(JUDGE_TIME) $(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/$(1)/start/layout/6_final.gds \
	    $(JUDGE_ROOT)/$(1)/noedit/layout/6_final.gds --windows-from $(JUDGE_ROOT)/$(1)/result/layout/6_final.gds \
	    --cache $(JUDGE_ROOT)/$(1)/start/drc_clips --out $$(@D) -j $(JUDGE_CORES) > $$(@D).log 2>&1; status=$$$$?; \
	    tail -1 $$(@D).log; test -f $$@ -a \( $$$$status -eq 0 -o $$$$status -eq 2 \)

# JUDGE
# One fresh OpenSTA process for each scene, in parallel under make -j.
judge$(2): $(foreach run,start result noedit baseline,$(JUDGE_ROOT)/$(1)/$(run)/signoff/report.json $(foreach mode,$(JUDGE_MODES_$(1)),\
        $(foreach corner,$(JUDGE_SLOW) $(JUDGE_FAST),$(JUDGE_ROOT)/$(1)/$(run)/endpoints/$(mode)_$(corner).tsv))) \
        $(JUDGE_ROOT)/$(1)/result/drc_windows/summary.tsv $(JUDGE_ROOT)/$(1)/noedit/drc_windows/summary.tsv
	tclsh judge/judge.tcl -slow $(JUDGE_SLOW) -fast $(JUDGE_FAST) $(foreach run,start result noedit baseline,\
	    -$(run) $(JUDGE_ROOT)/$(1)/$(run)/signoff -$(run)_endpoints $(JUDGE_ROOT)/$(1)/$(run)/endpoints) \
	    -drc_windows $(JUDGE_ROOT)/$(1)/result/drc_windows -drc_noedit $(JUDGE_ROOT)/$(1)/noedit/drc_windows \
	    -pending judge/pending -block $(1)

$(foreach mode,$(JUDGE_MODES_$(1)),$(foreach corner,$(JUDGE_SLOW) $(JUDGE_FAST),$(call judge_scene,$(1),$(mode),$(corner))))
endef

# $(1) block, $(2) run, $(3) 1 to repair after the recovery
define judge_baseline
$(JUDGE_ROOT)/$(1)/$(2)/layout/linked: $(JUDGE_ROOT)/$(1)/baseline/start.spef flow/baseline.tcl flow/eco_route.tcl
	mkdir -p $(JUDGE_ROOT)/$(1)/$(2)/flow $$(@D)
	$$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/$(2)/flow) RUN_LOG_NAME_STEM=baseline run \
	    RUN_SCRIPT=$$(abspath flow/baseline.tcl) BASELINE_ODB=$$(abspath $(JUDGE_START_$(1))/6_final.odb) \
	    BASELINE_SDC=$$(abspath $(JUDGE_START_$(1))/6_final.sdc) BASELINE_SPEF=$$(abspath $$<) BASELINE_REPAIR=$(3)
	$$(JUDGE_TIME) $$(JUDGE_ORFS_$(1)) WORK_HOME=$$(abspath $(JUDGE_ROOT)/$(1)/$(2)/flow) do-gds
	ln -sf $$(abspath $(JUDGE_ROOT)/$(1)/$(2))/flow/results/*/*/base/{6_final.odb,6_final.gds,baseline_figures.tsv} $$(@D)/
	touch $$@

endef

# $(1) block, $(2) mode, $(3) corner
define judge_scene
$(JUDGE_ROOT)/$(1)/%/endpoints/$(2)_$(3).tsv: $(JUDGE_ROOT)/$(1)/%/signoff/report.json judge/endpoints.tcl
	mkdir -p $$(@D)
	JUDGE_SIGNOFF=$$(<D) JUDGE_MODE=$(2) JUDGE_CORNER=$(3) JUDGE_OUT=$$@ \
	    sta -no_init -no_splash -exit judge/endpoints.tcl > $$(@:.tsv=.log) 2>&1 || { tail $$(@:.tsv=.log); exit 1; }
	tail -1 $$(@:.tsv=.log)

endef

$(foreach block,$(filter-out linkctl_small,$(BLOCK)),$(eval $(call judge_block,$(block),)))
$(eval $(call judge_block,linkctl_small,-small))

# SELF-TEST
.PHONY: judge-selftest
judge-selftest:
	tclsh judge/selftest.tcl tests/cases/judge $(JUDGE_ROOT)/selftest
	$(JUDGE_PYTHON) judge/drc_windows.py - --out $(JUDGE_ROOT)/selftest/rule_names --rule-names
	@tclsh judge/noise.tcl tests/cases/judge/base/endpoints tests/cases/judge/base/endpoints > $(JUDGE_ROOT)/selftest/noise.log \
	  && awk 'NR > 1 && $$4 != 0 { exit 1 }' $(JUDGE_ROOT)/selftest/noise.log \
	  && echo "PASS  noise            exit 0, no difference between a run and itself" \
	  || { cat $(JUDGE_ROOT)/selftest/noise.log; echo "FAIL  noise on equal runs"; exit 1; }
	@tclsh judge/noise.tcl tests/cases/judge/base/endpoints tests/cases/judge/missing > /dev/null; status=$$?; \
	if [ $$status -eq 2 ]; then echo "PASS  noise_missing    exit 2"; \
	else echo "FAIL  noise_missing    exit $$status on a missing run"; exit 1; fi
	@rm -rf $(JUDGE_ROOT)/selftest/drc && $(JUDGE_PYTHON) tests/cases/judge/drc_pair.py $(JUDGE_ROOT)/selftest/drc && \
	$(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds --warm --cache $(JUDGE_ROOT)/selftest/drc/clips \
	  --out $(JUDGE_ROOT)/selftest/drc/warm -j 3 > $(JUDGE_ROOT)/selftest/drc/narrow.log 2>&1 && \
	$(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds $(JUDGE_ROOT)/selftest/drc/result.gds \
	  --cache $(JUDGE_ROOT)/selftest/drc/clips --out $(JUDGE_ROOT)/selftest/drc/narrow >> $(JUDGE_ROOT)/selftest/drc/narrow.log 2>&1 \
	  && grep -q '^new/M2.W.1	1$$' $(JUDGE_ROOT)/selftest/drc/narrow/summary.tsv \
	  && grep -q '1 of the start.s kept, 0 the same as the start.s, 1 to run' $(JUDGE_ROOT)/selftest/drc/narrow.log \
	  && echo "PASS  drc_narrow       the deck finds the narrowed M2 wire as a new marker, the start's clip kept from before" \
	  || { cat $(JUDGE_ROOT)/selftest/drc/narrow.log; echo "FAIL  drc_narrow       no new M2.W.1 marker"; exit 1; }
	@$(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds $(JUDGE_ROOT)/selftest/drc/start.gds \
	  --out $(JUDGE_ROOT)/selftest/drc/same > $(JUDGE_ROOT)/selftest/drc/same.log 2>&1 \
	  && grep -q '^new_markers	0$$' $(JUDGE_ROOT)/selftest/drc/same/summary.tsv \
	  && echo "PASS  drc_same         no window differs between a layout and itself" \
	  || { cat $(JUDGE_ROOT)/selftest/drc/same.log; echo "FAIL  drc_same"; exit 1; }
	@$(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds $(JUDGE_ROOT)/selftest/drc/none.gds \
	  --out $(JUDGE_ROOT)/selftest/drc/missing > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^error	' $(JUDGE_ROOT)/selftest/drc/missing/summary.tsv; then echo "PASS  drc_missing      exit 2, the reason in the summary"; \
	else echo "FAIL  drc_missing      exit $$status on a missing layout"; exit 1; fi
	@$(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds $(JUDGE_ROOT)/selftest/drc/stock.gds \
	  --cache $(JUDGE_ROOT)/selftest/drc/clips --out $(JUDGE_ROOT)/selftest/drc/stock > $(JUDGE_ROOT)/selftest/drc/stock.log 2>&1 \
	  && grep -q '^new_markers	0$$' $(JUDGE_ROOT)/selftest/drc/stock/summary.tsv \
	  && grep -q '^M4[.]S[.]5	.*	noedit$$' $(JUDGE_ROOT)/selftest/drc/stock/new.tsv \
	  && echo "PASS  drc_stock        a short parallel run of M4 gives new M4.S.5 markers, held against the no-edit layout" \
	  || { cat $(JUDGE_ROOT)/selftest/drc/stock.log; echo "FAIL  drc_stock        no new M4.S.5 marker held against the no-edit layout"; exit 1; }
	@for layout in noedit noedit_clean; do \
	  $(JUDGE_PYTHON) judge/drc_windows.py $(JUDGE_ROOT)/selftest/drc/start.gds $(JUDGE_ROOT)/selftest/drc/$$layout.gds \
	    --windows-from $(JUDGE_ROOT)/selftest/drc/stock.gds --cache $(JUDGE_ROOT)/selftest/drc/clips \
	    --out $(JUDGE_ROOT)/selftest/drc/$$layout > $(JUDGE_ROOT)/selftest/drc/$$layout.log 2>&1 \
	  && cmp -s $(JUDGE_ROOT)/selftest/drc/stock/windows.tsv $(JUDGE_ROOT)/selftest/drc/$$layout/windows.tsv \
	  || { cat $(JUDGE_ROOT)/selftest/drc/$$layout.log; echo "FAIL  drc_$$layout not checked in the result's windows"; exit 1; }; \
	done
	@grep -q '1 the same as the start.s, 0 to run' $(JUDGE_ROOT)/selftest/drc/noedit_clean.log \
	  && grep -q '0 the same as the start.s, 1 to run' $(JUDGE_ROOT)/selftest/drc/noedit.log \
	  && grep -q '^M4[.]S[.]5	3[.]985	' $(JUDGE_ROOT)/selftest/drc/noedit/markers.tsv \
	  && ! grep -q '^M4[.]S[.]5	' $(JUDGE_ROOT)/selftest/drc/noedit_clean/markers.tsv \
	  && echo "PASS  drc_noedit       the no-edit layouts are checked in the result's windows, the one equal to the start from its kept clip" \
	  || { cat $(JUDGE_ROOT)/selftest/drc/noedit.log $(JUDGE_ROOT)/selftest/drc/noedit_clean.log; echo "FAIL  drc_noedit"; exit 1; }
	@good=$(JUDGE_ROOT)/selftest/good; for layout in noedit noedit_clean; do \
	  tclsh judge/judge.tcl $(foreach run,start result noedit baseline,-$(run) $$good/$(run)/signoff -$(run)_endpoints $$good/$(run)/endpoints) \
	    -drc_windows $(JUDGE_ROOT)/selftest/drc/stock -drc_noedit $(JUDGE_ROOT)/selftest/drc/$$layout \
	    > $(JUDGE_ROOT)/selftest/drc/judge_$$layout.log; echo "exit $$?" >> $(JUDGE_ROOT)/selftest/drc/judge_$$layout.log; \
	done; \
	if grep -q '^PASS  drc_windows/stock ' $(JUDGE_ROOT)/selftest/drc/judge_noedit.log && grep -qx 'exit 0' $(JUDGE_ROOT)/selftest/drc/judge_noedit.log \
	  && grep -q '^FAIL  drc_windows/stock .* 2 of them not in the no-edit reroute' $(JUDGE_ROOT)/selftest/drc/judge_noedit_clean.log \
	  && grep -qx 'exit 1' $(JUDGE_ROOT)/selftest/drc/judge_noedit_clean.log; then \
	  echo "PASS  drc_judged       the judge passes the new M4.S.5 markers that the no-edit layout has too, and fails them where it has none"; \
	else cat $(JUDGE_ROOT)/selftest/drc/judge_noedit.log $(JUDGE_ROOT)/selftest/drc/judge_noedit_clean.log; echo "FAIL  drc_judged"; exit 1; fi
