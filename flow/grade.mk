# The 1.2 GHz grade of release 1.2 (release 1.3) runs this Makefile again with
# GRADE=1200: the release's RTL with the ECO's patch at every level, the
# release's floorplan, the core clock at 0.833 ns and the grade's own settings
# and sign-off configurations, all in a build folder of its own.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1200

ifeq ($(GRADE),)

.PHONY: synth-1200 layout-1200 early-1200 signoff-1200 ci-1200
synth-1200:
	$(GRADE_MAKE) synth
layout-1200:
	$(GRADE_MAKE) grade-layout
early-1200:
	$(GRADE_MAKE) early
signoff-1200:
	$(GRADE_MAKE) grade-signoff

# CI: the grade's three syntheses, then the early sign-off of each level on
# its netlist, which includes the lock check, three at a time, the
# test-mode reset bench with its fault run, and the lock, design and bench
# checks of the status fix's patched copy
ci-1200:
	$(GRADE_MAKE) -j 3 synth-bin_slice synth-front_end synth-uelzen_bin
	$(GRADE_MAKE) -j 3 early-bin_slice early-front_end early-uelzen_bin \
	    EARLY_DATABASE_bin_slice=build/grade_1200/bin_slice/synth/synth.v
	$(GRADE_MAKE) check-test-mode-resets check-test-mode-resets-fault
	$(GRADE_MAKE) metal-bench

else

# three syntheses or early sign-off runs side by side, each on cores of its own
synth-bin_slice early-bin_slice: SYNTH_CORES = 0-3
synth-bin_slice early-bin_slice: SIGNOFF_CORES = 0-3
synth-front_end early-front_end: SYNTH_CORES = 4-7
synth-front_end early-front_end: SIGNOFF_CORES = 4-7
synth-uelzen_bin early-uelzen_bin: SYNTH_CORES = 8-11
synth-uelzen_bin early-uelzen_bin: SIGNOFF_CORES = 8-11

# the top's RTL carries the ECO's patch; the partitions' RTL has none
RTL_uelzen_bin = $(RTL_ECO)
$(BUILD)/uelzen_bin/synth/inputs.sha: $(ECO_SRC)/rtl.done

# every level's bench is the top's, from the patched copies
$(foreach level,$(LEVELS),$(BUILD)/signoff-$(level)-early.sha): $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done

grade-layout: $(foreach level,$(LEVELS),$(LAYOUT_FINAL_$(level)))

# the release's final layouts, whose floorplan the grade keeps
RELEASE_DEF_bin_slice := build/bin_slice/final.def
RELEASE_DEF_front_end := build/front_end/final.def
RELEASE_DEF_uelzen_bin := build/eco/final.def
FLOORPLAN_MASTERS_bin_slice := 'fakeregfile_.*'
FLOORPLAN_MASTERS_front_end := 'fakeregfile_.*'
FLOORPLAN_MASTERS_uelzen_bin := 'bin_slice|front_end'

release-layouts:
	env -u GRADE -u CLOCK_PERIOD_PS $(MAKE) --no-print-directory GRADE= final-bin_slice final-front_end eco

define same_floorplan_rules
check-same-floorplan-$1:
	$$(call require_layout,$(BUILD)/$1/final.def,same_floorplan)
	$$(call require_layout,$(RELEASE_DEF_$1),same_floorplan)
	python3 tests/flow/same_floorplan.py $(BUILD)/$1/final.def $(RELEASE_DEF_$1) --master $(FLOORPLAN_MASTERS_$1)

.PHONY: check-same-floorplan-$1
endef
$(foreach level,$(LEVELS),$(eval $(call same_floorplan_rules,$(level))))

check-same-floorplan: $(foreach level,$(LEVELS),check-same-floorplan-$(level))

# a slice whose first bank sits one row higher must fail
check-same-floorplan-fault:
	$(call require_layout,$(RELEASE_DEF_bin_slice),same_floorplan)
	mkdir -p $(CHECKS)/same_floorplan
	awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /fakeregfile_128x64 \+ (PLACED|FIXED)/ { $$8 += 270; moved = 1 } { print }' \
	    $(RELEASE_DEF_bin_slice) > $(CHECKS)/same_floorplan/moved.def
	! python3 tests/flow/same_floorplan.py $(CHECKS)/same_floorplan/moved.def $(RELEASE_DEF_bin_slice) \
	    --master $(FLOORPLAN_MASTERS_bin_slice) | tee $(CHECKS)/same_floorplan/moved.log
	grep -q '^FAIL same_floorplan .*1 differences' $(CHECKS)/same_floorplan/moved.log
	@echo "the floorplan comparison caught a moved bank"

