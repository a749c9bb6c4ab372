include tools/pnr.mk

PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_PARTITIONS = bin_slice front_end
PNR_LEVELS = $(PNR_PARTITIONS) uelzen_bin
PNR_NETLIST_bin_slice ?= $(BUILD)/bin_slice/synth/synth.v
PNR_NETLIST_front_end ?= $(BUILD)/front_end/synth/synth.v
PNR_NETLIST_uelzen_bin ?= $(BUILD)/uelzen_bin/synth/synth.v

pnr_env = LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) \
    PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(PNR_NETLIST_$(1)) SDC=constraints/$(1).func.sdc

# stage database, script, the database it starts from and the corners it loads
PNR_STAGES = \
    1_floorplan:floorplan:-:slow \
    2_pins:pins:1_floorplan:slow \
    3_macros:macros:2_pins:slow \
    4_taps:taps:3_macros:slow \
    5_pdn:pdn:4_taps:slow \
    6_scan:scan_swap:5_pdn:slow \
    7_global_place:global_place:6_scan:slow \
    $(if $(GRADE),7_spares:spares:7_global_place:slow) \
    7_stitch:scan_stitch:$(if $(GRADE),7_spares,7_global_place):slow \
    8_detail_place:detail_place:7_stitch:slow \
    9_clock_tree:clock_tree:8_detail_place:slow_fast \
    10_global_route:global_route:9_clock_tree:slow_fast \
    11_detail_route:detail_route:10_global_route:slow \
    12_route_eco:route_eco:11_detail_route:slow_fast \
    13_finish:finish:12_route_eco:slow_fast

# scripts that stages source besides their own
PNR_SOURCES_7_spares = flow/clock_root.tcl
PNR_SOURCES_7_stitch = flow/scan_trace.tcl
PNR_SOURCES_9_clock_tree = flow/summary.tcl
PNR_SOURCES_10_global_route = flow/summary.tcl
PNR_SOURCES_11_detail_route = flow/summary.tcl
PNR_SOURCES_12_route_eco = flow/summary.tcl
PNR_SOURCES_13_finish = flow/summary.tcl flow/scan_trace.tcl

# the last section of the settings that each stage reads
PNR_SECTION_1_floorplan = floorplan
PNR_SECTION_2_pins = pins
PNR_SECTION_3_macros = macros
PNR_SECTION_4_taps = taps
PNR_SECTION_5_pdn = taps
PNR_SECTION_6_scan = taps
PNR_SECTION_7_global_place = placement
PNR_SECTION_7_spares = spares
PNR_SECTION_7_stitch = scan
PNR_SECTION_8_detail_place = scan
PNR_SECTION_9_clock_tree = timing repair
PNR_SECTION_10_global_route = routing
PNR_SECTION_11_detail_route = routing
PNR_SECTION_12_route_eco = routing
PNR_SECTION_13_finish = finish

# Settings stand in the order of the stages, each section under a label that
# follows a blank line. A stage hashes the settings up to the end of its own
# section, so a later section's change leaves it alone.
settings_through = awk -v want='$(1)' 'previous == "" && /^\# / { if (seen) exit; if (index($$0, "\# " want) == 1) seen = 1 } { print; previous = $$0 }' $(2)

# a speed grade reads its own settings after the level's
PNR_SETTINGS_bin_slice = flow/settings/bin_slice.tcl $(if $(GRADE),flow/settings/grade_$(GRADE)/bin_slice.tcl)
PNR_SETTINGS_front_end = flow/settings/front_end.tcl $(if $(GRADE),flow/settings/grade_$(GRADE)/front_end.tcl)
PNR_SETTINGS_uelzen_bin = flow/settings/uelzen_bin.tcl $(if $(GRADE),flow/settings/grade_$(GRADE)/uelzen_bin.tcl)

# A stage runs again only when the content of its inputs changes: the stamp
# is rewritten only then, and the database depends on the stamp alone. A level
# built around blocks counts their views (PNR_VIEWS_<level>) among the inputs.
# $(call pnr_stage,LEVEL,STAGE,SCRIPT,FROM,CORNERS)
define pnr_stage
$(BUILD)/$(1)/stamps/$(2).sha: $(if $(4),$(BUILD)/$(1)/$(4).odb,$(PNR_NETLIST_$(1))) FORCE
	@mkdir -p $(BUILD)/$(1)/stamps
	@{ $(foreach file,$(PNR_SETTINGS_$(1)),$$(call settings_through,$(PNR_SECTION_$(2)),$(file));) } > $(BUILD)/$(1)/stamps/$(2).settings
	$$(call hash_inputs,flow/$(3).tcl flow/load.tcl $(BUILD)/$(1)/stamps/$(2).settings $(PNR_SOURCES_$(2)) $$(PNR_VIEWS_$(1)) \
	    $(if $(4),$(BUILD)/$(1)/$(4).odb,$(PNR_NETLIST_$(1)) constraints/$(1).func.sdc),$(LAYOUT_WORDS) $(5) $(CLOCK_PERIOD_PS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call pnr_env,$(1)) CORNERS="$(subst _, ,$(5))" $$(call layout_run,$(BUILD)/$(1)/logs/$(3).log,flow/$(3).tcl)
endef

define pnr_level
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(filter-out -,$(word 3,$(subst :, ,$(stage)))),$(lastword $(subst :, ,$(stage))))))

