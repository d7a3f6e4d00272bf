# FULL SIZE
# The stock flow, the tool, the baseline and the no-edit reroute, a signoff run and endpoint
# dumps for each layout, the judge, then the second no-edit reroute, the reroute noise and
# the engine at one and eight threads, as steps of a chain (tests/tests.mk), for the block
# BLOCK (make full BLOCK=cryptoeng). Run outside CI, from a clean checkout for a release. Each
# step logs to FULL_ROOT, which is the block's own, so that two chains never share a folder.
FULL_ROOT_linkctl ?= build/full
FULL_ROOT ?= $(or $(FULL_ROOT_$(BLOCK)),build/full-$(BLOCK))
FULL_JUDGE_ROOT = $(or $(JUDGE_ROOT),build/judge)
FULL_RECOVER_ROOT = $(or $(RECOVER_ROOT),build/recover)

# CORES
# Shared out for a machine of 15 cores that runs nothing else. The tool's cores first serve
# the start's activity run, and after the tool the no-edit reroute and its signoff run. The
# baseline and its signoff run, and the start's and the result's signoff runs, take the rest
# beside them. The stock power recovery of the baseline runs on one thread, so the baseline
# gets the fewest cores.
# The start frozen in runs/linkctl-start was built on 12 cores. The stock flow keeps that
# count, because only placement and the tree have been shown not to depend on it.
FULL_START_CORES ?= 12
FULL_ENGINE_CORES ?= 2
FULL_RECOVER_CORES ?= 9
FULL_BASELINE_CORES ?= 3
FULL_SIGNOFF_CORES ?= 3
FULL_NOEDIT_SIGNOFF_CORES ?= 12
FULL_NOISE_CORES ?= 15
FULL_NOISE_SIGNOFF_CORES ?= 7
FULL_THREADS_CORES ?= 8

# A block's start is built by make start-BLOCK, and linkctl's by make start.
FULL_START_TARGET_linkctl ?= start
FULL_START_TARGET ?= $(or $(FULL_START_TARGET_$(BLOCK)),start-$(BLOCK))

# $(1) run: the endpoint dumps of every scene
full_endpoints = $(foreach mode,$(JUDGE_MODES_$(BLOCK)),$(foreach corner,$(JUDGE_SLOW) $(JUDGE_FAST),\
    $(FULL_JUDGE_ROOT)/$(BLOCK)/$(1)/endpoints/$(mode)_$(corner).tsv))

# The judge reads these, and the steps after it start with it. A bar that needs a run of
# its own on a layout gets a step of its own here, needing that layout's step.
FULL_JUDGED = endpoints-start endpoints-baseline endpoints-result endpoints-noedit drc-windows drc-noedit

# Several steps read the start's and the result's linked layouts, so each is linked by a
# step of its own before them, and never by two makes at once.
FULL_STEPS = engine start link-start activity signoff-start endpoints-start baseline signoff-baseline endpoints-baseline \
    recover link-result signoff-result endpoints-result noedit signoff-noedit endpoints-noedit drc-clips drc-windows drc-noedit judge \
    engine-threads noedit2 signoff-noedit2 endpoints-noedit2 noise

# STEPS
$(eval $(call chain_step,$(FULL_ROOT),engine,$(FULL_ENGINE_CORES),,engine))
$(eval $(call chain_step,$(FULL_ROOT),start,$(FULL_START_CORES),,$(FULL_START_TARGET)))
$(eval $(call chain_step,$(FULL_ROOT),link-start,1,start,$(FULL_JUDGE_ROOT)/$(BLOCK)/start/layout/linked))
$(eval $(call chain_step,$(FULL_ROOT),activity,$(FULL_RECOVER_CORES),link-start,$(STEP_ACTIVITY_ROOT)/$(BLOCK)/start/signoff/report.json))
$(eval $(call chain_step,$(FULL_ROOT),signoff-start,$(FULL_SIGNOFF_CORES),link-start,$(FULL_JUDGE_ROOT)/$(BLOCK)/start/signoff/report.json))
$(eval $(call chain_step,$(FULL_ROOT),endpoints-start,$(FULL_SIGNOFF_CORES),signoff-start,$(call full_endpoints,start)))
$(eval $(call chain_step,$(FULL_ROOT),baseline,$(FULL_BASELINE_CORES),start,$(FULL_JUDGE_ROOT)/$(BLOCK)/baseline/layout/linked))
$(eval $(call chain_step,$(FULL_ROOT),signoff-baseline,$(FULL_BASELINE_CORES),baseline,$(FULL_JUDGE_ROOT)/$(BLOCK)/baseline/signoff/report.json))
$(eval $(call chain_step,$(FULL_ROOT),endpoints-baseline,$(FULL_BASELINE_CORES),signoff-baseline,$(call full_endpoints,baseline)))
$(eval $(call chain_step,$(FULL_ROOT),recover,$(FULL_RECOVER_CORES),engine activity,recover))
$(eval $(call chain_step,$(FULL_ROOT),link-result,1,recover,$(FULL_JUDGE_ROOT)/$(BLOCK)/result/layout/linked))
$(eval $(call chain_step,$(FULL_ROOT),signoff-result,$(FULL_SIGNOFF_CORES),link-result,$(FULL_JUDGE_ROOT)/$(BLOCK)/result/signoff/report.json))
$(eval $(call chain_step,$(FULL_ROOT),endpoints-result,$(FULL_SIGNOFF_CORES),signoff-result,$(call full_endpoints,result)))
$(eval $(call chain_step,$(FULL_ROOT),noedit,$(FULL_RECOVER_CORES),recover,$(FULL_JUDGE_ROOT)/$(BLOCK)/noedit/layout/linked))
$(eval $(call chain_step,$(FULL_ROOT),signoff-noedit,$(FULL_NOEDIT_SIGNOFF_CORES),noedit,$(FULL_JUDGE_ROOT)/$(BLOCK)/noedit/signoff/report.json))
$(eval $(call chain_step,$(FULL_ROOT),endpoints-noedit,$(FULL_NOEDIT_SIGNOFF_CORES),signoff-noedit,$(call full_endpoints,noedit)))
$(eval $(call chain_step,$(FULL_ROOT),drc-clips,$(FULL_SIGNOFF_CORES),link-start,drc-clips))
$(eval $(call chain_step,$(FULL_ROOT),drc-windows,$(FULL_SIGNOFF_CORES),link-result drc-clips,$(FULL_JUDGE_ROOT)/$(BLOCK)/result/drc_windows/summary.tsv))
$(eval $(call chain_step,$(FULL_ROOT),drc-noedit,$(FULL_SIGNOFF_CORES),noedit link-result drc-clips,$(FULL_JUDGE_ROOT)/$(BLOCK)/noedit/drc_windows/summary.tsv))
$(eval $(call chain_step,$(FULL_ROOT),judge,1,$(FULL_JUDGED),judge))