# resets of one domain alone in test_mode, on the grade's RTL, and on a copy
# that has release 1.2's reset control, where the bench must fail
TEST_MODE_RESETS := $(CHECKS)/test_mode_resets

# $(call test_mode_resets_run,FOLDER,RTL_ROOT)
define test_mode_resets_run
rm -rf $1
	mkdir -p $1
	sed -e 's|^\.\./\.\./\.\./rtl/|$2/rtl/|' -e 's|^\.\./apb/|$(CURDIR)/tests/unit/apb/|' \
	    -e 's|^test_mode_resets_tb|$(CURDIR)/tests/unit/top/test_mode_resets_tb|' tests/unit/top/test_mode_resets.f > $1/files.f
	status=0; $(call four_state_sim,$1/files.f,test_mode_resets_tb,$1/sim.log) || status=$$?; echo $$status > $1/status
	tail -n 1 $1/sim.log
endef

check-test-mode-resets: eco-src
	$(call test_mode_resets_run,$(TEST_MODE_RESETS)/grade,$(CURDIR)/$(ECO_SRC))
	test "$$(cat $(TEST_MODE_RESETS)/grade/status)" = 0
	tail -n 1 $(TEST_MODE_RESETS)/grade/sim.log | grep -Eq '^PASS test_mode_resets: [0-9]+ cases$$'

check-test-mode-resets-fault: eco-src
	rm -rf $(TEST_MODE_RESETS)/release_rtl
	mkdir -p $(TEST_MODE_RESETS)/release_rtl
	cp -r $(ECO_SRC)/rtl $(TEST_MODE_RESETS)/release_rtl/rtl
	cp rtl/top/reset_control.v $(TEST_MODE_RESETS)/release_rtl/rtl/top/reset_control.v
	! cmp -s $(ECO_SRC)/rtl/top/reset_control.v $(TEST_MODE_RESETS)/release_rtl/rtl/top/reset_control.v
	$(call test_mode_resets_run,$(TEST_MODE_RESETS)/fault,$(CURDIR)/$(TEST_MODE_RESETS)/release_rtl)
	test "$$(cat $(TEST_MODE_RESETS)/fault/status)" != 0
	tail -n 1 $(TEST_MODE_RESETS)/fault/sim.log | grep -q '^FAIL test_mode_resets'
	@echo "the test-mode reset bench caught release 1.2's reset control"

.PHONY: check-test-mode-resets check-test-mode-resets-fault

# Release 1.4: the status fix as a metal-only ECO on the grade's routed top.
# Its patches go on top of the ECO's and the grade's, in copies of their own.
METAL_ECO := $(BUILD)/metal_eco
METAL_SRC := $(METAL_ECO)/src
METAL_RTL_PATCH := grade/eco_$(GRADE)/rtl.patch
METAL_BENCH_PATCH := grade/eco_$(GRADE)/bench.patch
RTL_METAL = $(addprefix $(METAL_SRC)/,$(RTL_SOURCES_uelzen_bin))
METAL_CONFIG := signoff/uelzen_bin_$(GRADE)_eco.toml

$(METAL_SRC)/rtl.sha: $(ECO_SRC)/rtl.done FORCE
	$(call hash_inputs,$(METAL_RTL_PATCH) $(RTL_ECO),)

$(METAL_SRC)/rtl.done: $(METAL_SRC)/rtl.sha
	rm -rf $(METAL_SRC)/rtl
	cp -r $(ECO_SRC)/rtl $(METAL_SRC)/rtl
	patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	touch $@

$(METAL_SRC)/bench.sha: $(ECO_SRC)/bench.done FORCE
	$(call hash_inputs,$(METAL_BENCH_PATCH) $(ECO_BENCH_PATCH) $(BENCH_FILES),)

$(METAL_SRC)/bench.done: $(METAL_SRC)/bench.sha
	rm -rf $(METAL_SRC)/tb $(METAL_SRC)/tests
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/tb $(METAL_SRC)/tb
	cp -r $(ECO_SRC)/tests $(METAL_SRC)/tests
	patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_BENCH_PATCH)
	touch $@

metal-src: $(METAL_SRC)/rtl.done $(METAL_SRC)/bench.done

# the patched RTL synthesized with the grade's settings
$(METAL_ECO)/synth/inputs.sha: $(METAL_SRC)/rtl.done FORCE
	$(call hash_inputs,$(RTL_METAL) constraints/uelzen_bin.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_WORDS) $(SLOW_LIBERTY) $(MACRO_LIBERTY) $(DONT_USE_uelzen_bin) $(BLACKBOXES_uelzen_bin) $(RESETS_uelzen_bin) $(CLOCK_PERIOD_PS))

