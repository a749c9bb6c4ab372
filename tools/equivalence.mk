# Equivalence of a partition's netlists with its RTL: the synthesised netlist,
# and the placed one with scan_en held at 0 and the scan outputs left out.
# The root makefile names the targets equivalence-LEVEL and
# equivalence-LEVEL-placed; PLACED_DATABASE_LEVEL names the placed database.

# $(call equivalence_steps,LEVEL,FOLDER,TEMPLATE,REMOVED_PORTS)
define equivalence_steps
cp -r $(BUILD)/$1/synth/run/stages $2/in/stages
	printf '%s\n' $(RTL_$1) > $2/rtl.f
	$(call equivalence_reference,$1,$2/rtl.f,$2,$4) > $2/reference.log 2>&1 \
		|| { tail -n 30 $2/reference.log; exit 1; }
	$(call equivalence_job,$1,$2,$3)
	$(call equivalence,$2) > $2/run.log 2>&1 || { tail -n 30 $2/run.log; exit 1; }
	tail -n 1 $2/run.log
endef

define equivalence_rules
$(BUILD)/equivalence/$1/inputs.sha: $(BUILD)/$1/synth/synth.v FORCE
	$$(call hash_inputs,$(BUILD)/$1/synth/synth.v $$(RTL_$1) tools/eqcheck_job.yaml tools/tools.mk,$$(EQUIV_WORDS) $$(EQUIV_LIBERTY))

$(BUILD)/equivalence/$1/proved: $(BUILD)/equivalence/$1/inputs.sha
	rm -rf $(BUILD)/equivalence/$1/in $(BUILD)/equivalence/$1/report.json $(BUILD)/equivalence/$1/eqcheck.log
	mkdir -p $(BUILD)/equivalence/$1/in
	cp $(BUILD)/$1/synth/synth.v $(BUILD)/equivalence/$1/in/netlist.v
	$$(call equivalence_steps,$1,$(BUILD)/equivalence/$1,eqcheck_job.yaml,)
	touch $$@

$(BUILD)/equivalence/$1-placed/inputs.sha: $$(PLACED_DATABASE_$1) FORCE
	$$(call hash_inputs,$$(PLACED_DATABASE_$1) $$(RTL_$1) tests/flow/placed_netlist.tcl tools/eqcheck_placed_job.yaml tools/tools.mk,$$(EQUIV_WORDS) $$(EQUIV_LIBERTY))

$(BUILD)/equivalence/$1-placed/proved: $(BUILD)/equivalence/$1-placed/inputs.sha $(BUILD)/$1/synth/done
	rm -rf $(BUILD)/equivalence/$1-placed/in $(BUILD)/equivalence/$1-placed/report.json $(BUILD)/equivalence/$1-placed/eqcheck.log
	mkdir -p $(BUILD)/equivalence/$1-placed/in
	$$(call placed_netlist,$$(PLACED_DATABASE_$1),$(BUILD)/equivalence/$1-placed/in/netlist.v,$(BUILD)/equivalence/$1-placed/export.log) > /dev/null
	$$(call equivalence_steps,$1,$(BUILD)/equivalence/$1-placed,eqcheck_placed_job.yaml,scan_out)
	touch $$@

equivalence-$1: $(BUILD)/equivalence/$1/proved
equivalence-$1-placed: $(BUILD)/equivalence/$1-placed/proved
.PHONY: equivalence-$1 equivalence-$1-placed
endef
$(foreach level,$(PARTITIONS),$(eval $(call equivalence_rules,$(level))))
