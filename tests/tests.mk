# PLANTED FAULTS
include tests/faults/faults.mk

# STEPS
# make test, make e2e-small and make full each run a graph of steps. A step is one make
# call with a core count of its own, and it starts as soon as the steps that it needs are
# done. Every core setting of the project is set to that count in the step's make call.
# A step's output goes to ROOT/NAME.log and its times to ROOT/NAME.time.
# A block's stock flow may take its cores through a setting of its own, added for that block.
STEP_CORE_SETTINGS = JOBS LINKCTL_CORES LINKCTL_SMALL_CORES TINY_JOBS RECOVER_CORES JUDGE_CORES FAULTS_JOBS $(STEP_CORE_SETTINGS_$(BLOCK))
STEP_CORE_SETTINGS_cryptoeng ?= CRYPTOENG_CORES
comma := ,

# $(1) root, $(2) name, $(3) cores, $(4) steps needed, $(5) targets and settings
define chain_step
$(1)/$(2).done: $(patsubst %,$(1)/%.done,$(4))
	@mkdir -p $(1); t0=$$$$(date +%s); \
	$$(MAKE) --no-print-directory -S -j $(3) $(5) $(foreach setting,$(STEP_CORE_SETTINGS),$(setting)=$(3)) \
	    > $(1)/$(2).log 2>&1; status=$$$$?; t1=$$$$(date +%s); load=$$$$(cut -d' ' -f1 /proc/loadavg); \
	echo "$(2) $(3) $$$$t0 $$$$t1 $$$$status $$$$load $(4)" > $(1)/$(2).time; \
	echo "step $(2): $$$$((t1 - t0)) s on $(3) cores, status $$$$status, load $$$$load"; \
	[ $$$$status -eq 0 ] || { tail -30 $(1)/$(2).log | sed 's/^/$(2): /'; exit 1; }; \
	touch $$@
endef

# $(1) root, $(2) steps, $(3) chain name, $(4) a command run at the end
# Used as a recipe. The stamps and times of the last call are removed first, so that every
# step's own make decides again what is up to date. Every step that can run does. The times
# that the tools print inside each step are listed, then a table gives each step's start
# and end from the start of the chain and the load average when it ended. The longest path
# goes back from the step that ended last, each time through the step it needed that ended
# last.
define chain_run
mkdir -p $(1); rm -f $(1)/*.done $(1)/*.time; started=$$(date +%s); \
$(MAKE) --no-print-directory -k -j $(words $(2)) $(patsubst %,$(1)/%.done,$(2)); status=$$?; \
$(if $(4),$(4);) \
for name in $(2); do \
  grep -E '(took|wall) [0-9.]+ s|^step [^:]+: [0-9]+ s' $(1)/$$name.log 2>/dev/null | sed "s/^/$$name: /"; \
done; \
for name in $(2); do cat $(1)/$$name.time 2>/dev/null || echo "$$name"; done | \
awk -v started=$$started ' \
  { order[NR] = $$1; cores[$$1] = $$2; begin[$$1] = $$3; end[$$1] = $$4; result[$$1] = $$5; load[$$1] = $$6; needs[$$1] = ""; \
    for (field = 7; field <= NF; field++) needs[$$1] = needs[$$1] " " $$field } \
  END { \
    printf "%-26s %6s %8s %8s %8s %8s  %s\n", "step", "cores", "start s", "end s", "wall s", "load", "status"; \
    for (row = 1; row <= NR; row++) { name = order[row]; \
      if (begin[name] == "") { printf "%-26s %6s %8s %8s %8s %8s  %s\n", name, "", "", "", "", "", "not run"; continue } \
      printf "%-26s %6d %8d %8d %8d %8s  %d\n", name, cores[name], begin[name] - started, end[name] - started, \
          end[name] - begin[name], load[name], result[name]; \
      if (last == "" || end[name] > end[last]) last = name } \
    if (last == "") exit; \
    path = ""; name = last; \
    while (name != "") { path = sprintf("%s %d s", name, end[name] - begin[name]) (path == "" ? "" : ", ") path; \
      count = split(needs[name], before, " "); name = ""; \
      for (item = 1; item <= count; item++) \
        if (begin[before[item]] != "" && (name == "" || end[before[item]] > end[name])) name = before[item] } \
    printf "longest path, %d s: %s\n", end[last] - started, path }'; \
echo "step $(3): $$(( $$(date +%s) - started )) s, status $$status"; exit $$status
endef

# ACTIVITY
# The tool needs only the workload's activity from the start's signoff run, so it gets it
# from a run of signoff's power check alone, and the rest of signoff runs beside the tool.
$(STEP_ACTIVITY_ROOT)/%/start/signoff/report.json: $(JUDGE_ROOT)/%/start/layout/linked
	mkdir -p $(@D)
	/usr/bin/time -f "activity: $@ wall %e s" signoff run $(JUDGE_SIGNOFF_$*) -D $(JUDGE_SIGNOFF_VAR)=$(JUDGE_ROOT)/$*/start/layout \
	    --only power -j $(JUDGE_CORES) --out $(@D) > $(@D).log; status=$$?; \
	    tail -1 $(@D).log; test $$status -le 1 -a -f $(@D)/activity/activity.tcl

$(foreach block,$(JUDGE_BLOCKS),$(eval $(STEP_ACTIVITY_ROOT)/$(block)/start/signoff/report.json: $(JUDGE_SIGNOFF_$(block))))
