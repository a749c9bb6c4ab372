include tools/pnr.mk

PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_PARTITIONS = bin_slice front_end
PNR_LEVELS = $(PNR_PARTITIONS) uelzen_bin
PNR_NETLIST_bin_slice ?= build/bin_slice/synth/synth.v
PNR_NETLIST_front_end ?= build/front_end/synth/synth.v
PNR_NETLIST_uelzen_bin ?= build/uelzen_bin/synth/synth.v

pnr_env = LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=build/$(1) BUILD_ROOT=build \
    PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(PNR_NETLIST_$(1)) SDC=constraints/$(1).func.sdc

# stage database, script and the database it starts from
PNR_STAGES = \
    1_floorplan:floorplan: \
    2_pins:pins:1_floorplan \
    3_macros:macros:2_pins \
    4_taps:taps:3_macros \
    5_pdn:pdn:4_taps \
    6_scan:scan_swap:5_pdn \
    7_global_place:global_place:6_scan \
    8_detail_place:detail_place:7_global_place

define pnr_stage
build/$(1)/$(2).odb: flow/$(3).tcl flow/load.tcl flow/settings/$(1).tcl \
        $(if $(4),build/$(1)/$(4).odb,$(PNR_NETLIST_$(1)) constraints/$(1).func.sdc)
	@mkdir -p build/$(1)/logs
	$$(call pnr_env,$(1)) $$(call layout_run,build/$(1)/logs/$(3).log,flow/$(3).tcl)
endef

define pnr_level
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

build/$(1)/reports/placed_timing.rpt: flow/report_placed.tcl build/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) $$(call layout_run,build/$(1)/logs/report_placed.log,flow/report_placed.tcl)

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1) check-floorplan-fault-$(1)
floorplan-$(1): build/$(1)/5_pdn.odb
place-$(1): build/$(1)/reports/placed_timing.rpt
check-floorplan-$(1): build/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) DATABASE=$$< STAGE=placed \
	    $$(call layout_run,build/$(1)/logs/check_floorplan.log,tests/floorplan/check_floorplan.tcl)

# the check must fail on a copy with known faults
check-floorplan-fault-$(1): build/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) DATABASE=$$< BROKEN=build/$(1)/broken.odb \
	    $$(call layout_run,build/$(1)/logs/break_floorplan.log,tests/floorplan/break_floorplan.tcl)
	{ cat constraints/$(1).func.sdc; echo 'unset_output_delay -clock clk [all_outputs]'; \
	    echo 'set_false_path -from [get_ports no_such_port]'; } > build/$(1)/broken.sdc
	if $$(call pnr_env,$(1)) DATABASE=build/$(1)/broken.odb STAGE=placed SDC=build/$(1)/broken.sdc \
	    $$(call layout_run,build/$(1)/logs/check_broken.log,tests/floorplan/check_floorplan.tcl); then \
	    echo "the floorplan check passed a broken layout"; exit 1; fi
	for name in constraints_matched endpoints_timed pin_side macro_pins_on_tracks supply_pins_connected scan_flops; do \
	    grep -q "^FAIL $$$$name " build/$(1)/logs/check_broken.log || { echo "the floorplan check missed $$$$name"; exit 1; }; \
	done
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# partition views for the top, written from the placed partitions
define pnr_abstract
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1).slow.lib &: flow/abstract.tcl build/$(1)/8_detail_place.odb
	$$(call pnr_env,$(1)) $$(call layout_run,build/$(1)/logs/abstract.log,flow/abstract.tcl)
endef
$(foreach partition,$(PNR_PARTITIONS),$(eval $(call pnr_abstract,$(partition))))

build/uelzen_bin/1_floorplan.odb: $(foreach partition,$(PNR_PARTITIONS),build/$(partition)/abstract/$(partition).lef)

# pictures of the placed levels
doc/floorplan/%.png: flow/picture.tcl build/%/8_detail_place.odb
	$(call pnr_env,$*) PICTURE=build/$*/picture.png $(call picture_run,build/$*/logs/picture.log,flow/picture.tcl)
	convert build/$*/picture.png -resize '640x640>' -colors 32 -strip $@

.PHONY: place floorplan-pictures
place: $(foreach level,$(PNR_LEVELS),place-$(level))
floorplan-pictures: $(foreach level,$(PNR_LEVELS),doc/floorplan/$(level).png)
include flow/top.mk
