# PLANTED FAULTS
# The checks run on the checkout first, as prerequisites, and stand for the
# clean run. A check that fails there stops make before any fault is planted.
# A caller that has run some of them in an earlier make call, and stopped if
# they failed, names them in FAULTS_PASSED so that they are not run again.
FAULTS_JOBS ?= 3
FAULTS_TIMEOUT ?= 1800
FAULTS_CHECKS = unit tcl-test sdc-check
FAULTS_PASSED ?=

.PHONY: faults faults-standalone
faults: $(filter-out $(FAULTS_PASSED),$(FAULTS_CHECKS))
	tclsh tests/faults/run.tcl -table tests/faults/table.tsv -out build/faults -jobs $(FAULTS_JOBS) \
	    -timeout $(FAULTS_TIMEOUT) -clean checkout -passed "$(FAULTS_CHECKS)"

# The same, with the clean run made on a copy instead
faults-standalone:
	tclsh tests/faults/run.tcl -table tests/faults/table.tsv -out build/faults -jobs $(FAULTS_JOBS) \
	    -timeout $(FAULTS_TIMEOUT)

# CONSTRAINTS CHECK
# The reduced start's SDC is judged against the specification's limits with
# ideal clocks and no parasitics, so it needs neither a stock run nor an extraction.
SDC_CHECK_ODB ?= build/linkctl_small/results/asap7/linkctl_small/base/6_final.odb

.PHONY: sdc-check
sdc-check:
	signoff run signoff/linkctl_small.toml --early $(SDC_CHECK_ODB) -j $(FAULTS_JOBS) --out build/faults/sdc-check
