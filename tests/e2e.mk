# END TO END ON THE REDUCED LINKCTL
# The stock flow, the tool, the baseline, the no-edit reroute, a signoff run and endpoint
# dumps for each of the four layouts, and the judge, as steps of a chain (tests/tests.mk).
# make test runs the same steps beside the unit, Tcl and planted-fault tests.
E2E_ROOT ?= build/e2e
E2E_JUDGE_ROOT = $(or $(JUDGE_ROOT),build/judge)
E2E_LEAKAGE_TOLERANCE ?= 0.5   # percent

# CORES
# Shared out for a machine of 15 cores. While the tool runs, the baseline, the start's
# signoff run and the planted faults of make test run beside it.
E2E_START_CORES ?= 10
E2E_ENGINE_CORES ?= 2
E2E_RECOVER_CORES ?= 7
E2E_BASELINE_CORES ?= 4
E2E_SIGNOFF_CORES ?= 2
# the result's signoff run carries DRC and equivalence, and the deck on the changed windows follows it
E2E_RESULT_CORES ?= 4
# the no-edit reroute, its signoff run and its endpoint dumps, on the tool's cores
E2E_JUDGE_CORES ?= 7

# $(1) run: the endpoint dumps of every scene
e2e_endpoints = $(foreach mode,$(JUDGE_MODES_linkctl_small),$(foreach corner,$(JUDGE_SLOW) $(JUDGE_FAST),\
    $(E2E_JUDGE_ROOT)/linkctl_small/$(1)/endpoints/$(mode)_$(corner).tsv))

# Several steps read the start's and the result's linked layouts, so each is linked by a
# step of its own before them, and never by two makes at once.
E2E_STEPS = engine start-small link-start-small activity-small signoff-start-small endpoints-start-small \
    baseline-small signoff-baseline-small endpoints-baseline-small recover-small leakage-small noedit-small \
    link-result-small signoff-result-small endpoints-result-small signoff-noedit-small endpoints-noedit-small \
    drc-clips-small drc-windows-small drc-noedit-small judge-small

# $(1) root
define e2e_chain
$(call chain_step,$(1),engine,$(E2E_ENGINE_CORES),,engine)
$(call chain_step,$(1),start-small,$(E2E_START_CORES),,start-small)
$(call chain_step,$(1),link-start-small,1,start-small,$(E2E_JUDGE_ROOT)/linkctl_small/start/layout/linked)
$(call chain_step,$(1),activity-small,$(E2E_SIGNOFF_CORES),link-start-small,$(STEP_ACTIVITY_ROOT)/linkctl_small/start/signoff/report.json)
$(call chain_step,$(1),signoff-start-small,$(E2E_SIGNOFF_CORES),link-start-small,$(E2E_JUDGE_ROOT)/linkctl_small/start/signoff/report.json)
$(call chain_step,$(1),endpoints-start-small,$(E2E_SIGNOFF_CORES),signoff-start-small,$(call e2e_endpoints,start))
$(call chain_step,$(1),baseline-small,$(E2E_BASELINE_CORES),start-small,$(E2E_JUDGE_ROOT)/linkctl_small/baseline/layout/linked)
$(call chain_step,$(1),signoff-baseline-small,$(E2E_BASELINE_CORES),baseline-small,$(E2E_JUDGE_ROOT)/linkctl_small/baseline/signoff/report.json)
$(call chain_step,$(1),endpoints-baseline-small,$(E2E_BASELINE_CORES),signoff-baseline-small,$(call e2e_endpoints,baseline))
$(call chain_step,$(1),recover-small,$(E2E_RECOVER_CORES),engine activity-small,recover-small)
$(call chain_step,$(1),leakage-small,1,recover-small signoff-start-small,e2e-leakage-small)
$(call chain_step,$(1),noedit-small,$(E2E_JUDGE_CORES),recover-small,$(E2E_JUDGE_ROOT)/linkctl_small/noedit/layout/linked)
$(call chain_step,$(1),link-result-small,1,recover-small,$(E2E_JUDGE_ROOT)/linkctl_small/result/layout/linked)
$(call chain_step,$(1),signoff-result-small,$(E2E_RESULT_CORES),link-result-small,$(E2E_JUDGE_ROOT)/linkctl_small/result/signoff/report.json)
$(call chain_step,$(1),endpoints-result-small,$(E2E_SIGNOFF_CORES),signoff-result-small,$(call e2e_endpoints,result))
$(call chain_step,$(1),signoff-noedit-small,$(E2E_JUDGE_CORES),noedit-small,$(E2E_JUDGE_ROOT)/linkctl_small/noedit/signoff/report.json)
$(call chain_step,$(1),endpoints-noedit-small,$(E2E_JUDGE_CORES),signoff-noedit-small,$(call e2e_endpoints,noedit))
$(call chain_step,$(1),drc-clips-small,$(E2E_SIGNOFF_CORES),link-start-small,drc-clips-small)
$(call chain_step,$(1),drc-windows-small,$(E2E_RESULT_CORES),link-result-small drc-clips-small,$(E2E_JUDGE_ROOT)/linkctl_small/result/drc_windows/summary.tsv)
$(call chain_step,$(1),drc-noedit-small,$(E2E_SIGNOFF_CORES),noedit-small link-result-small drc-clips-small,$(E2E_JUDGE_ROOT)/linkctl_small/noedit/drc_windows/summary.tsv)
$(call chain_step,$(1),judge-small,1,leakage-small endpoints-start-small endpoints-baseline-small endpoints-result-small endpoints-noedit-small drc-windows-small drc-noedit-small,judge-small)
endef

