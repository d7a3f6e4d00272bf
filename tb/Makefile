ROOT  := ..
BUILD := $(ROOT)/build/tb
RTL   := $(ROOT)/rtl/linkctl_pkg.sv $(filter-out %_pkg.sv %_r2.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
BENCH := sim_cells.sv linkctl_tb.sv
RUNS  := workload errors core_reset double_reset tx_reset rx_reset backpressure lowrate far_end_restart
SEEDS := 1

# The netlist drop's revision replaces each file FILE.sv that has a FILE_r2.sv beside it.
REVISED   := $(sort $(wildcard $(ROOT)/rtl/*_r2.sv))
DROP_RTL  := $(filter-out $(REVISED:_r2.sv=.sv),$(RTL)) $(REVISED)
DROP_RUNS := $(RUNS) ack_delay

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4

.PHONY: all small full icarus-small icarus-full drop-small drop-full icarus-drop-small icarus-drop-full params clean

all: small full

# The behavioural SRAM and clock-mux cell in sim_cells.sv stand in for the kit's views here only.
$(BUILD)/small/bench: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/small
	verilator $(VERILATOR_FLAGS) -DLINKCTL_SMALL --top-module linkctl_tb --Mdir $(BUILD)/small -o bench $(RTL) $(BENCH)

$(BUILD)/full/bench: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/full
	verilator $(VERILATOR_FLAGS) --top-module linkctl_tb --Mdir $(BUILD)/full -o bench $(RTL) $(BENCH)

small full: %: $(BUILD)/%/bench
	@cd $(ROOT) && for run in $(RUNS); do for seed in $(SEEDS); do \
	  result=$$($(abspath $(BUILD))/$*/bench +test=$$run +seed=$$seed | grep '^BENCH'); \
	  echo "$* $$run seed $$seed: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done; done

$(BUILD)/icarus/%.vvp: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 $(if $(filter small,$*),-DLINKCTL_SMALL) -s linkctl_tb -o $@ $(RTL) $(BENCH)

icarus-small icarus-full: icarus-%: $(BUILD)/icarus/%.vvp
	@cd $(ROOT) && for run in $(RUNS); do \
	  result=$$(vvp -n $(abspath $(BUILD))/icarus/$*.vvp +test=$$run | grep '^BENCH'); \
	  echo "icarus $* $$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# DROP
$(BUILD)/drop-small/bench: $(DROP_RTL) $(BENCH)
	@mkdir -p $(BUILD)/drop-small
	verilator $(VERILATOR_FLAGS) -DLINKCTL_SMALL -DLINKCTL_DROP --top-module linkctl_tb --Mdir $(BUILD)/drop-small -o bench $(DROP_RTL) $(BENCH)

$(BUILD)/drop-full/bench: $(DROP_RTL) $(BENCH)
	@mkdir -p $(BUILD)/drop-full
	verilator $(VERILATOR_FLAGS) -DLINKCTL_DROP --top-module linkctl_tb --Mdir $(BUILD)/drop-full -o bench $(DROP_RTL) $(BENCH)

drop-small drop-full: %: $(BUILD)/%/bench
	@cd $(ROOT) && for run in $(DROP_RUNS); do for seed in $(SEEDS); do \
	  result=$$($(abspath $(BUILD))/$*/bench +test=$$run +seed=$$seed | grep '^BENCH'); \
	  echo "$* $$run seed $$seed: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done; done

$(BUILD)/icarus/drop-%.vvp: $(DROP_RTL) $(BENCH)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DLINKCTL_DROP $(if $(filter small,$*),-DLINKCTL_SMALL) -s linkctl_tb -o $@ $(DROP_RTL) $(BENCH)

icarus-drop-small icarus-drop-full: icarus-drop-%: $(BUILD)/icarus/drop-%.vvp
	@cd $(ROOT) && for run in $(DROP_RUNS); do \
	  result=$$(vvp -n $(abspath $(BUILD))/icarus/drop-$*.vvp +test=$$run | grep '^BENCH'); \
	  echo "icarus drop-$* $$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# A window equal to the sequence space (one-word packets) and a window that is no power of
# two (three-word packets) must both be refused at elaboration.
params:
	@for words in 1 3; do \
	  if verilator --lint-only -Wno-lint -Wno-style -GPKT_WORDS=$$words --top-module linkctl_core $(RTL) sim_cells.sv >/dev/null 2>&1; then \
	    echo "PKT_WORDS=$$words elaborated, though its replay window breaks the sequence rules"; exit 1; \
	  fi; \
	  echo "PKT_WORDS=$$words refused at elaboration"; \
	done
	@verilator --lint-only -Wno-lint -Wno-style --top-module linkctl_core $(RTL) sim_cells.sv
	@echo "default parameters elaborate"

clean:
	rm -rf $(BUILD)
