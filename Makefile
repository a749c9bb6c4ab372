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
-include flow/eco.mk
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

$(BUILD)/signoff-$1-early/done: $(BUILD)/signoff-$1-early.sha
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

$(BUILD)/signoff-uelzen_bin-bench.sha: FORCE
	$(call hash_inputs,$(RTL_uelzen_bin) $(BENCH_FILES) designs/uelzen_bin.json signoff/uelzen_bin.toml signoff/uelzen_bin.limits.toml signoff/pending,)

$(BUILD)/signoff-uelzen_bin-bench/done: $(BUILD)/signoff-uelzen_bin-bench.sha
	$(call signoff_run,uelzen_bin) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-uelzen_bin-bench
	touch $@

bench: $(BUILD)/signoff-uelzen_bin-bench/done

# the ECO's patched copy with its bench
eco-bench: eco-src
	$(call signoff_run,uelzen_bin_eco) --only lock,design,bench --out $(BUILD)/signoff-uelzen_bin_eco-bench

.PHONY: eco-bench

# the reference model against the committed cases
model:
	python3 model/make_cases.py --check
	python3 -m unittest discover -s tests/model

# whole sign-off, partitions before the top, outside CI
# The layout names each level's final views in LAYOUT_FINAL_<level>.
define signoff_rules
signoff-$1: $$(LAYOUT_FINAL_$1)
	$$(call signoff_whole,$1)
.PHONY: signoff-$1
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-uelzen_bin: $(addprefix signoff-,$(PARTITIONS))

# Every level of release 1.1 to GDS and its whole sign-off, the ECO of
# release 1.2 on its top and the ECO's sign-off, then the project's own checks
# on the final layouts with the ECO's top, each also against its broken input,
# and the hand-off views of release 1.2. Every step runs, and the target fails
# at the end if any failed.
signoff:
	@failed=""; \
	for step in signoff-uelzen_bin_eco checks-eco check-faults-eco handoff-eco handoff-fault; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the flow's own checks
check-flow: synth
	for level in $(LEVELS); do tests/flow/stamps.sh $$level; done
	for level in $(LEVELS); do python3 tests/flow/cell_mix.py $(BUILD)/$$level/synth/synth.v --max-slvt 35; done

validate:
	for file in $(foreach level,$(LEVELS),signoff/$(level).toml signoff/$(level)_1200.toml signoff/$(level).limits.toml) signoff/uelzen_bin_eco.toml; do \
		signoff validate $$file; \
	done

# continuous integration
# Every step runs, and the target fails at the end if any step failed. The
# slice's early sign-off reads its placed DEF, the other levels their netlists.
CI_PLACE ?= place-bin_slice
CI_PLACED_DEF ?= $(BUILD)/bin_slice/8_detail_place.def
CI_FLOORPLAN_CHECK ?= check-floorplan-bin_slice
CI_FLOORPLAN_FAULT ?= check-floorplan-fault-bin_slice
CI_STEPS = validate model bench synth-bin_slice $(CI_PLACE) equivalence-bin_slice-placed \
	synth-front_end synth-uelzen_bin early $(CI_FLOORPLAN_CHECK) $(CI_FLOORPLAN_FAULT) \
	check-units check-units-fault check-fe-drain check-fe-drain-fault eco-bench ci-1200

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step EARLY_DATABASE_bin_slice=$(CI_PLACED_DEF); then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
