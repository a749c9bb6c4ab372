SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# Release 1.2 builds in build/. Its 1.2 GHz grade (GRADE=1200) builds in a
# folder of its own, with the core clock's period from CLOCK_PERIOD_PS, its
# own settings over the release's and its own sign-off configurations.
GRADE ?=
GRADE_PERIOD_PS_1200 := 833
ifeq ($(GRADE),)
BUILD := build
CONFIG_SUFFIX :=
PICTURE_DIR := doc/floorplan
unexport CLOCK_PERIOD_PS
else
BUILD := build/grade_$(GRADE)
CONFIG_SUFFIX := _$(GRADE)
PICTURE_DIR := doc/floorplan/grade_$(GRADE)
CLOCK_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE))
ifeq ($(CLOCK_PERIOD_PS),)
$(error no period for grade $(GRADE))
endif
export GRADE CLOCK_PERIOD_PS
endif
LEVELS := bin_slice front_end uelzen_bin
PARTITIONS := bin_slice front_end

# CORES pins every step of a build to one core set, so that two builds can
# run side by side (make signoff CORES=0-6 & make signoff-1200 CORES=7-12).
# Without it each kind of step keeps its own default set.
CORES ?=
ifneq ($(CORES),)
SYNTH_CORES := $(CORES)
PNR_CPUS := $(CORES)
SIM_CORES := $(CORES)
EQUIV_CORES := $(CORES)
EXPORT_CORES := $(CORES)
CHECK_CORES := $(CORES)
SIGNOFF_CORES := $(CORES)
endif

empty :=
space := $(empty) $(empty)
comma := ,

# kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_HOME ?= /opt/signoff

# Registers and clock gates come from the LVT library alone, so they are LVT.
# Logic may take any of the three flavours.
LOGIC_LIBERTY = \
	$(KIT_LIB)/asap7sc7p5t_AO_$1_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$1_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$1_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$1_SS_nldm_211120.lib.gz