$(eval $(call e2e_chain,$(E2E_ROOT)))

.PHONY: e2e-small e2e-leakage-small
e2e-small:
	@$(call chain_run,$(E2E_ROOT),$(E2E_STEPS),e2e-small,grep -E '^(PASS|FAIL|OPEN|JUDGE)' $(E2E_ROOT)/judge-small.log)

# START LEAKAGE
# The engine's standard-cell leakage of the start, from the tool's first
# export, must agree with signoff's at the fast corner: the leakage column of
# its instance table, with the macros that the export flags left out.
E2E_SMALL_EXPORT = $(or $(RECOVER_ROOT),build/recover)/linkctl_small/export_pass1_e0
E2E_SMALL_POWER = $(E2E_JUDGE_ROOT)/linkctl_small/start/signoff/power/instances.tsv

e2e-leakage-small:
	@engine=$$($(or $(RECOVER_ENGINE),build/engine/tympanum-engine) leakage --export $(E2E_SMALL_EXPORT) \
	    | sed -n 's/^leakage \([-0-9.e+]*\) pW$$/\1/p'); \
	signoff=$$(awk -F'\t' 'FNR == 1 { file++ } \
	    file == 1 && FNR > 2 && $$8 ~ /(^|,)macro(,|$$)/ { macro[$$3] = 1 } \
	    file == 2 && FNR == 1 { if ($$5 != "leakage_w") bad = 1 } \
	    file == 2 && FNR > 1 && !($$2 in macro) { if ($$5 !~ /^[-0-9.eE+]+$$/) bad = 1; sum += $$5; rows++ } \
	    END { if (!bad && rows) printf "%.3f", sum * 1e12 }' $(E2E_SMALL_EXPORT)/instances.tsv $(E2E_SMALL_POWER)); \
	if [ -z "$$engine" ] || [ -z "$$signoff" ]; then \
	  echo "e2e: start leakage not found (engine '$$engine', signoff '$$signoff')"; exit 1; \
	fi; \
	awk -v engine=$$engine -v signoff=$$signoff -v tolerance=$(strip $(E2E_LEAKAGE_TOLERANCE)) 'BEGIN { \
	    difference = 100 * (engine - signoff) / signoff; \
	    printf "e2e: start leakage, engine %.1f pW, signoff %.1f pW, %+.3f%% (at most %s%%)\n", engine, signoff, difference, tolerance; \
	    exit (difference > tolerance || difference < -tolerance) }'
