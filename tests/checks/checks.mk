include tools/checks.mk

CHECKS := $(BUILD)/checks

# Layout results are read as they stand and never named as prerequisites, so
# that a check never starts a layout stage. A missing one fails the check.
require_layout = test -f $1 || { echo "FAIL $2: $1 is missing"; exit 1; }

# kit cell models, read from the slow Liberty of every Vt, clock gates aside
KIT_CELL_LIBERTY = $(wildcard $(foreach vt,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(CHECKS)/cells/cells.v: $(KIT_CELL_LIBERTY) tests/checks/clock_gates.tcl
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(KIT_CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	tclsh tests/checks/clock_gates.tcl $@.gates $(KIT_CELL_LIBERTY)
	cat $@.gates >> $@.new
	rm $@.gates
	mv $@.new $@

# control outputs after reset, four states
# $(call reset_unknown_run,FOLDER,RTL_FILES)
define reset_unknown_run
rm -rf $1
	mkdir -p $1
	printf '%s\n' -v $(CHECKS)/cells/cells.v tb/sram_probe_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
	    $2 tests/checks/reset_unknown_tb.sv > $1/files.f
	status=0; $(call four_state_sim,$1/files.f,reset_unknown_tb,$1/sim.log) || status=$$?; echo $$status > $1/status
	grep -E 'PASS|FAIL|rror' $1/sim.log | head -n 12 || true
endef

RESET_UNKNOWN_RTL ?= $(RTL_uelzen_bin)
RESET_UNKNOWN_INPUTS = $(CHECKS)/cells/cells.v $(RESET_UNKNOWN_RTL) tests/checks/reset_unknown_tb.sv

check-reset-unknown: $(RESET_UNKNOWN_INPUTS)
	$(call reset_unknown_run,$(CHECKS)/reset_unknown,$(RESET_UNKNOWN_RTL))
	test "$$(cat $(CHECKS)/reset_unknown/status)" = 0
	grep -q '^PASS reset_unknown' $(CHECKS)/reset_unknown/sim.log

# apb_pslverr without its reset must be caught
check-reset-unknown-fault: $(RESET_UNKNOWN_INPUTS) tests/checks/break_reset_unknown.sed
	mkdir -p $(CHECKS)/reset_unknown_fault_rtl
	sed -f tests/checks/break_reset_unknown.sed $(filter %/apb_regs.v,$(RESET_UNKNOWN_RTL)) > $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v
	! cmp -s $(filter %/apb_regs.v,$(RESET_UNKNOWN_RTL)) $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v
	$(call reset_unknown_run,$(CHECKS)/reset_unknown_fault,$(filter-out %/apb_regs.v,$(RESET_UNKNOWN_RTL)) $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v)
	test "$$(cat $(CHECKS)/reset_unknown_fault/status)" != 0
	grep -q 'apb_pslverr is unknown' $(CHECKS)/reset_unknown_fault/sim.log
	! grep -q '^PASS reset_unknown' $(CHECKS)/reset_unknown_fault/sim.log
	@echo "the check caught apb_pslverr without its reset"

.PHONY: check-reset-unknown check-reset-unknown-fault

# the front end's drain status at its own ports
FE_DRAIN_DIR := $(CHECKS)/fe_drain
FE_DRAIN_INPUTS = $(CHECKS)/cells/cells.v $(RTL_front_end) tests/unit/front_end/fe_drain_tb.sv

# $(call fe_drain_run,FOLDER,RTL_FILES)
define fe_drain_run
rm -rf $1
	mkdir -p $1
	printf '%s\n' -v $(CHECKS)/cells/cells.v tb/sram_probe_pkg.sv tb/models/fakeregfile_128x64.v \
	    $2 tests/unit/front_end/fe_drain_tb.sv > $1/files.f
	status=0; $(call four_state_sim,$1/files.f,fe_drain_tb,$1/sim.log) || status=$$?; echo $$status > $1/status
	grep -m 3 ERROR $1/sim.log || true
	tail -n 1 $1/sim.log
endef

check-fe-drain: $(FE_DRAIN_INPUTS)
	$(call fe_drain_run,$(FE_DRAIN_DIR)/design,$(RTL_front_end))
	test "$$(cat $(FE_DRAIN_DIR)/design/status)" = 0
	grep -q '^PASS fe_drain' $(FE_DRAIN_DIR)/design/sim.log
	tail -n 1 $(FE_DRAIN_DIR)/design/sim.log | grep -q '^BENCH PASS'

# three mutants that the top's four-cycle idle hold hides, each in its own file
FE_DRAIN_MUTANTS := 7 13 18
FE_DRAIN_MUTANT_FILE_7 := rtl/front_end/fe_update_lane.v
FE_DRAIN_MUTANT_FILE_13 := rtl/front_end/front_end.v
FE_DRAIN_MUTANT_FILE_18 := rtl/front_end/fe_expander.v

define fe_drain_mutant_rules
check-fe-drain-mutant-$1: $(FE_DRAIN_INPUTS) tests/unit/front_end/drain_mutant_$1.sed
	mkdir -p $(FE_DRAIN_DIR)/mutant_$1_rtl
	sed -f tests/unit/front_end/drain_mutant_$1.sed $(FE_DRAIN_MUTANT_FILE_$1) > $(FE_DRAIN_DIR)/mutant_$1_rtl/$(notdir $(FE_DRAIN_MUTANT_FILE_$1))
	! cmp -s $(FE_DRAIN_MUTANT_FILE_$1) $(FE_DRAIN_DIR)/mutant_$1_rtl/$(notdir $(FE_DRAIN_MUTANT_FILE_$1))
	$$(call fe_drain_run,$(FE_DRAIN_DIR)/mutant_$1,$$(filter-out $(FE_DRAIN_MUTANT_FILE_$1),$$(RTL_front_end)) $(FE_DRAIN_DIR)/mutant_$1_rtl/$(notdir $(FE_DRAIN_MUTANT_FILE_$1)))
	test "$$$$(cat $(FE_DRAIN_DIR)/mutant_$1/status)" != 0
	grep -q '^FAIL fe_drain' $(FE_DRAIN_DIR)/mutant_$1/sim.log
	tail -n 1 $(FE_DRAIN_DIR)/mutant_$1/sim.log | grep -q '^BENCH FAIL'
	! grep -q '^PASS fe_drain' $(FE_DRAIN_DIR)/mutant_$1/sim.log
	@echo "the drain check caught mutant $1"

.PHONY: check-fe-drain-mutant-$1
endef
$(foreach mutant,$(FE_DRAIN_MUTANTS),$(eval $(call fe_drain_mutant_rules,$(mutant))))

# every mutant runs, and one that passes fails the target
check-fe-drain-fault:
	status=0; for mutant in $(FE_DRAIN_MUTANTS); do $(MAKE) --no-print-directory check-fe-drain-mutant-$$mutant || status=1; done; exit $$status

.PHONY: check-fe-drain check-fe-drain-fault

# the block benches under tests/unit, each from its own file list, judged by
# its last line
UNIT_RUNS := front_end bin_slice apb scan_engine write_master
UNIT_LIST_front_end := tests/unit/front_end/files.f
UNIT_LIST_bin_slice := tests/unit/bin_slice/files.f
UNIT_LIST_apb := tests/unit/apb/files.f
UNIT_LIST_scan_engine := tests/unit/top/scan_engine.f
UNIT_LIST_write_master := tests/unit/top/write_master.f
UNIT_TOP_front_end := front_end_tb
UNIT_TOP_bin_slice := bin_slice_tb
UNIT_TOP_apb := apb_tb
UNIT_TOP_scan_engine := tb_scan_engine
UNIT_TOP_write_master := tb_write_master
UNIT_PASS_front_end := ^front_end unit test: [0-9]+ passed, 0 failed$$
UNIT_PASS_bin_slice := ^UNIT PASS$$
UNIT_PASS_apb := ^PASS: [0-9]+ checks$$
UNIT_PASS_scan_engine := ^PASS tb_scan_engine$$
UNIT_PASS_write_master := ^PASS tb_write_master$$
UNIT_DIR := $(CHECKS)/units

# $(call unit_run,RUN,FOLDER,SED_FOR_THE_LIST)
define unit_run
rm -rf $2
	mkdir -p $2
	sed -e 's|^|$(CURDIR)/$(dir $(UNIT_LIST_$1))|' $3 $(UNIT_LIST_$1) > $2/files.f
	status=0; $(call four_state_sim,$2/files.f,$(UNIT_TOP_$1),$2/sim.log) || status=$$?; echo $$status > $2/status
	tail -n 1 $2/sim.log
endef

define unit_rules
check-unit-$1:
	$$(call unit_run,$1,$(UNIT_DIR)/$1,)
	tail -n 1 $(UNIT_DIR)/$1/sim.log | grep -Eq '$$(UNIT_PASS_$1)'
	! grep -Eq '(^|[^A-Za-z])(FAIL|ERROR|Error)' $(UNIT_DIR)/$1/sim.log

.PHONY: check-unit-$1
endef
$(foreach run,$(UNIT_RUNS),$(eval $(call unit_rules,$(run))))

check-units:
	status=0; for run in $(UNIT_RUNS); do $(MAKE) --no-print-directory check-unit-$$run || status=1; done; exit $$status

# the front end's unit bench on a front end whose drain status ignores the
# start delay
check-units-fault: tests/unit/front_end/drain_mutant_13.sed
	mkdir -p $(UNIT_DIR)/fault_rtl
	sed -f tests/unit/front_end/drain_mutant_13.sed rtl/front_end/front_end.v > $(UNIT_DIR)/fault_rtl/front_end.v
	! cmp -s rtl/front_end/front_end.v $(UNIT_DIR)/fault_rtl/front_end.v
	$(call unit_run,front_end,$(UNIT_DIR)/fault,-e 's|^.*/rtl/front_end/front_end.v$$|$(CURDIR)/$(UNIT_DIR)/fault_rtl/front_end.v|')
	! tail -n 1 $(UNIT_DIR)/fault/sim.log | grep -Eq '$(UNIT_PASS_front_end)'
	@echo "the front end's unit bench caught a drain status that ignores the start delay"

.PHONY: check-units check-units-fault

# static IR drop of each level's final layout, in place of the sign-off ir
# check while that stops on the macro powers of the limits
IR_DIR := $(CHECKS)/ir
IR_ACTIVITY ?= 0.2
IR_LAYOUT_bin_slice ?= $(BUILD)/bin_slice/final.def
IR_LAYOUT_front_end ?= $(BUILD)/front_end/final.def
IR_LAYOUT_uelzen_bin ?= $(BUILD)/uelzen_bin/final.def
IR_SPEF_bin_slice ?= $(BUILD)/bin_slice/final.spef
IR_SPEF_front_end ?= $(BUILD)/front_end/final.spef
IR_SPEF_uelzen_bin ?= $(BUILD)/uelzen_bin/final.spef

# $(call ir_drop,LEVEL,LAYOUT,FOLDER,LOG[,SETTINGS])
define ir_drop
mkdir -p $3
	rm -f $4
	$(call pnr_env,$1) CORNERS=typical DATABASE=$2 SPEF=$(IR_SPEF_$1) WORK=$3 ACTIVITY=$(IR_ACTIVITY) $5 \
	    $(call layout_run,$4,tests/checks/ir_drop.tcl) > /dev/null 2>&1 || true
	grep -E '^(PASS|FAIL|INFO) ' $4 || { echo "FAIL ir_drop $1: no result in $4"; tail -n 5 $4; }
endef

define ir_drop_rules
check-ir-drop-$1: PNR_CPUS = $(CHECK_CORES)
check-ir-drop-$1: PNR_THREADS = $(CHECK_THREADS)
check-ir-drop-$1:
	$$(call ir_drop,$1,$$(IR_LAYOUT_$1),$(IR_DIR),$(IR_DIR)/$1.log)
	grep -q '^PASS ir_drop $1' $(IR_DIR)/$1.log

.PHONY: check-ir-drop-$1
endef
$(foreach level,$(LEVELS),$(eval $(call ir_drop_rules,$(level))))

# The top takes each partition's power from that partition's own run, so the
# partitions go first, and every level runs even where one fails.
check-ir-drop:
	status=0; for level in $(PARTITIONS) uelzen_bin; do $(MAKE) --no-print-directory check-ir-drop-$$level || status=1; done; exit $$status

# the slice with ten times its macro power must fail both rails, and a missing
# layout must fail
check-ir-drop-fault: PNR_CPUS = $(CHECK_CORES)
check-ir-drop-fault: PNR_THREADS = $(CHECK_THREADS)
check-ir-drop-fault:
	$(call ir_drop,bin_slice,$(IR_LAYOUT_bin_slice),$(IR_DIR)/fault,$(IR_DIR)/fault/macro_power.log,MACRO_SCALE=10)
	grep -q '^FAIL drop/VDD ' $(IR_DIR)/fault/macro_power.log
	grep -q '^FAIL drop/VSS ' $(IR_DIR)/fault/macro_power.log
	! grep -q '^PASS ir_drop' $(IR_DIR)/fault/macro_power.log
	$(call ir_drop,bin_slice,$(IR_DIR)/fault/no_such.def,$(IR_DIR)/fault,$(IR_DIR)/fault/missing.log)
	grep -q '^FAIL input .*no_such.def is missing' $(IR_DIR)/fault/missing.log
	! grep -q '^PASS ir_drop' $(IR_DIR)/fault/missing.log
	@echo "the IR check caught ten times the macro power and a missing layout"

.PHONY: check-ir-drop check-ir-drop-fault

# IR drop of the partitions added to the top's, per rail
IR_LIMIT_PCT := 2.5
IR_REPORT_TOP ?= build/signoff/uelzen_bin$(CONFIG_SUFFIX)/report.json
IR_REPORTS_PARTITIONS ?= build/signoff/bin_slice$(CONFIG_SUFFIX)/report.json build/signoff/front_end$(CONFIG_SUFFIX)/report.json

IR_COPIES := bin_slice$(CONFIG_SUFFIX) 4 front_end$(CONFIG_SUFFIX) 1
# the slow corner's supply, at which the specification states its targets
IR_SUPPLY_MV := 630
IR_SUM = tclsh tests/checks/ir_sum.tcl -copies "$(IR_COPIES)" -supply_mv $(IR_SUPPLY_MV)
# the broken inputs under tests/cases name the levels without a grade
IR_SUM_CASES = tclsh tests/checks/ir_sum.tcl -copies "bin_slice 4 front_end 1" -supply_mv $(IR_SUPPLY_MV)

# sign-off's drops of the top and of its worst partition, added per rail; the
# own estimate is printed beside them
check-ir-sum:
	$(IR_SUM) -crosscheck $(IR_DIR) $(IR_LIMIT_PCT) $(IR_REPORT_TOP) $(IR_REPORTS_PARTITIONS)

# a slice over its share that takes VDD over the limit, a sum within 2.5% of
# 0.7 V but over 2.5% of 0.63 V, a missing report, and a top whose drop leaves
# out the partitions' current
check-ir-sum-fault:
	mkdir -p $(CHECKS)
	! $(IR_SUM_CASES) $(IR_LIMIT_PCT) $(foreach level,uelzen_bin bin_slice front_end,tests/cases/ir_over/$(level)/report.json) \
	    | tee $(CHECKS)/ir_sum_fault.log
	grep -q '^FAIL ir_sum: .*VDD 2.570%' $(CHECKS)/ir_sum_fault.log
	! $(IR_SUM_CASES) $(IR_LIMIT_PCT) $(foreach level,uelzen_bin bin_slice front_end,tests/cases/ir_low_supply/$(level)/report.json) \
	    | tee $(CHECKS)/ir_sum_low_supply.log
	grep -q '^FAIL ir_sum: .*VDD 2.380% (top 1.700% + bin_slice 0.680%), 16.66 mV' $(CHECKS)/ir_sum_low_supply.log
	! $(IR_SUM_CASES) $(IR_LIMIT_PCT) $(CHECKS)/no_such/report.json tests/cases/ir_over/bin_slice/report.json \
	    tests/cases/ir_over/front_end/report.json | tee $(CHECKS)/ir_sum_missing.log
	grep -q '^FAIL ir_sum: .*no_such/report.json is missing' $(CHECKS)/ir_sum_missing.log
	! $(IR_SUM_CASES) $(IR_LIMIT_PCT) $(foreach level,uelzen_bin bin_slice front_end,tests/cases/ir_no_current/$(level)/report.json) \
	    | tee $(CHECKS)/ir_sum_no_current.log
	grep -q "^FAIL ir_sum: the top's drop carries 0.00 mW of blocks" $(CHECKS)/ir_sum_no_current.log
	! $(IR_SUM_CASES) -crosscheck $(IR_DIR) $(IR_LIMIT_PCT) $(foreach level,uelzen_bin bin_slice front_end,tests/cases/ir_over/$(level)/report.json) \
	    | tee $(CHECKS)/ir_sum_no_top.log
	grep -q '^FAIL ir_sum: .*cross-check: .*names no top' $(CHECKS)/ir_sum_no_top.log
	@echo "the check caught a summed drop over the limit, a sum over the limit at 0.63 V, a missing report, a top drop without the partitions' current, and a report that names no top for the own estimate"

.PHONY: check-ir-sum check-ir-sum-fault

# floorplan targets on the final layout of each level
FINAL_DEF_bin_slice ?= $(BUILD)/bin_slice/final.def
FINAL_DEF_front_end ?= $(BUILD)/front_end/final.def
FINAL_DEF_uelzen_bin ?= $(BUILD)/uelzen_bin/final.def
# a speed grade's broken copy also lacks the spare groups of one half
FINAL_FAULTS_SPARES := $(if $(GRADE),spare_groups spare_reach)
FINAL_FAULTS_bin_slice := outline_area utilization slvt_share scan_chains $(FINAL_FAULTS_SPARES)
FINAL_FAULTS_front_end := outline_area utilization slvt_share scan_chains $(FINAL_FAULTS_SPARES)
FINAL_FAULTS_uelzen_bin := outline_area slvt_share scan_chains keepout_cells keepout_wires $(FINAL_FAULTS_SPARES)

define final_floorplan_rules
check-floorplan-final-$1: PNR_CPUS = $(CHECK_CORES)
check-floorplan-final-$1: PNR_THREADS = $(CHECK_THREADS)
check-floorplan-final-$1:
	@mkdir -p $(CHECKS)/floorplan
	$$(call require_layout,$$(FINAL_DEF_$1),floorplan)
	$$(call pnr_env,$1) DATABASE=$$(FINAL_DEF_$1) STAGE=final \
	    $$(call layout_run,$(CHECKS)/floorplan/final_$1.log,tests/floorplan/check_floorplan.tcl)

# the check must fail on a copy with known faults
check-floorplan-final-fault-$1: PNR_CPUS = $(CHECK_CORES)
check-floorplan-final-fault-$1: PNR_THREADS = $(CHECK_THREADS)
check-floorplan-final-fault-$1:
	@mkdir -p $(CHECKS)/floorplan
	$$(call require_layout,$$(FINAL_DEF_$1),floorplan)
	$$(call pnr_env,$1) DATABASE=$$(FINAL_DEF_$1) BROKEN=$(CHECKS)/floorplan/broken_$1.def \
	    $$(call layout_run,$(CHECKS)/floorplan/break_$1.log,tests/floorplan/break_final.tcl)
	if $$(call pnr_env,$1) DATABASE=$(CHECKS)/floorplan/broken_$1.def STAGE=final \
	    $$(call layout_run,$(CHECKS)/floorplan/broken_$1.log,tests/floorplan/check_floorplan.tcl); then \
	    echo "the floorplan check passed a broken final layout"; exit 1; fi
	for name in $(FINAL_FAULTS_$1); do \
	    grep -q "^FAIL $$$$name " $(CHECKS)/floorplan/broken_$1.log || { echo "the floorplan check missed $$$$name"; exit 1; }; \
	done
	@echo "the floorplan check caught $(FINAL_FAULTS_$1)"

.PHONY: check-floorplan-final-$1 check-floorplan-final-fault-$1
endef
$(foreach level,$(LEVELS),$(eval $(call final_floorplan_rules,$(level))))

# scan shift through every chain of a stitched netlist
SCAN_DATABASE_bin_slice ?= $(BUILD)/bin_slice/final.def
SCAN_DATABASE_front_end ?= $(BUILD)/front_end/final.def
SCAN_DATABASE_uelzen_bin ?= $(BUILD)/uelzen_bin/final.def
SCAN_MODELS = -v $(CHECKS)/cells/cells.v tb/sram_probe_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v

# The top runs flat with both partitions' netlists, so its 25 chains include
# the partitions' 20.
SCAN_LEVELS_bin_slice = bin_slice
SCAN_LEVELS_front_end = front_end
SCAN_LEVELS_uelzen_bin = uelzen_bin front_end bin_slice
SCAN_COPIES_bin_slice = 1
SCAN_COPIES_front_end = 1
SCAN_COPIES_uelzen_bin = 1 1 4

# $(call scan_netlist,LEVEL,DATABASE,FOLDER)
define scan_netlist
$(call require_layout,$2,scan_shift)
	mkdir -p $3
	$(call pnr_env,$1) DATABASE=$2 NETLIST=$3/netlist.v FLOP_COUNT=$3/flops.txt \
	    $(call layout_run,$3/netlist.log,tests/checks/scan_netlist.tcl)
endef

# $(call scan_shift_run,TOP,FOLDER,LEVELS,COPIES)
define scan_shift_run
rm -rf $2/run
	mkdir -p $2/run
	chains=$$(tclsh tests/checks/scan_harness.tcl $2/$1/netlist.v $1 $2/run/harness.v); \
	flops=$$(( 0 $(foreach pair,$(join $3,$(addprefix :,$4)),+ $(word 2,$(subst :, ,$(pair))) * $$(cat $2/$(word 1,$(subst :, ,$(pair)))/flops.txt)) )); \
	printf '%s\n' $(SCAN_MODELS) $(foreach level,$3,$2/$(level)/netlist.v) $2/run/harness.v tests/checks/scan_shift_tb.sv \
	    -G CHAINS=$$chains +flops=$$flops > $2/run/files.f
	status=0; $(call four_state_sim,$2/run/files.f,scan_shift_tb,$2/run/sim.log) || status=$$?; echo $$status > $2/run/status
	grep -E '^chain|PASS|FAIL|rror' $2/run/sim.log | head -n 40 || true
endef

define scan_netlist_rules
scan-netlist-$1-$2: PNR_CPUS = $(CHECK_CORES)
scan-netlist-$1-$2: PNR_THREADS = $(CHECK_THREADS)
scan-netlist-$1-$2:
	$$(call scan_netlist,$2,$$(SCAN_DATABASE_$2),$(CHECKS)/scan/$1/$2)

.PHONY: scan-netlist-$1-$2
endef

define scan_shift_rules
$(foreach level,$(SCAN_LEVELS_$1),$(eval $(call scan_netlist_rules,$1,$(level))))

check-scan-$1: $(CHECKS)/cells/cells.v $(foreach level,$(SCAN_LEVELS_$1),scan-netlist-$1-$(level))
	$$(call scan_shift_run,$1,$(CHECKS)/scan/$1,$(SCAN_LEVELS_$1),$(SCAN_COPIES_$1))
	test "$$$$(cat $(CHECKS)/scan/$1/run/status)" = 0
	grep -q '^PASS scan_shift' $(CHECKS)/scan/$1/run/sim.log

.PHONY: check-scan-$1
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# a slice with one flop off its chain must fail
check-scan-fault: PNR_CPUS = $(CHECK_CORES)
check-scan-fault: PNR_THREADS = $(CHECK_THREADS)
check-scan-fault: $(CHECKS)/cells/cells.v
	$(call require_layout,$(SCAN_DATABASE_bin_slice),scan_shift)
	mkdir -p $(CHECKS)/scan_fault
	$(call pnr_env,bin_slice) DATABASE=$(SCAN_DATABASE_bin_slice) BROKEN=$(CHECKS)/scan_fault/broken.def \
	    $(call layout_run,$(CHECKS)/scan_fault/break.log,tests/checks/break_scan.tcl)
	$(call scan_netlist,bin_slice,$(CHECKS)/scan_fault/broken.def,$(CHECKS)/scan_fault/bin_slice)
	$(call scan_shift_run,bin_slice,$(CHECKS)/scan_fault,bin_slice,1)
	test "$$(cat $(CHECKS)/scan_fault/run/status)" != 0
	grep -q 'FAIL scan_shift' $(CHECKS)/scan_fault/run/sim.log
	! grep -q '^PASS scan_shift' $(CHECKS)/scan_fault/run/sim.log
	@echo "the scan check caught a flop taken off its chain"

.PHONY: check-scan-fault

# flat timing across the levels, one session a corner: slack, core clock skew
# and the partition ports against their budgets
FLAT_NETLIST_uelzen_bin ?= $(BUILD)/uelzen_bin/final.v
FLAT_NETLIST_front_end ?= $(BUILD)/front_end/final.v
FLAT_NETLIST_bin_slice ?= $(BUILD)/bin_slice/final.v
FLAT_SPEF_uelzen_bin ?= $(BUILD)/uelzen_bin/final.spef
FLAT_SPEF_front_end ?= $(BUILD)/front_end/final.spef
FLAT_SPEF_bin_slice ?= $(BUILD)/bin_slice/final.spef
FLAT_SDC ?= constraints/uelzen_bin.func.sdc

# $(call flat_timing,CORNER,LOG,SDC)
define flat_timing
$(foreach level,uelzen_bin front_end bin_slice,$(call require_layout,$(FLAT_NETLIST_$(level)),flat_timing) && $(call require_layout,$(FLAT_SPEF_$(level)),flat_timing) && ) true
	mkdir -p $(CHECKS)/flat_timing
	CORNER=$1 PLATFORM_DIR=$(PLATFORM_DIR) SDC=$3 WORK=$(CHECKS)/flat_timing PORT_TABLE=$(basename $2)_ports.csv CONFIG_SUFFIX=$(CONFIG_SUFFIX) \
	    NETLIST_uelzen_bin=$(FLAT_NETLIST_uelzen_bin) NETLIST_front_end=$(FLAT_NETLIST_front_end) NETLIST_bin_slice=$(FLAT_NETLIST_bin_slice) \
	    SPEF_uelzen_bin=$(FLAT_SPEF_uelzen_bin) SPEF_front_end=$(FLAT_SPEF_front_end) SPEF_bin_slice=$(FLAT_SPEF_bin_slice) \
	    $(call layout_run,$2,tests/checks/flat_timing.tcl) > /dev/null 2>&1 || true
	grep -E '^(PASS|FAIL|INFO) ' $2 || { echo "FAIL flat_timing $1: no result in $2"; tail -n 5 $2; }
endef

define flat_timing_rules
check-flat-timing-$1: PNR_CPUS = $(CHECK_CORES)
check-flat-timing-$1: PNR_THREADS = $(CHECK_THREADS)
check-flat-timing-$1:
	$$(call flat_timing,$1,$(CHECKS)/flat_timing/$1.log,$(FLAT_SDC))
	grep -q '^PASS flat_timing $1' $(CHECKS)/flat_timing/$1.log

.PHONY: check-flat-timing-$1
endef
$(foreach corner,slow fast,$(eval $(call flat_timing_rules,$(corner))))

check-flat-timing: check-flat-timing-slow check-flat-timing-fast
.PHONY: check-flat-timing

# slice 3 slowed down must fail the skew and its own port budgets
check-flat-timing-fault: PNR_CPUS = $(CHECK_CORES)
check-flat-timing-fault: PNR_THREADS = $(CHECK_THREADS)
check-flat-timing-fault:
	mkdir -p $(CHECKS)/flat_timing
	cat $(FLAT_SDC) tests/checks/break_flat_timing.sdc > $(CHECKS)/flat_timing/broken.sdc
	$(call flat_timing,slow,$(CHECKS)/flat_timing/broken.log,$(CHECKS)/flat_timing/broken.sdc)
	grep -q '^FAIL clock_skew ' $(CHECKS)/flat_timing/broken.log
	grep -q '^FAIL port_budgets .*g_slice_3_u_slice/' $(CHECKS)/flat_timing/broken.log
	! grep -q '^PASS flat_timing' $(CHECKS)/flat_timing/broken.log
	@echo "flat timing caught the slow slice in its skew and port budgets"

.PHONY: check-flat-timing-fault

# every check on the final layouts, and every check against its broken input
# resets in test_mode on the reset control, the register block and the
# crossings, and on a copy whose crossing ends leave their idle with the
# handshake alone, where the bench must fail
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

check-test-mode-resets:
	$(call test_mode_resets_run,$(TEST_MODE_RESETS)/design,$(CURDIR))
	test "$$(cat $(TEST_MODE_RESETS)/design/status)" = 0
	tail -n 1 $(TEST_MODE_RESETS)/design/sim.log | grep -Eq '^PASS test_mode_resets: [0-9]+ cases$$'

check-test-mode-resets-fault:
	rm -rf $(TEST_MODE_RESETS)/fault_rtl
	mkdir -p $(TEST_MODE_RESETS)/fault_rtl
	cp -r rtl $(TEST_MODE_RESETS)/fault_rtl/rtl
	sed -e 's/^\( *assign core_cross_rst_n = \).*/\1!core_reset;/' -e 's/^\( *assign apb_cross_rst_n = \).*/\1!apb_reset;/' \
	    rtl/top/reset_control.v > $(TEST_MODE_RESETS)/fault_rtl/rtl/top/reset_control.v
	test "$$(diff rtl/top/reset_control.v $(TEST_MODE_RESETS)/fault_rtl/rtl/top/reset_control.v | grep -c '^>')" = 2
	$(call test_mode_resets_run,$(TEST_MODE_RESETS)/fault,$(CURDIR)/$(TEST_MODE_RESETS)/fault_rtl)
	test "$$(cat $(TEST_MODE_RESETS)/fault/status)" != 0
	tail -n 1 $(TEST_MODE_RESETS)/fault/sim.log | grep -q '^FAIL test_mode_resets'
	@echo "the test-mode reset bench caught crossing ends that follow the handshake alone"

.PHONY: check-test-mode-resets check-test-mode-resets-fault

# A survivor of sign-off's mutants that changes no output is proved so here:
# the mutated RTL is synthesized, and its netlist must equal the design's RTL.
# The broken gate of the fault run must be found different (1), not left
# undecided.
MUTANT_EQUAL := $(CHECKS)/mutant_equal
MUTANT_EQUAL_CASES := mutant_apb_port_gate
MUTANT_EQUAL_INPUTS = $(RTL_uelzen_bin) constraints/uelzen_bin.func.sdc tools/synth.tcl tools/eqcheck_top_job.yaml

# $(call mutant_equal_run,CASE)
define mutant_equal_run
rm -rf $(MUTANT_EQUAL)/$1
	mkdir -p $(MUTANT_EQUAL)/$1/synth $(MUTANT_EQUAL)/$1/in
	cp -r rtl $(MUTANT_EQUAL)/$1/rtl
	patch -p1 -s -d $(MUTANT_EQUAL)/$1 --no-backup-if-mismatch < tests/cases/$1.patch
	printf '%s\n' $(addprefix $(MUTANT_EQUAL)/$1/,$(RTL_uelzen_bin)) > $(MUTANT_EQUAL)/$1/mutated.f
	$(call synthesize,uelzen_bin,$(MUTANT_EQUAL)/$1/synth,$(MUTANT_EQUAL)/$1/mutated.f,$(BLACKBOXES_uelzen_bin),$(RESETS_uelzen_bin),$(DONT_USE_uelzen_bin)) \
	    > $(MUTANT_EQUAL)/$1/synth.log 2>&1 || { tail -n 30 $(MUTANT_EQUAL)/$1/synth.log; exit 1; }
	printf '%s\n' $(RTL_uelzen_bin) > $(MUTANT_EQUAL)/$1/design.f
	$(call equivalence_reference,uelzen_bin,$(MUTANT_EQUAL)/$1/design.f,$(MUTANT_EQUAL)/$1,,$(BLACKBOXES_uelzen_bin)) \
	    > $(MUTANT_EQUAL)/$1/reference.log 2>&1 || { tail -n 30 $(MUTANT_EQUAL)/$1/reference.log; exit 1; }
	cp $(MUTANT_EQUAL)/$1/synth/synth.v $(MUTANT_EQUAL)/$1/in/netlist.v
	cp -r $(MUTANT_EQUAL)/$1/synth/stages $(MUTANT_EQUAL)/$1/in/stages
	$(call equivalence_job,uelzen_bin,$(MUTANT_EQUAL)/$1,eqcheck_top_job.yaml)
	status=0; $(call equivalence,$(MUTANT_EQUAL)/$1) > $(MUTANT_EQUAL)/$1/run.log 2>&1 || status=$$?; \
	    echo $$status > $(MUTANT_EQUAL)/$1/status; tail -n 1 $(MUTANT_EQUAL)/$1/run.log
endef

define mutant_equal_rules
check-mutant-equal-$1: $(MUTANT_EQUAL_INPUTS) tests/cases/$1.patch
	$$(call mutant_equal_run,$1)
	test "$$$$(cat $(MUTANT_EQUAL)/$1/status)" = 0
	@echo "PASS mutant_equal $1: the mutated top equals the design"

.PHONY: check-mutant-equal-$1
endef
$(foreach case,$(MUTANT_EQUAL_CASES),$(eval $(call mutant_equal_rules,$(case))))

check-mutant-equal: $(addprefix check-mutant-equal-,$(MUTANT_EQUAL_CASES))

check-mutant-equal-fault: $(MUTANT_EQUAL_INPUTS) tests/cases/apb_port_gate_broken.patch
	$(call mutant_equal_run,apb_port_gate_broken)
	test "$$(cat $(MUTANT_EQUAL)/apb_port_gate_broken/status)" = 1
	@echo "the equivalence found the broken APB port gate different"

.PHONY: check-mutant-equal check-mutant-equal-fault

checks: check-reset-unknown check-test-mode-resets check-mutant-equal check-units check-fe-drain check-ir-drop check-ir-sum check-flat-timing \
	$(foreach level,$(LEVELS),check-scan-$(level) check-floorplan-final-$(level))

check-faults: check-reset-unknown-fault check-test-mode-resets-fault check-mutant-equal-fault check-units-fault check-fe-drain-fault check-ir-drop-fault check-ir-sum-fault check-scan-fault check-flat-timing-fault \
	$(foreach level,$(LEVELS),check-floorplan-final-fault-$(level))

.PHONY: checks check-faults

# setup paths under a slack, grouped by level and by what they start and end
# at, each group with its worst path; a report, judged by no one
FLAT_PATHS_SLACK ?= 0
report-flat-paths: PNR_CPUS = $(CHECK_CORES)
report-flat-paths: PNR_THREADS = $(CHECK_THREADS)
report-flat-paths:
	$(foreach level,uelzen_bin front_end bin_slice,$(call require_layout,$(FLAT_NETLIST_$(level)),flat_paths) && $(call require_layout,$(FLAT_SPEF_$(level)),flat_paths) && ) true
	mkdir -p $(CHECKS)/flat_paths
	CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FLAT_SDC) WORK=$(CHECKS)/flat_paths SLACK_BELOW_PS=$(FLAT_PATHS_SLACK) \
	    NETLIST_uelzen_bin=$(FLAT_NETLIST_uelzen_bin) NETLIST_front_end=$(FLAT_NETLIST_front_end) NETLIST_bin_slice=$(FLAT_NETLIST_bin_slice) \
	    SPEF_uelzen_bin=$(FLAT_SPEF_uelzen_bin) SPEF_front_end=$(FLAT_SPEF_front_end) SPEF_bin_slice=$(FLAT_SPEF_bin_slice) \
	    $(call layout_run,$(CHECKS)/flat_paths/slow.log,tests/checks/flat_paths.tcl) > /dev/null
	grep -E '^(INFO|GROUP) ' $(CHECKS)/flat_paths/slow.log

.PHONY: report-flat-paths
