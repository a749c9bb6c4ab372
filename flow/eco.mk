# Release 1.2: the interrupt change as a functional ECO on release 1.1's
# routed top. The release's RTL, bench and scripts stay as they are; the
# patches in eco/ are applied to a copy, and the ECO stage edits a copy of
# the routed database.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCH := eco/bench.patch
RTL_ECO = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES_uelzen_bin))
ECO_START := $(TOP)/13_finish.odb
ECO_RELEASE_NETLIST := $(BUILD)/uelzen_bin/synth/synth.v

# patched copies, the RTL apart from the bench so that a bench change leaves
# synthesis alone
# A speed grade's own RTL patch goes on top of the ECO's.
GRADE_RTL_PATCH := $(if $(GRADE),grade/rtl_$(GRADE).patch)

$(ECO_SRC)/rtl.sha: FORCE
	$(call hash_inputs,$(ECO_RTL_PATCH) $(GRADE_RTL_PATCH) $(RTL_SOURCES_uelzen_bin),)

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.sha
	rm -rf $(ECO_SRC)/rtl
	cp -r rtl $(ECO_SRC)/rtl
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(if $(GRADE_RTL_PATCH),patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(GRADE_RTL_PATCH))
	touch $@

$(ECO_SRC)/bench.sha: FORCE
	$(call hash_inputs,$(ECO_BENCH_PATCH) $(BENCH_FILES) $(BENCH_LIST),)

$(ECO_SRC)/bench.done: $(ECO_SRC)/bench.sha
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r tb $(ECO_SRC)/tb
	cp -r tests/bench $(ECO_SRC)/tests/bench
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done

# the patched RTL synthesized with the release's settings
$(ECO)/synth/inputs.sha: $(ECO_SRC)/rtl.done FORCE
	$(call hash_inputs,$(RTL_ECO) constraints/uelzen_bin.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_WORDS) $(SLOW_LIBERTY) $(MACRO_LIBERTY) $(DONT_USE_uelzen_bin) $(BLACKBOXES_uelzen_bin) $(RESETS_uelzen_bin))

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha tests/flow/cell_mix.py
	rm -rf $(ECO)/synth/run
	mkdir -p $(ECO)/synth/run
	printf '%s\n' $(RTL_ECO) > $(ECO)/synth/rtl.f
	$(call synthesize,uelzen_bin,$(ECO)/synth/run,$(ECO)/synth/rtl.f,$(BLACKBOXES_uelzen_bin),$(RESETS_uelzen_bin),$(DONT_USE_uelzen_bin)) > $(ECO)/synth/run/synth.log 2>&1 \
		|| { tail -n 30 $(ECO)/synth/run/synth.log; exit 1; }
	python3 tests/flow/cell_mix.py $(ECO)/synth/run/synth.v --max-slvt 35 | tee $(ECO)/synth/run/cell_mix.txt
	cp $(ECO)/synth/run/synth.v $@

eco-synth: $(ECO)/synth/synth.v

.PHONY: eco-src eco-synth

# the ECO stage on a copy of the routed top
ECO_STAGE_INPUTS = flow/eco.tcl flow/eco_patch.py flow/load.tcl flow/summary.tcl flow/scan_trace.tcl \
    flow/settings/uelzen_bin.tcl constraints/uelzen_bin.func.sdc constraints/uelzen_bin.shift.sdc \
    $(ECO)/synth/synth.v $(ECO_START) $(TOP)/final.v $(TOP)/final.spef $(PNR_VIEWS_uelzen_bin)

$(ECO)/stamps/eco.sha: $(ECO)/synth/synth.v eco-start FORCE
	$(call hash_inputs,$(ECO_STAGE_INPUTS),$(LAYOUT_WORDS) $(EQUIV_LIBERTY))

$(ECO)/14_eco.odb: $(ECO)/stamps/eco.sha
	mkdir -p $(ECO)/logs $(ECO)/reports
	python3 flow/eco_patch.py --top uelzen_bin --release $(TOP)/final.v --eco $(ECO)/synth/synth.v \
	    --liberty $(EQUIV_LIBERTY) --block $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef) \
	    --ignore-pin SE SI --ignore-port 'scan_out*' --output $(ECO)/edits.tsv | tee $(ECO)/logs/eco_patch.log
	$(call pnr_env,uelzen_bin) CORNERS="slow fast" BUILD_DIR=$(ECO) ECO_START=$(ECO_START) ECO_EDITS=$(ECO)/edits.tsv \
	    ECO_SPEF=$(TOP)/final.spef $(call layout_run,$(ECO)/logs/eco.log,flow/eco.tcl)
	ln -sfn 14_eco.odb $(ECO)/13_finish.odb

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/14_eco.odb
	test -f $@