$(METAL_ECO)/synth/synth.v: $(METAL_ECO)/synth/inputs.sha tests/flow/cell_mix.py
	rm -rf $(METAL_ECO)/synth/run
	mkdir -p $(METAL_ECO)/synth/run
	printf '%s\n' $(RTL_METAL) > $(METAL_ECO)/synth/rtl.f
	$(call synthesize,uelzen_bin,$(METAL_ECO)/synth/run,$(METAL_ECO)/synth/rtl.f,$(BLACKBOXES_uelzen_bin),$(RESETS_uelzen_bin),$(DONT_USE_uelzen_bin)) > $(METAL_ECO)/synth/run/synth.log 2>&1 \
		|| { tail -n 30 $(METAL_ECO)/synth/run/synth.log; exit 1; }
	python3 tests/flow/cell_mix.py $(METAL_ECO)/synth/run/synth.v --max-slvt 35 | tee $(METAL_ECO)/synth/run/cell_mix.txt
	cp $(METAL_ECO)/synth/run/synth.v $@

metal-synth: $(METAL_ECO)/synth/synth.v

# The metal ECO starts from the grade's routed top, whose final DEF must be
# the one whose SHA-256 is committed.
METAL_START := $(TOP)/13_finish.odb
METAL_START_SUM := grade/eco_$(GRADE)/start.sha256

metal-start: $(TOP)/final.def $(METAL_START_SUM)
	sha256sum --check --strict $(METAL_START_SUM)

METAL_STAGE_INPUTS = flow/eco_metal.tcl flow/clock_root.tcl flow/eco_rewire.py flow/eco_patch.py flow/load.tcl flow/summary.tcl \
    flow/scan_trace.tcl $(PNR_SETTINGS_uelzen_bin) constraints/uelzen_bin.func.sdc constraints/uelzen_bin.shift.sdc \
    $(METAL_ECO)/synth/synth.v $(METAL_START) $(TOP)/final.v $(TOP)/final.spef $(PNR_VIEWS_uelzen_bin)

$(METAL_ECO)/stamps/eco.sha: $(METAL_ECO)/synth/synth.v metal-start FORCE
	$(call hash_inputs,$(METAL_STAGE_INPUTS),$(LAYOUT_WORDS) $(EQUIV_LIBERTY))

# the spare cells that the patch takes, wired in on a copy of the routed top
$(METAL_ECO)/14_eco.odb: $(METAL_ECO)/stamps/eco.sha
	mkdir -p $(METAL_ECO)/logs $(METAL_ECO)/reports
	python3 flow/eco_rewire.py --top uelzen_bin --base $(TOP)/final.v --target $(METAL_ECO)/synth/synth.v \
	    --liberty $(EQUIV_LIBERTY) --block $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef) \
	    --ignore-port 'scan_out*' --output $(METAL_ECO)/edits.tsv | tee $(METAL_ECO)/logs/eco_rewire.log
	$(call pnr_env,uelzen_bin) CORNERS="slow fast" BUILD_DIR=$(METAL_ECO) ECO_START=$(METAL_START) ECO_EDITS=$(METAL_ECO)/edits.tsv \
	    ECO_SPEF=$(TOP)/final.spef $(call layout_run,$(METAL_ECO)/logs/eco.log,flow/eco_metal.tcl)
	ln -sfn 14_eco.odb $(METAL_ECO)/13_finish.odb

$(METAL_ECO)/final.def $(METAL_ECO)/final.v $(METAL_ECO)/final.spef: $(METAL_ECO)/14_eco.odb
	test -f $@

$(METAL_ECO)/klayout.lyt: $(PNR_PLATFORM)/KLayout/asap7.lyt $(TOP_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(METAL_ECO) --lef-files $(TOP_LEF)

$(METAL_ECO)/final.gds: flow/top/merge_gds.py $(METAL_ECO)/final.def $(METAL_ECO)/klayout.lyt $(TOP_PARTITION_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=uelzen_bin -rd in_def=$(METAL_ECO)/final.def \
	    -rd tech_file=$(METAL_ECO)/klayout.lyt -rd allow_empty='fakeregfile_.*' -rd out_file=$@ \
	    -rd gds_files="$(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)" \
	    -r flow/top/merge_gds.py > $(METAL_ECO)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_ECO)/logs/gds.log; exit 1; }

# the top's views for hand-off, one corner a session
$(METAL_ECO)/abstract/uelzen_bin.lef $(METAL_ECO)/abstract/uelzen_bin.slow.lib &: flow/abstract.tcl flow/load.tcl $(METAL_ECO)/final.def
	$(call pnr_env,uelzen_bin) BUILD_DIR=$(METAL_ECO) CORNERS=slow $(call layout_run,$(METAL_ECO)/logs/abstract_slow.log,flow/abstract.tcl)

