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
# its netlist, which includes the lock check, three at a time, and the
# test-mode reset bench with its fault run
ci-1200:
	$(GRADE_MAKE) -j 3 synth-bin_slice synth-front_end synth-uelzen_bin
	$(GRADE_MAKE) -j 3 early-bin_slice early-front_end early-uelzen_bin \
	    EARLY_DATABASE_bin_slice=build/grade_1200/bin_slice/synth/synth.v
	$(GRADE_MAKE) check-test-mode-resets check-test-mode-resets-fault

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
