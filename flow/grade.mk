# The 1.2 GHz grade runs this Makefile again with GRADE=1200: the same RTL, the
# release's floorplan with spare cells, the core clock at 0.833 ns and the
# grade's own settings and sign-off configurations, all in a build folder of
# its own.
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
# its netlist, which includes the lock check, three at a time
ci-1200:
	$(GRADE_MAKE) -j 3 synth-bin_slice synth-front_end synth-uelzen_bin
	$(GRADE_MAKE) -j 3 early-bin_slice early-front_end early-uelzen_bin \
	    EARLY_DATABASE_bin_slice=build/grade_1200/bin_slice/synth/synth.v

else

# three syntheses or early sign-off runs side by side, each on cores of its
# own unless CORES pins the whole build
ifeq ($(CORES),)
synth-bin_slice early-bin_slice: SYNTH_CORES = 0-3
synth-bin_slice early-bin_slice: SIGNOFF_CORES = 0-3
synth-front_end early-front_end: SYNTH_CORES = 4-7
synth-front_end early-front_end: SIGNOFF_CORES = 4-7
synth-uelzen_bin early-uelzen_bin: SYNTH_CORES = 8-11
synth-uelzen_bin early-uelzen_bin: SIGNOFF_CORES = 8-11
endif

grade-layout: $(foreach level,$(LEVELS),$(LAYOUT_FINAL_$(level)))

# the release's final layouts, whose floorplan the grade keeps
RELEASE_DEF_bin_slice := build/bin_slice/final.def
RELEASE_DEF_front_end := build/front_end/final.def
RELEASE_DEF_uelzen_bin := build/uelzen_bin/final.def
FLOORPLAN_MASTERS_bin_slice := 'fakeregfile_.*'
FLOORPLAN_MASTERS_front_end := 'fakeregfile_.*'
FLOORPLAN_MASTERS_uelzen_bin := 'bin_slice|front_end'

release-layouts:
	env -u GRADE -u CLOCK_PERIOD_PS $(MAKE) --no-print-directory GRADE= final-bin_slice final-front_end final-uelzen_bin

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

# The grade's three levels to GDS and their sign-off, the project's own checks
# on them, each also against its broken input, the comparison of its
# floorplan with the release's and the grade's hand-off views. Every step
# runs, and the target fails at the end if any failed.
grade-signoff:
	@failed=""; \
	for step in signoff-uelzen_bin checks check-faults bench-fault release-layouts check-same-floorplan \
	        check-same-floorplan-fault handoff handoff-fault; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: grade-layout release-layouts check-same-floorplan check-same-floorplan-fault grade-signoff

endif