$(METAL_ECO)/abstract/uelzen_bin.%.lib: flow/abstract.tcl flow/load.tcl $(METAL_ECO)/final.def
	$(call pnr_env,uelzen_bin) BUILD_DIR=$(METAL_ECO) CORNERS=$* $(call layout_run,$(METAL_ECO)/logs/abstract_$*.log,flow/abstract.tcl)

metal-eco: $(METAL_ECO)/final.def $(METAL_ECO)/final.gds

# sign-off of the metal ECO, after the grade's three levels
signoff-metal: $(METAL_ECO)/final.def $(METAL_ECO)/final.gds metal-src signoff-uelzen_bin
	mkdir -p build && flock $(SIGNOFF_LOCK) taskset -c $(SIGNOFF_CORES) signoff run -j $(SIGNOFF_JOBS) $(METAL_CONFIG)

# the project's own checks on the metal ECO's top
METAL_CHECK_VARS = RESET_UNKNOWN_RTL="$(RTL_METAL)" FINAL_DEF_uelzen_bin=$(METAL_ECO)/final.def SCAN_DATABASE_uelzen_bin=$(METAL_ECO)/final.def \
    FLAT_NETLIST_uelzen_bin=$(METAL_ECO)/final.v FLAT_SPEF_uelzen_bin=$(METAL_ECO)/final.spef \
    IR_LAYOUT_uelzen_bin=$(METAL_ECO)/final.def IR_SPEF_uelzen_bin=$(METAL_ECO)/final.spef \
    IR_REPORT_TOP=build/signoff/uelzen_bin_$(GRADE)_eco/report.json

checks-metal: metal-src
	$(MAKE) --no-print-directory checks $(METAL_CHECK_VARS)

check-faults-metal: metal-src
	$(MAKE) --no-print-directory check-faults $(METAL_CHECK_VARS)

.PHONY: metal-start metal-eco signoff-metal checks-metal check-faults-metal

# the patched copy's lock, design and bench checks
metal-bench: metal-src
	taskset -c $(SIGNOFF_CORES) signoff run -j $(SIGNOFF_JOBS) $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-metal-bench

# The status case must fail on the grade's RTL without the fix: the patched
# bench against release 1.3's RTL, two-state in Verilator as sign-off runs it.
METAL_BENCH_FAULT := $(CHECKS)/metal_bench_fault

metal-bench-fault: metal-src
	rm -rf $(METAL_BENCH_FAULT)
	mkdir -p $(METAL_BENCH_FAULT)
	sed -e 's|^\.\./\.\./tb/|$(CURDIR)/$(METAL_SRC)/tb/|' -e 's|^-y \.\./\.\./rtl/|-y $(CURDIR)/$(ECO_SRC)/rtl/|' \
	    -e 's|^-y \.\./\.\./tb/models|-y $(CURDIR)/tb/models|' -e 's|^-y \.$$|-y $(CURDIR)/tests/bench|' $(BENCH_LIST) > $(METAL_BENCH_FAULT)/bench.f
	! grep -q 'metal_eco/src/rtl' $(METAL_BENCH_FAULT)/bench.f
	taskset -c $(SIM_CORES) verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    --timescale 1ns/1ps --top-module $(BENCH_TOP) --Mdir $(METAL_BENCH_FAULT)/obj -o bench -F $(METAL_BENCH_FAULT)/bench.f \
	    > $(METAL_BENCH_FAULT)/build.log 2>&1 || { tail -n 30 $(METAL_BENCH_FAULT)/build.log; exit 1; }
	taskset -c $(firstword $(subst -, ,$(SIM_CORES))) $(METAL_BENCH_FAULT)/obj/bench +test=status_reset +period_ns=0.832 \
	    > $(METAL_BENCH_FAULT)/run.log 2>&1 || true
	grep -m 1 '^BENCH' $(METAL_BENCH_FAULT)/run.log
	grep -q '^BENCH FAIL' $(METAL_BENCH_FAULT)/run.log
	! grep -q '^BENCH PASS' $(METAL_BENCH_FAULT)/run.log
	grep -q 'STATUS reads .* with core_reset 1' $(METAL_BENCH_FAULT)/run.log
	@echo "the status case caught release 1.3's RTL"

.PHONY: metal-src metal-synth metal-bench metal-bench-fault

# The grade's three levels to GDS and their sign-off, the project's own checks
# on them, each also against its broken input, the comparison of its
# floorplan with the release's and the grade's hand-off views. Every step
# runs, and the target fails at the end if any failed.
grade-signoff:
	@failed=""; \
	for step in eco-src signoff-uelzen_bin checks check-faults check-test-mode-resets check-test-mode-resets-fault \
	        release-layouts check-same-floorplan check-same-floorplan-fault handoff handoff-fault; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: grade-layout release-layouts check-same-floorplan check-same-floorplan-fault grade-signoff

endif