# AFTER THE JUDGE
# Two no-edit reroutes have given identical slacks, so the engine's thread comparison and
# the second one wait for the judge's inputs and keep off its path. The engine runs first,
# alone, so that its times are not those of a shared machine and so that it runs although
# the second reroute fails, as it does when the result rerouted no net. The noise
# compares endpoint slacks only, so the second no-edit layout gets only signoff's timing
# group and the placement survey that the endpoint dumps read.
$(eval $(call chain_step,$(FULL_ROOT),engine-threads,$(FULL_THREADS_CORES),$(FULL_JUDGED),engine-threads))
$(eval $(call chain_step,$(FULL_ROOT),noedit2,$(FULL_NOISE_CORES),engine-threads,$(FULL_JUDGE_ROOT)/$(BLOCK)/noedit2/layout/linked))
$(eval $(call chain_step,$(FULL_ROOT),signoff-noedit2,$(FULL_NOISE_SIGNOFF_CORES),noedit2,\
    $(FULL_JUDGE_ROOT)/$(BLOCK)/noedit2/signoff/report.json JUDGE_GROUPS=timing$(comma)placement \
    JUDGE_GROUPS_noedit2=timing$(comma)placement))
$(eval $(call chain_step,$(FULL_ROOT),endpoints-noedit2,$(FULL_NOISE_SIGNOFF_CORES),signoff-noedit2,$(call full_endpoints,noedit2)))
$(eval $(call chain_step,$(FULL_ROOT),noise,1,endpoints-noedit endpoints-noedit2,noise))

FULL_SUMMARY = grep -E '^(PASS|FAIL|OPEN|JUDGE)' $(FULL_ROOT)/judge.log; \
    grep -hv '^make' $(FULL_ROOT)/noise.log $(FULL_ROOT)/engine-threads.log

.PHONY: full engine-threads
full:
	@$(call chain_run,$(FULL_ROOT),$(FULL_STEPS),full,$(FULL_SUMMARY))

# ENGINE AT ONE AND EIGHT THREADS
# The swap phase on the tool's first export of the full-size start, with its own
# slacks as the reference, once on one thread and once on eight.
FULL_EXPORT = $(FULL_RECOVER_ROOT)/$(BLOCK)/export_pass1_e0

engine-threads: $(RECOVER_ENGINE)
	@test -f $(FULL_EXPORT)/manifest.tsv || { echo "full: no export $(FULL_EXPORT): run make recover first"; exit 1; }
	@mkdir -p $(FULL_ROOT)
	@for threads in 8 1; do \
	  rm -rf $(FULL_ROOT)/engine_$$threads; \
	  $(RECOVER_ENGINE) optimize --export $(FULL_EXPORT) --reference $(FULL_EXPORT) --phase swap --threads $$threads \
	      --out $(FULL_ROOT)/engine_$$threads > $(FULL_ROOT)/engine_$$threads.log 2>&1 || { tail $(FULL_ROOT)/engine_$$threads.log; exit 1; }; \
	  echo "engine $$threads threads: $$(tail -1 $(FULL_ROOT)/engine_$$threads.log)"; \
	done; \
	cmp -s $(FULL_ROOT)/engine_8/changes.tsv $(FULL_ROOT)/engine_1/changes.tsv && echo "engine: the same changes at one and eight threads" \
	  || { echo "engine: the changes differ between one and eight threads"; exit 1; }

# PICTURE
# The result's placement with the tool's changes marked by kind under a legend, for the
# release record. Removed cells are marked where the start placed them. Each block has a
# script of its own for its labels (linkctl names its memories), over flow/changes_picture.py.
FULL_PNG = $(FULL_ROOT)/changes.png
FULL_PNG_SCRIPT ?= flow/$(BLOCK)/changes_png.py

.PHONY: full-png
full-png:
	$(JUDGE_PYTHON) $(FULL_PNG_SCRIPT) $(FULL_RECOVER_ROOT)/$(BLOCK)/final.gds $(FULL_RECOVER_ROOT)/$(BLOCK)/final.def \
	    $(RECOVER_START_$(BLOCK))/6_final.def $(FULL_RECOVER_ROOT)/$(BLOCK)/changes.tcl $(FULL_PNG)
