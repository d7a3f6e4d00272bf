# FULL SIZE
# The stock flow, the start's signoff run beside the baseline, the tool, the
# result's signoff run beside two no-edit reroutes, the judge, the reroute noise
# and the engine at one and eight threads. Run outside CI, from a clean checkout
# for a release. Each step logs to build/full and prints its wall time.
FULL_ROOT ?= build/full
FULL_JUDGE_ROOT = $(or $(JUDGE_ROOT),build/judge)
FULL_RECOVER_ROOT = $(or $(RECOVER_ROOT),build/recover)
FULL_RECOVER_CORES ?= 8
FULL_BASELINE_CORES ?= 6
FULL_SIGNOFF_CORES ?= 6

.PHONY: full engine-threads
full:
	@mkdir -p $(FULL_ROOT); started=$$(date +%s); \
	step() { \
	  name=$$1; shift; t0=$$(date +%s); \
	  $(MAKE) --no-print-directory "$$@" > $(FULL_ROOT)/$$name.log 2>&1; status=$$?; \
	  echo "step full $$name: $$(( $$(date +%s) - t0 )) s, status $$status"; \
	  [ $$status -eq 0 ] || { tail -30 $(FULL_ROOT)/$$name.log; return 1; }; \
	}; \
	step engine engine && \
	step start start && \
	{ step baseline $(FULL_JUDGE_ROOT)/linkctl/baseline/layout/linked JUDGE_CORES=$(FULL_BASELINE_CORES) & baseline=$$!; \
	  step signoff-start $(FULL_JUDGE_ROOT)/linkctl/start/signoff/report.json JUDGE_CORES=$(FULL_SIGNOFF_CORES) && \
	  step recover recover RECOVER_CORES=$(FULL_RECOVER_CORES); recover=$$?; \
	  wait $$baseline && [ $$recover -eq 0 ]; } && \
	{ step noedit $(FULL_JUDGE_ROOT)/linkctl/noedit/layout/linked JUDGE_CORES=$(FULL_BASELINE_CORES) & noedit=$$!; \
	  step signoff-result $(FULL_JUDGE_ROOT)/linkctl/result/signoff/report.json JUDGE_CORES=$(FULL_SIGNOFF_CORES); result=$$?; \
	  wait $$noedit && [ $$result -eq 0 ]; } && \
	{ step noedit2 $(FULL_JUDGE_ROOT)/linkctl/noedit2/layout/linked JUDGE_CORES=$(FULL_BASELINE_CORES) & noedit2=$$!; \
	  step judge -j 3 judge JUDGE_CORES=$(FULL_SIGNOFF_CORES); judge=$$?; \
	  wait $$noedit2 && [ $$judge -eq 0 ]; } && \
	step noise -j 2 noise JUDGE_CORES=$(FULL_SIGNOFF_CORES) && \
	step engine-threads engine-threads; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|JUDGE)' $(FULL_ROOT)/judge.log 2>/dev/null; \
	cat $(FULL_ROOT)/noise.log $(FULL_ROOT)/engine-threads.log 2>/dev/null | grep -v '^make'; \
	echo "step full: $$(( $$(date +%s) - started )) s, status $$status"; \
	exit $$status

# ENGINE AT ONE AND EIGHT THREADS
# The swap phase on the tool's first export of the full-size start, with its own
# slacks as the reference, once on one thread and once on eight.
FULL_EXPORT = $(FULL_RECOVER_ROOT)/linkctl/export_pass1_e0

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
