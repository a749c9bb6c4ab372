# the top from its routed database to GDS
TOP := build/uelzen_bin

# use of the channels between the partitions, from the global routes
$(TOP)/reports/channels.rpt: flow/top/channels.tcl flow/settings/uelzen_bin.tcl $(TOP)/10_global_route.odb
	$(call pnr_env,uelzen_bin) $(call layout_run,$(TOP)/logs/channels.log,flow/top/channels.tcl)

$(TOP)/final.def: $(TOP)/13_finish.odb
	test -f $@

# GDS: kit cells and each partition's own final GDS merged under the top
TOP_PARTITION_GDS ?= build/bin_slice/final.gds build/front_end/final.gds
TOP_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach partition,$(PNR_PARTITIONS),build/$(partition)/abstract/$(partition).lef)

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
PNR_VIEWS_uelzen_bin = $(foreach partition,$(PNR_PARTITIONS),build/$(partition)/abstract/$(partition).lef \
    $(foreach corner,slow typical fast,build/$(partition)/abstract/$(partition).$(corner).lib))

# The first stage's stamp hashes the views, so they must be built before it.
$(TOP)/stamps/1_floorplan.sha: $(PNR_VIEWS_uelzen_bin)

# hand-off views: the merged GDS, the top's LEF and its Liberty for each corner,
# the netlist and extraction of every level, and the constraints of both modes,
# with a list of checksums
HANDOFF := build/handoff
HANDOFF_VIEWS = $(TOP)/final.gds $(TOP)/abstract/uelzen_bin.lef \
    $(foreach corner,slow typical fast,$(TOP)/abstract/uelzen_bin.$(corner).lib) \
    $(foreach level,$(PNR_LEVELS),build/$(level)/final.v build/$(level)/final.spef) \
    $(foreach level,$(PNR_LEVELS),constraints/$(level).func.sdc constraints/$(level).shift.sdc)

handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/uelzen_bin.gds
	cp $(TOP)/abstract/uelzen_bin.lef $(TOP)/abstract/uelzen_bin.*.lib $(HANDOFF)/
	$(foreach level,$(PNR_LEVELS),cp build/$(level)/final.v $(HANDOFF)/$(level).v && \
	    cp build/$(level)/final.spef $(HANDOFF)/$(level).spef && \
	    cp constraints/$(level).func.sdc constraints/$(level).shift.sdc $(HANDOFF)/ &&) true
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):"; ls $(HANDOFF)

.PHONY: handoff