SLOW_LIBERTY := \
	$(call LOGIC_LIBERTY,LVT) \
	$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(call LOGIC_LIBERTY,RVT) \
	$(call LOGIC_LIBERTY,SLVT)
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
KIT_LEF := \
	$(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# The layout swaps DFFHQN for SDFH after the floorplan, so no other flop may
# appear. Scan flops come from the layout alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
DONT_USE_bin_slice := $(DONT_USE)
DONT_USE_front_end := $(DONT_USE)
DONT_USE_uelzen_bin := $(DONT_USE)

# register-transfer level, by directory
rtl_files = $(sort $(wildcard $(addsuffix /*.v,$1) $(addsuffix /*.sv,$1)))
RTL_bin_slice = $(call rtl_files,rtl/common rtl/bin_slice)
RTL_front_end = $(call rtl_files,rtl/common rtl/front_end)
RTL_SOURCES_uelzen_bin = $(call rtl_files,rtl/common rtl/bin_slice rtl/front_end rtl/top)
RTL_uelzen_bin = $(RTL_SOURCES_uelzen_bin)
BENCH_FILES = $(wildcard tb/*.sv tb/*.v tb/models/*.v tests/cases/*.hex)

# The bench is locked, so its interrupt cases and its reset cases come as
# patches, applied to a copy that the top's configurations read. The copy
# links the RTL, so its file list runs as it stands.
BENCH_SRC := build/bench_src
BENCH_PATCHES := eco/bench.patch tests/bench/resets.patch

$(BENCH_SRC)/bench.sha: FORCE
	$(call hash_inputs,$(BENCH_PATCHES) $(BENCH_FILES) $(wildcard tests/bench/*.sv tests/bench/*.f),)

$(BENCH_SRC)/bench.done: $(BENCH_SRC)/bench.sha
	rm -rf $(BENCH_SRC)/tb $(BENCH_SRC)/tests $(BENCH_SRC)/rtl
	mkdir -p $(BENCH_SRC)/tests
	cp -r tb $(BENCH_SRC)/tb
	cp -r tests/bench $(BENCH_SRC)/tests/bench
	$(foreach patch,$(BENCH_PATCHES),patch -p1 -s -d $(BENCH_SRC) --no-backup-if-mismatch < $(patch) &&) true
	ln -s $(CURDIR)/rtl $(BENCH_SRC)/rtl
	touch $@

bench-src: $(BENCH_SRC)/bench.done

.PHONY: bench-src

# the top is built around its hardened partitions
BLACKBOXES_bin_slice :=
BLACKBOXES_front_end :=
BLACKBOXES_uelzen_bin := $(PARTITIONS)
RESETS_bin_slice := rst_n
RESETS_front_end := rst_n
RESETS_uelzen_bin := rst_n presetn

SIGNOFF_CORES ?= 9-10
SIGNOFF_JOBS ?= 2
signoff_run = taskset -c $(SIGNOFF_CORES) signoff run -j $(SIGNOFF_JOBS) signoff/$1$(CONFIG_SUFFIX).toml

# One whole sign-off at a time, also when the release and a grade build side
# by side: each whole run takes the lock in the build folder.
SIGNOFF_LOCK := build/signoff.lock
signoff_whole = mkdir -p build && flock $(SIGNOFF_LOCK) $(call signoff_run,$1)

include tools/tools.mk
include tools/sim.mk
-include flow/pnr.mk
-include tests/checks/checks.mk
-include flow/grade.mk

.PHONY: all synth equivalence early validate model bench ci check-flow clean-synth signoff FORCE
FORCE:

LAYOUT_GOALS ?= place

all: synth equivalence early $(LAYOUT_GOALS)

# The stamp is rewritten only when the content of its inputs changes, so
# make redoes a stage on a new input and never on a new date alone.
define hash_inputs
@mkdir -p $(@D)
	@{ sha256sum $1; echo '$2'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# synthesis
# The run writes into run/, and synth.v is replaced only by a netlist that
# differs, so the layout is not redone for an unchanged netlist.
define synthesis_rules
$(BUILD)/$1/synth/inputs.sha: FORCE
	$$(call hash_inputs,$$(RTL_$1) constraints/$1.func.sdc tools/synth.tcl tools/tools.mk,$$(SYNTH_WORDS) $$(SLOW_LIBERTY) $$(MACRO_LIBERTY) $$(DONT_USE_$1) $$(BLACKBOXES_$1) $$(RESETS_$1) $(CLOCK_PERIOD_PS))

$(BUILD)/$1/synth/done: $(BUILD)/$1/synth/inputs.sha tests/flow/cell_mix.py
	rm -rf $(BUILD)/$1/synth/run
	mkdir -p $(BUILD)/$1/synth/run
	printf '%s\n' $$(RTL_$1) > $(BUILD)/$1/synth/rtl.f
	$$(call synthesize,$1,$(BUILD)/$1/synth/run,$(BUILD)/$1/synth/rtl.f,$$(BLACKBOXES_$1),$$(RESETS_$1),$$(DONT_USE_$1)) > $(BUILD)/$1/synth/run/synth.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$1/synth/run/synth.log; exit 1; }
	python3 tests/flow/cell_mix.py $(BUILD)/$1/synth/run/synth.v --max-slvt 35 | tee $(BUILD)/$1/synth/run/cell_mix.txt
	cmp -s $(BUILD)/$1/synth/run/synth.v $(BUILD)/$1/synth/synth.v || cp $(BUILD)/$1/synth/run/synth.v $(BUILD)/$1/synth/synth.v
	touch $$@

$(BUILD)/$1/synth/synth.v: $(BUILD)/$1/synth/done
	test -f $$@ || cp $(BUILD)/$1/synth/run/synth.v $$@

synth-$1: $(BUILD)/$1/synth/synth.v
.PHONY: synth-$1
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

clean-synth:
	rm -rf $(addsuffix /synth,$(addprefix $(BUILD)/,$(LEVELS)))

# equivalence of a partition's netlists with its RTL
# The placed netlist carries scan flops, so scan_en is held at 0 and the scan
# outputs, which the chains drive, are left out on both sides.
PLACED_DATABASE_bin_slice ?= $(BUILD)/bin_slice/8_detail_place.odb
PLACED_DATABASE_front_end ?= $(BUILD)/front_end/8_detail_place.odb

include tools/equivalence.mk

equivalence: $(foreach level,$(PARTITIONS),equivalence-$(level) equivalence-$(level)-placed)

# early sign-off: constraints in every mode and corner, before routing
EARLY_DATABASE_bin_slice ?= $(BUILD)/bin_slice/synth/synth.v
EARLY_DATABASE_front_end ?= $(BUILD)/front_end/synth/synth.v
EARLY_DATABASE_uelzen_bin ?= $(BUILD)/uelzen_bin/synth/synth.v
EARLY_VIEWS_uelzen_bin = $(wildcard $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/*))

define early_rules
$(BUILD)/signoff-$1-early.sha: $$(EARLY_DATABASE_$1) FORCE
	$$(call hash_inputs,$$(EARLY_DATABASE_$1) $$(EARLY_VIEWS_$1) constraints/$1.func.sdc constraints/$1.shift.sdc signoff/$1$(CONFIG_SUFFIX).toml signoff/$1.limits.toml designs/$1$(CONFIG_SUFFIX).json signoff/pending,$$(EARLY_DATABASE_$1) $(CLOCK_PERIOD_PS))

$(BUILD)/signoff-$1-early/done: $(BUILD)/signoff-$1-early.sha $(BENCH_SRC)/bench.done
	$$(call signoff_run,$1) --early $$(EARLY_DATABASE_$1) --out $(BUILD)/signoff-$1-early
	touch $$@

early-$1: $(BUILD)/signoff-$1-early/done
.PHONY: early-$1
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(addprefix early-,$(LEVELS))

# design checks, and the testbench with its coverage and mutants on the RTL
define design_rules
design-$1:
	$$(call signoff_run,$1) --only lock,design --out $(BUILD)/signoff-$1-design
.PHONY: design-$1
endef
$(foreach level,$(LEVELS),$(eval $(call design_rules,$(level))))

$(BUILD)/signoff-uelzen_bin-bench.sha: $(BENCH_SRC)/bench.done FORCE
	$(call hash_inputs,$(RTL_uelzen_bin) $(BENCH_FILES) $(BENCH_PATCHES) designs/uelzen_bin.json signoff/uelzen_bin.toml signoff/uelzen_bin.limits.toml signoff/pending,)

$(BUILD)/signoff-uelzen_bin-bench/done: $(BUILD)/signoff-uelzen_bin-bench.sha
	$(call signoff_run,uelzen_bin) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-uelzen_bin-bench
	touch $@

bench: $(BUILD)/signoff-uelzen_bin-bench/done

# The reset cases must fail on the reset logic that the mended RTL replaced:
# tests/cases/resets_unmended.patch takes the RTL back to release 1.2's, and
# the grade's old patch then to release 1.3's. The bench runs two-state in
# Verilator, as sign-off runs it, each case at its release's period.
BENCH_FAULT := $(BUILD)/checks/bench_fault
UNMENDED_PATCH := tests/cases/resets_unmended.patch
BENCH_FAULT_TREES := release_1_2 release_1_3
BENCH_FAULT_PATCHES_release_1_2 := $(UNMENDED_PATCH)
BENCH_FAULT_PATCHES_release_1_3 := $(UNMENDED_PATCH) grade/rtl_1200.patch
BENCH_FAULT_PERIOD_release_1_2 := 0.938
BENCH_FAULT_PERIOD_release_1_3 := 0.833
BENCH_FAULT_CASES := core_reset_short status_reset test_mode_handshakes

define bench_fault_rules
$(BENCH_FAULT)/$1/obj/bench: $(BENCH_SRC)/bench.done $$(BENCH_FAULT_PATCHES_$1) $$(RTL_uelzen_bin)
	rm -rf $(BENCH_FAULT)/$1
	mkdir -p $(BENCH_FAULT)/$1/tests
	cp -r rtl $(BENCH_FAULT)/$1/rtl
	$$(foreach patch,$$(BENCH_FAULT_PATCHES_$1),patch -E -p1 -s -d $(BENCH_FAULT)/$1 --no-backup-if-mismatch < $$(patch) &&) true
	cp -r $(BENCH_SRC)/tb $(BENCH_FAULT)/$1/tb
	cp -r $(BENCH_SRC)/tests/bench $(BENCH_FAULT)/$1/tests/bench
	$$(call verilate_bench,$(BENCH_FAULT)/$1/tests/bench/bench.f,$(BENCH_FAULT)/$1/obj,$(BENCH_FAULT)/$1/build.log)

bench-fault-$1: $(BENCH_FAULT)/$1/obj/bench
	status=0; for case in $(BENCH_FAULT_CASES); do \
		$$(call bench_run,$$<,+test=$$$$case +period_ns=$$(BENCH_FAULT_PERIOD_$1),$(BENCH_FAULT)/$1/$$$$case.log); \
		line="$$$$(grep -m 1 '^BENCH' $(BENCH_FAULT)/$1/$$$$case.log || echo 'no verdict')"; \
		printf '%-22s %s\n' "$$$$case" "$$$$line"; \
		test "$$$$line" = "BENCH FAIL" || status=1; \
	done; exit $$$$status
	@echo "every reset case caught the reset logic of $1"

.PHONY: bench-fault-$1
endef
$(foreach tree,$(BENCH_FAULT_TREES),$(eval $(call bench_fault_rules,$(tree))))

bench-fault: $(addprefix bench-fault-,$(BENCH_FAULT_TREES))

# The patch is generated from release 1.2's commit, whose RTL with the
# interrupt ECO's patch is the reset logic before the mends.
RELEASE_1_2_COMMIT := 341a8e1
UNMENDED := $(BUILD)/unmended

unmended-patch:
	rm -rf $(UNMENDED)
	mkdir -p $(UNMENDED)/old $(UNMENDED)/new
	git archive $(RELEASE_1_2_COMMIT) rtl eco/rtl.patch | tar -x -C $(UNMENDED)/old
	patch -p1 -s -d $(UNMENDED)/old --no-backup-if-mismatch < $(UNMENDED)/old/eco/rtl.patch
	cp -r rtl $(UNMENDED)/new/rtl
	{ echo "Generated by make unmended-patch: the reset logic of release 1.2 ($(RELEASE_1_2_COMMIT) with eco/rtl.patch)"; \
	  echo "against the mended RTL, applied to a copy for the reset cases' fault runs."; \
	  cd $(UNMENDED) && { diff -ruN new/rtl old/rtl || test $$? = 1; } | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/'; } \
	    > $(UNMENDED_PATCH)

.PHONY: bench-fault unmended-patch

# the reference model against the committed cases
model:
	python3 model/make_cases.py --check
	python3 -m unittest discover -s tests/model

# whole sign-off, partitions before the top, outside CI
# The layout names each level's final views in LAYOUT_FINAL_<level>.
define signoff_rules
signoff-$1: $$(LAYOUT_FINAL_$1) $(BENCH_SRC)/bench.done
	$$(call signoff_whole,$1)
.PHONY: signoff-$1
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-uelzen_bin: $(addprefix signoff-,$(PARTITIONS))

# Every level to GDS and its whole sign-off, the project's own checks on the
# final layouts, each also against its broken input, the reset cases against
# the unmended reset logic, and the hand-off views. Every step runs, and the
# target fails at the end if any failed.
signoff:
	@failed=""; \
	for step in signoff-uelzen_bin checks check-faults bench-fault handoff handoff-fault; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the flow's own checks
check-flow: synth
	for level in $(LEVELS); do tests/flow/stamps.sh $$level; done
	for level in $(LEVELS); do python3 tests/flow/cell_mix.py $(BUILD)/$$level/synth/synth.v --max-slvt 35; done

validate:
	for file in $(foreach level,$(LEVELS),signoff/$(level).toml signoff/$(level)_1200.toml signoff/$(level).limits.toml); do \
		signoff validate $$file; \
	done

# continuous integration
# Every step runs, and the target fails at the end if any step failed. The
# slice's early sign-off reads its placed DEF, the other levels their netlists.
CI_PLACE ?= place-bin_slice
# CI runs one step at a time, so sign-off's bench and mutants take most cores
CI_SIGNOFF_CORES ?= 0-11
CI_SIGNOFF_JOBS ?= 8
CI_PLACED_DEF ?= $(BUILD)/bin_slice/8_detail_place.def
CI_FLOORPLAN_CHECK ?= check-floorplan-bin_slice
CI_FLOORPLAN_FAULT ?= check-floorplan-fault-bin_slice
CI_STEPS = validate model bench synth-bin_slice $(CI_PLACE) equivalence-bin_slice-placed \
	synth-front_end synth-uelzen_bin early $(CI_FLOORPLAN_CHECK) $(CI_FLOORPLAN_FAULT) \
	check-units check-units-fault check-test-mode-resets check-test-mode-resets-fault check-mutant-equal check-mutant-equal-fault \
	check-fe-drain check-fe-drain-fault ci-1200

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step EARLY_DATABASE_bin_slice=$(CI_PLACED_DEF) \
		        SIGNOFF_CORES=$(CI_SIGNOFF_CORES) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS); then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