$(BUILD)/$(1)/reports/placed_timing.rpt: flow/report_placed.tcl $(BUILD)/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) $$(call layout_run,$(BUILD)/$(1)/logs/report_placed.log,flow/report_placed.tcl)

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1) check-floorplan-fault-$(1)
floorplan-$(1): $(BUILD)/$(1)/5_pdn.odb
place-$(1): $(BUILD)/$(1)/reports/placed_timing.rpt
check-floorplan-$(1): $(BUILD)/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) DATABASE=$$< STAGE=placed \
	    $$(call layout_run,$(BUILD)/$(1)/logs/check_floorplan.log,tests/floorplan/check_floorplan.tcl)

# the check must fail on a copy with known faults
check-floorplan-fault-$(1): $(BUILD)/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) DATABASE=$$< BROKEN=$(BUILD)/$(1)/broken.odb \
	    $$(call layout_run,$(BUILD)/$(1)/logs/break_floorplan.log,tests/floorplan/break_floorplan.tcl)
	{ cat constraints/$(1).func.sdc; echo 'unset_output_delay -clock clk [all_outputs]'; \
	    echo 'set_false_path -from [get_ports no_such_port]'; } > $(BUILD)/$(1)/broken.sdc
	if $$(call pnr_env,$(1)) DATABASE=$(BUILD)/$(1)/broken.odb STAGE=placed SDC=$(BUILD)/$(1)/broken.sdc \
	    $$(call layout_run,$(BUILD)/$(1)/logs/check_broken.log,tests/floorplan/check_floorplan.tcl); then \
	    echo "the floorplan check passed a broken layout"; exit 1; fi
	for name in constraints_matched endpoints_timed pin_side macro_pins_on_tracks supply_pins_connected scan_flops; do \
	    grep -q "^FAIL $$$$name " $(BUILD)/$(1)/logs/check_broken.log || { echo "the floorplan check missed $$$$name"; exit 1; }; \
	done
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# views of a level, one corner a session: the partitions' for the top, and
# the top's for hand-off
define pnr_abstract
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1).slow.lib &: flow/abstract.tcl flow/load.tcl $(BUILD)/$(1)/final.def
	$$(call pnr_env,$(1)) CORNERS=slow $$(call layout_run,$(BUILD)/$(1)/logs/abstract_slow.log,flow/abstract.tcl)

$(BUILD)/$(1)/abstract/$(1).%.lib: flow/abstract.tcl flow/load.tcl $(BUILD)/$(1)/final.def
	$$(call pnr_env,$(1)) CORNERS=$$* $$(call layout_run,$(BUILD)/$(1)/logs/abstract_$$*.log,flow/abstract.tcl)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_abstract,$(level))))

# partitions from the routed database to the views the top reads
define pnr_partition
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/13_finish.odb
	test -f $$@

check-final-$(1): $(BUILD)/$(1)/13_finish.odb
	$$(call pnr_env,$(1)) DATABASE=$$< STAGE=final \
	    $$(call layout_run,$(BUILD)/$(1)/logs/check_final.log,tests/floorplan/check_floorplan.tcl)

$(BUILD)/$(1)/klayout.lyt: $(PNR_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --reference-dir $(BUILD)/$(1) --lef-files $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# the fakeregfile macros have no layout of their own
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$$< \
	    -rd in_files="$(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

LAYOUT_FINAL_$(1) = $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/abstract/$(1).lef \
    $(foreach corner,slow typical fast,$(BUILD)/$(1)/abstract/$(1).$(corner).lib)

.PHONY: route-$(1) final-$(1) abstract-$(1) check-final-$(1)
route-$(1): $(BUILD)/$(1)/11_detail_route.odb
final-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
abstract-$(1): $$(LAYOUT_FINAL_$(1))
endef
$(foreach partition,$(PNR_PARTITIONS),$(eval $(call pnr_partition,$(partition))))

$(BUILD)/uelzen_bin/1_floorplan.odb: $(foreach partition,$(PNR_PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef)

# pictures of the routed levels
PICTURE_DEF_bin_slice = $(BUILD)/bin_slice/final.def
PICTURE_DEF_front_end = $(BUILD)/front_end/final.def
PICTURE_DEF_uelzen_bin = $(BUILD)/uelzen_bin/final.def
define pnr_picture
$(PICTURE_DIR)/$(1).png: flow/picture.tcl $(PICTURE_DEF_$(1))
	$$(call pnr_env,$(1)) PICTURE_DEF=$(PICTURE_DEF_$(1)) PICTURE=$(BUILD)/$(1)/picture.png \
	    $$(call picture_run,$(BUILD)/$(1)/logs/picture.log,flow/picture.tcl)
	mkdir -p $(PICTURE_DIR)
	convert $(BUILD)/$(1)/picture.png -resize '640x640>' -colors 32 -strip $$@
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_picture,$(level))))

.PHONY: place floorplan-pictures
place: $(foreach level,$(PNR_LEVELS),place-$(level))
floorplan-pictures: $(foreach level,$(PNR_LEVELS),$(PICTURE_DIR)/$(level).png)
include flow/top.mk
