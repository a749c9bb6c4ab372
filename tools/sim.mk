SIM_CORES ?= 11-14
SIM_THREADS ?= 4
SIM_DIR ?= $(BUILD)/sim
BENCH_LIST := $(BENCH_SRC)/tests/bench/bench.f
BENCH_TOP := uelzen_bin_tb
BENCH_DESIGN := designs/uelzen_bin.json

TEST ?= workload
SEED ?= 1
PLUSARGS ?=

# the runs as the design file lists them, one word each with commas for spaces
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

# four-state runs in Poppy
# $(call poppy_run,PLUSARGS,LOG)
poppy_run = \
	status=0; \
	taskset -c $(SIM_CORES) poppy sim -F $(BENCH_LIST) --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) $1 > $2 2>&1 || status=$$?; \
	tail -n 1 $2; \
	test $$status = 0 && test "$$(tail -n 1 $2)" = "BENCH PASS"

sim: $(BENCH_SRC)/bench.done
	@mkdir -p $(SIM_DIR)
	@$(call poppy_run,+test=$(TEST) +seed=$(SEED) $(PLUSARGS),$(SIM_DIR)/$(TEST).log)

sim-all: $(BENCH_SRC)/bench.done
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		plusargs="$${run//,/ }"; \
		name="$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')"; \
		printf '%-22s ' "$$name"; \
		{ $(call poppy_run,$$plusargs,$(SIM_DIR)/$$name.log); } || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the same bench two-state in Verilator, as sign-off builds it
VERILATOR_DIR := $(SIM_DIR)/verilator

# $(call verilate_bench,FILE_LIST,OBJECT_DIR,LOG)
verilate_bench = mkdir -p $2 && taskset -c $(SIM_CORES) verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) --Mdir $2 -o bench -F $1 > $3 2>&1 \
	|| { tail -n 30 $3; exit 1; }

# $(call bench_run,BENCH,PLUSARGS,LOG): one run, whose verdict the log holds
bench_run = taskset -c $(firstword $(subst -, ,$(SIM_CORES))) $1 $2 > $3 2>&1 || true

$(VERILATOR_DIR)/bench: $(BENCH_SRC)/bench.done $(BENCH_FILES) $(RTL_uelzen_bin) $(wildcard tests/bench/*.sv) tools/sim.mk
	$(call verilate_bench,$(BENCH_LIST),$(VERILATOR_DIR),$(VERILATOR_DIR)/build.log)

verilate: $(VERILATOR_DIR)/bench

verilate-run: $(VERILATOR_DIR)/bench
	@taskset -c $(firstword $(subst -, ,$(SIM_CORES))) $< +test=$(TEST) +seed=$(SEED) $(PLUSARGS) > $(SIM_DIR)/$(TEST).verilator.log 2>&1; \
	grep -m 1 '^BENCH' $(SIM_DIR)/$(TEST).verilator.log; grep -q '^BENCH PASS' $(SIM_DIR)/$(TEST).verilator.log

.PHONY: sim sim-all verilate verilate-run
