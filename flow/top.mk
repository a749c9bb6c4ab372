# the top from its routed database to GDS
TOP := $(BUILD)/uelzen_bin

# use of the channels between the partitions, from the global routes
$(TOP)/reports/channels.rpt: flow/top/channels.tcl flow/settings/uelzen_bin.tcl $(TOP)/10_global_route.odb
	$(call pnr_env,uelzen_bin) $(call layout_run,$(TOP)/logs/channels.log,flow/top/channels.tcl)

$(TOP)/final.def: $(TOP)/13_finish.odb
	test -f $@

# GDS: kit cells and each partition's own final GDS merged under the top
TOP_PARTITION_GDS ?= $(BUILD)/bin_slice/final.gds $(BUILD)/front_end/final.gds
TOP_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef)

$(TOP)/klayout.lyt: $(PNR_PLATFORM)/KLayout/asap7.lyt $(TOP_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(TOP) --lef-files $(TOP_LEF)

# The fakeregfile macros inside the partitions have no layout of their own.
$(TOP)/final.gds: flow/top/merge_gds.py $(TOP)/final.def $(TOP)/klayout.lyt $(TOP_PARTITION_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=uelzen_bin -rd in_def=$(TOP)/final.def \
	    -rd tech_file=$(TOP)/klayout.lyt -rd allow_empty='fakeregfile_.*' -rd out_file=$@ \
	    -rd gds_files="$(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)" \
	    -r flow/top/merge_gds.py > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }

LAYOUT_FINAL_uelzen_bin = $(TOP)/final.def $(TOP)/final.gds

.PHONY: channels-uelzen_bin route-uelzen_bin final-uelzen_bin
channels-uelzen_bin: $(TOP)/reports/channels.rpt
route-uelzen_bin: $(TOP)/11_detail_route.odb
final-uelzen_bin: $(TOP)/final.def $(TOP)/final.gds

# the partitions' views count among the inputs of every stage of the top
PNR_VIEWS_uelzen_bin = $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef \
    $(foreach corner,slow typical fast,$(BUILD)/$(partition)/abstract/$(partition).$(corner).lib))

# The first stage's stamp hashes the views, so they must be built before it.
$(TOP)/stamps/1_floorplan.sha: $(PNR_VIEWS_uelzen_bin)

# hand-off views: the merged GDS, every level's LEF, Liberty at each corner,
# netlist, extraction and constraints of both modes, the runs table and a
# manifest, each read back once in a session of its own
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS = $(TOP)/final.gds \
    $(foreach level,$(PNR_LEVELS),$(BUILD)/$(level)/abstract/$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/abstract/$(level).$(corner).lib) \
        $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef \
        constraints/$(level).func.sdc constraints/$(level).shift.sdc) \
    runs/runs.rst runs/signoff.csv
# A grade's constraints are handed over with its own period in place of the
# release's.
ifeq ($(GRADE),)
handoff_constraints = cp constraints/$1.func.sdc constraints/$1.shift.sdc $(HANDOFF)/
HANDOFF_SOURCE = "layout flow" "1.066 GHz part with the reset mends, clk 938 ps"
else
handoff_constraints = sed 's/^set clk_period 938.0$$/set clk_period $(CLOCK_PERIOD_PS).0/' constraints/$1.func.sdc > $(HANDOFF)/$1.func.sdc && \
    grep -q '^set clk_period $(CLOCK_PERIOD_PS).0$$' $(HANDOFF)/$1.func.sdc && cp constraints/$1.shift.sdc $(HANDOFF)/
HANDOFF_SOURCE = "layout flow" "1.2 GHz grade with spare cells and the reset mends, clk $(CLOCK_PERIOD_PS) ps"
endif
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell test -z "$$(git status --porcelain --untracked-files=no)" || echo -modified)

# $(call handoff_readback,FOLDER): the views by the timer, one corner or one
# level and mode a session, and the GDS by KLayout
define handoff_readback
rm -rf $1.readback
	mkdir -p $1.readback
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF=$1 PLATFORM_DIR=$(PNR_PLATFORM) PHASE=abstracts CORNER=$$corner \
	        $(call layout_run,$1.readback/abstracts_$$corner.log,flow/handoff/readback.tcl) > /dev/null 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $1.readback/abstracts_$$corner.log || { echo "FAIL readback abstracts $$corner: no result"; status=1; }; \
	done; \
	for level in $(PNR_LEVELS); do for mode in func shift; do \
	    HANDOFF=$1 PLATFORM_DIR=$(PNR_PLATFORM) PHASE=netlist LEVEL=$$level MODE=$$mode \
	        $(call layout_run,$1.readback/$${level}_$$mode.log,flow/handoff/readback.tcl) > /dev/null 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $1.readback/$${level}_$$mode.log || { echo "FAIL readback $$level $$mode: no result"; status=1; }; \
	done; done; \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$1/uelzen_bin.gds -r flow/handoff/readback_gds.py \
	    > $1.readback/gds.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO) ' $1.readback/gds.log || { echo "FAIL readback gds: no result"; status=1; }; \
	test $$status = 0
endef

HANDOFF_READBACK = flow/handoff/readback.tcl flow/handoff/readback_gds.py

handoff: $(HANDOFF_VIEWS) flow/handoff/manifest.py $(HANDOFF_READBACK)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/uelzen_bin.gds
	$(foreach level,$(PNR_LEVELS),cp $(BUILD)/$(level)/abstract/$(level).lef $(BUILD)/$(level)/abstract/$(level).*.lib $(HANDOFF)/ && \
	    cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v && \
	    cp $(BUILD)/$(level)/final.spef $(HANDOFF)/$(level).spef && \
	    $(call handoff_constraints,$(level)) &&) true
	cp runs/runs.rst runs/signoff.csv $(HANDOFF)/
	python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_COMMIT) $(HANDOFF_SOURCE)
	$(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF)
	@echo "hand-off views in $(HANDOFF), read back"

# the views of HANDOFF_DIR read back
HANDOFF_DIR ?= $(HANDOFF)
handoff-readback: $(HANDOFF_READBACK)
	$(call handoff_readback,$(HANDOFF_DIR))

# an emptied Liberty view and a cut GDS must each fail the read-back
handoff-fault: $(HANDOFF_READBACK)
	test -f $(HANDOFF)/MANIFEST.csv
	rm -rf $(HANDOFF)_fault
	cp -r $(HANDOFF) $(HANDOFF)_fault
	: > $(HANDOFF)_fault/bin_slice.fast.lib
	head -c 100000 $(HANDOFF)/uelzen_bin.gds > $(HANDOFF)_fault/uelzen_bin.gds
	! $(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF)_fault > $(HANDOFF)_fault.log 2>&1
	grep -q '^FAIL bin_slice.fast.lib: empty' $(HANDOFF)_fault.log
	grep -q '^FAIL .*uelzen_bin.gds: KLayout could not read it' $(HANDOFF)_fault.log
	@echo "the read-back caught an empty Liberty view and a cut GDS"

.PHONY: handoff handoff-readback handoff-fault

# tables of the integration notes, from the final layouts, the scan check and
# flat timing; the generated file is committed
INTEGRATION_INPUTS = flow/top/integration_tables.py $(foreach level,$(PNR_LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/scan_chains.tsv) \
    $(BUILD)/checks/scan/uelzen_bin/run/sim.log $(BUILD)/checks/flat_timing/slow_ports.csv signoff/bin_slice.toml signoff/front_end.toml

integration-tables: $(INTEGRATION_INPUTS)
	python3 flow/top/integration_tables.py --output doc/integration_tables.rst

.PHONY: integration-tables