$(ECO)/klayout.lyt: $(PNR_PLATFORM)/KLayout/asap7.lyt $(TOP_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(ECO) --lef-files $(TOP_LEF)

# the ECO's top merged with the release's partitions
$(ECO)/final.gds: flow/top/merge_gds.py $(ECO)/final.def $(ECO)/klayout.lyt $(TOP_PARTITION_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=uelzen_bin -rd in_def=$(ECO)/final.def \
	    -rd tech_file=$(ECO)/klayout.lyt -rd allow_empty='fakeregfile_.*' -rd out_file=$@ \
	    -rd gds_files="$(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)" \
	    -r flow/top/merge_gds.py > $(ECO)/logs/gds.log 2>&1 || { tail -n 20 $(ECO)/logs/gds.log; exit 1; }

# the top's views for hand-off, one corner a session
$(ECO)/abstract/uelzen_bin.lef $(ECO)/abstract/uelzen_bin.slow.lib &: flow/abstract.tcl flow/load.tcl $(ECO)/final.def
	$(call pnr_env,uelzen_bin) BUILD_DIR=$(ECO) CORNERS=slow $(call layout_run,$(ECO)/logs/abstract_slow.log,flow/abstract.tcl)

$(ECO)/abstract/uelzen_bin.%.lib: flow/abstract.tcl flow/load.tcl $(ECO)/final.def
	$(call pnr_env,uelzen_bin) BUILD_DIR=$(ECO) CORNERS=$* $(call layout_run,$(ECO)/logs/abstract_$*.log,flow/abstract.tcl)

LAYOUT_FINAL_uelzen_bin_eco = $(ECO)/final.def $(ECO)/final.gds

eco: $(LAYOUT_FINAL_uelzen_bin_eco)
eco-abstract: $(ECO)/abstract/uelzen_bin.lef $(foreach corner,slow typical fast,$(ECO)/abstract/uelzen_bin.$(corner).lib)

# sign-off of the ECO, after the release's three levels
signoff-uelzen_bin_eco: $(LAYOUT_FINAL_uelzen_bin_eco) eco-src signoff-uelzen_bin
	$(call signoff_whole,uelzen_bin_eco)

.PHONY: eco eco-abstract signoff-uelzen_bin_eco

# The ECO applies to release 1.1 alone: the final DEFs of its three levels
# must rebuild to that release's SHA-256.
eco-start: $(TOP)/final.def $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/final.def) eco/start.sha256
	sha256sum --check --strict eco/start.sha256

# the project's own checks on the ECO's top
ECO_CHECK_VARS = RESET_UNKNOWN_RTL="$(RTL_ECO)" FINAL_DEF_uelzen_bin=$(ECO)/final.def SCAN_DATABASE_uelzen_bin=$(ECO)/final.def \
    FLAT_NETLIST_uelzen_bin=$(ECO)/final.v FLAT_SPEF_uelzen_bin=$(ECO)/final.spef \
    IR_LAYOUT_uelzen_bin=$(ECO)/final.def IR_SPEF_uelzen_bin=$(ECO)/final.spef \
    IR_REPORT_TOP=$(BUILD)/signoff/uelzen_bin_eco/report.json

checks-eco: eco-src
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

check-faults-eco: eco-src
	$(MAKE) --no-print-directory check-faults $(ECO_CHECK_VARS)

# hand-off views of release 1.2: the ECO's top with the release's partitions
ECO_HANDOFF_VIEWS = $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO)/abstract/uelzen_bin.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/abstract/uelzen_bin.$(corner).lib) \
    $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/abstract/$(level).$(corner).lib) \
        $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef constraints/$(level).func.sdc constraints/$(level).shift.sdc) \
    constraints/uelzen_bin.func.sdc constraints/uelzen_bin.shift.sdc runs/runs.rst runs/signoff.csv

handoff-eco: $(ECO_HANDOFF_VIEWS) flow/handoff/manifest.py $(HANDOFF_READBACK)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(ECO)/final.gds $(HANDOFF)/uelzen_bin.gds
	cp $(ECO)/final.v $(HANDOFF)/uelzen_bin.v
	cp $(ECO)/final.spef $(HANDOFF)/uelzen_bin.spef
	cp $(ECO)/abstract/uelzen_bin.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/abstract/uelzen_bin.$(corner).lib) $(HANDOFF)/
	cp constraints/uelzen_bin.func.sdc constraints/uelzen_bin.shift.sdc $(HANDOFF)/
	$(foreach level,$(PNR_PARTITIONS),cp $(BUILD)/$(level)/abstract/$(level).lef $(BUILD)/$(level)/abstract/$(level).*.lib $(HANDOFF)/ && \
	    cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v && \
	    cp $(BUILD)/$(level)/final.spef $(HANDOFF)/$(level).spef && \
	    cp constraints/$(level).func.sdc constraints/$(level).shift.sdc $(HANDOFF)/ &&) true
	cp runs/runs.rst runs/signoff.csv $(HANDOFF)/
	python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_COMMIT) "release 1.2, interrupt ECO on release 1.1's routed top" \
	    "release 1.2, clk 0.938 ns (1.066 GHz)"
	$(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF)
	@echo "hand-off views of the ECO in $(HANDOFF), read back"

.PHONY: eco-start checks-eco check-faults-eco handoff-eco

# tables of the integration notes from the ECO's top and its checks
integration-tables-eco: $(INTEGRATION_INPUTS) $(ECO)/final.def $(ECO)/scan_chains.tsv
	python3 flow/top/integration_tables.py --top-def $(ECO)/final.def --top-chains $(ECO)/scan_chains.tsv \
	    --output doc/integration_tables.rst

.PHONY: integration-tables-eco
