include tools/checks.mk

CHECKS := $(BUILD)/checks

# kit cell models, read from the slow Liberty of every Vt
KIT_CELL_LIBERTY = $(wildcard $(foreach vt,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(CHECKS)/cells/cells.v: $(KIT_CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# control outputs after reset, four states
# $(call reset_unknown_run,FOLDER,RTL_FILES)
define reset_unknown_run
rm -rf $1
	mkdir -p $1
	printf '%s\n' -v $(CHECKS)/cells/cells.v tb/sram_probe_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
	    tests/checks/ICGx1_ASAP7_75t_L.sv $2 tests/checks/reset_unknown_tb.sv > $1/files.f
	status=0; $(call four_state_sim,$1/files.f,reset_unknown_tb,$1/sim.log) || status=$$?; echo $$status > $1/status
	grep -E 'PASS|FAIL|rror' $1/sim.log | head -n 12 || true
endef

RESET_UNKNOWN_INPUTS = $(CHECKS)/cells/cells.v $(RTL_uelzen_bin) tests/checks/reset_unknown_tb.sv tests/checks/ICGx1_ASAP7_75t_L.sv

check-reset-unknown: $(RESET_UNKNOWN_INPUTS)
	$(call reset_unknown_run,$(CHECKS)/reset_unknown,$(RTL_uelzen_bin))
	test "$$(cat $(CHECKS)/reset_unknown/status)" = 0
	grep -q '^PASS reset_unknown' $(CHECKS)/reset_unknown/sim.log

# apb_pslverr without its reset must be caught
check-reset-unknown-fault: $(RESET_UNKNOWN_INPUTS) tests/checks/break_reset_unknown.sed
	mkdir -p $(CHECKS)/reset_unknown_fault_rtl
	sed -f tests/checks/break_reset_unknown.sed rtl/top/apb_regs.v > $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v
	! cmp -s rtl/top/apb_regs.v $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v
	$(call reset_unknown_run,$(CHECKS)/reset_unknown_fault,$(filter-out rtl/top/apb_regs.v,$(RTL_uelzen_bin)) $(CHECKS)/reset_unknown_fault_rtl/apb_regs.v)
	test "$$(cat $(CHECKS)/reset_unknown_fault/status)" != 0
	grep -q 'apb_pslverr is unknown' $(CHECKS)/reset_unknown_fault/sim.log
	! grep -q '^PASS reset_unknown' $(CHECKS)/reset_unknown_fault/sim.log
	@echo "the check caught apb_pslverr without its reset"

.PHONY: check-reset-unknown check-reset-unknown-fault

# IR drop of the partitions added to the top's, per rail
IR_LIMIT_PCT := 2.5
IR_REPORT_TOP ?= $(BUILD)/signoff/uelzen_bin/report.json
IR_REPORTS_PARTITIONS ?= $(BUILD)/signoff/bin_slice/report.json $(BUILD)/signoff/front_end/report.json

check-ir-sum:
	tclsh tests/checks/ir_sum.tcl $(IR_LIMIT_PCT) $(IR_REPORT_TOP) $(IR_REPORTS_PARTITIONS)

# a slice over its share that takes VDD over the limit, and a missing report
check-ir-sum-fault:
	! tclsh tests/checks/ir_sum.tcl $(IR_LIMIT_PCT) tests/cases/ir_over/uelzen_bin/report.json \
	    tests/cases/ir_over/bin_slice/report.json tests/cases/ir_over/front_end/report.json | tee $(CHECKS)/ir_sum_fault.log
	grep -q '^FAIL ir_sum: VDD 2.570%' $(CHECKS)/ir_sum_fault.log
	! tclsh tests/checks/ir_sum.tcl $(IR_LIMIT_PCT) $(CHECKS)/no_such/report.json tests/cases/ir_over/bin_slice/report.json
	@echo "the check caught a summed drop over the limit and a missing report"

.PHONY: check-ir-sum check-ir-sum-fault

# floorplan targets on the final layout of each level
FINAL_DEF_bin_slice ?= $(BUILD)/bin_slice/final.def
FINAL_DEF_front_end ?= $(BUILD)/front_end/final.def
FINAL_DEF_uelzen_bin ?= $(BUILD)/uelzen_bin/final.def
FINAL_FAULTS_bin_slice := utilization slvt_share scan_chains
FINAL_FAULTS_front_end := utilization slvt_share scan_chains
FINAL_FAULTS_uelzen_bin := slvt_share scan_chains keepout_cells keepout_wires

define final_floorplan_rules
check-floorplan-final-$1: PNR_CPUS = $(CHECK_CORES)
check-floorplan-final-$1: PNR_THREADS = $(CHECK_THREADS)
check-floorplan-final-$1: $$(FINAL_DEF_$1)
	@mkdir -p $(CHECKS)/floorplan
	$$(call pnr_env,$1) DATABASE=$$< STAGE=final \
	    $$(call layout_run,$(CHECKS)/floorplan/final_$1.log,tests/floorplan/check_floorplan.tcl)

# the check must fail on a copy with known faults
check-floorplan-final-fault-$1: PNR_CPUS = $(CHECK_CORES)
check-floorplan-final-fault-$1: PNR_THREADS = $(CHECK_THREADS)
check-floorplan-final-fault-$1: $$(FINAL_DEF_$1)
	@mkdir -p $(CHECKS)/floorplan
	$$(call pnr_env,$1) DATABASE=$$< BROKEN=$(CHECKS)/floorplan/broken_$1.def \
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
