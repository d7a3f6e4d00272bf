BUILD ?= $(abspath ../build/model)

MODELS := link_msg link_pipe_rx link_pipe_tx
MUTANTS := $(filter-out $(MODELS),$(shell grep -v '^\#' runs.tsv | cut -f1))

# Each verifier runs two threads, so the runs go one at a time.
.NOTPARALLEL:
.PHONY: all mutant $(MODELS) $(MUTANTS)

all: $(MODELS)

mutant: $(MUTANTS)

$(MODELS) $(MUTANTS):
	@BUILD=$(BUILD) ./run.sh $@
