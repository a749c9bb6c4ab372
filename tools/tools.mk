SYNTH_THREADS ?= 4
SYNTH_CORES ?= 11-14
SYNTH_EFFORT ?= high
EQUIV_THREADS ?= 4
EQUIV_CORES ?= 11-14
EQUIV_BUDGET_S ?= 1500
EXPORT_CORES ?= 11-14

# placement may give flops another Vt, so the checker reads every sequential library
EQUIV_LIBERTY = $(SLOW_LIBERTY) $(MACRO_LIBERTY) \
	$(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# tool versions count among the inputs of each stage
SYNTH_WORDS = $(shell gatesyn --version) effort $(SYNTH_EFFORT)
EQUIV_WORDS = $(shell gatesyn --version; eqcheck --version)

# $(call synthesize,LEVEL,FOLDER,FILE_LIST,BLACKBOXES,RESETS,DONT_USE)
synthesize = \
	SYNTH_TOP=$1 \
	SYNTH_OUT=$2 \
	SYNTH_FILE_LIST=$3 \
	SYNTH_BLACKBOXES="$4" \
	SYNTH_RESETS="$5" \
	SYNTH_SDC=constraints/$1.func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
	SYNTH_LEF="$(KIT_LEF)" \
	SYNTH_DONT_USE="$6" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	taskset -c $(SYNTH_CORES) gatesyn --run-record $2/run.json tools/synth.tcl

# $(call equivalence_reference,LEVEL,FILE_LIST,FOLDER[,REMOVED_PORTS[,BLACKBOXES]])
equivalence_reference = \
	gatesyn ref --top $1 $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
		$(foreach port,$4,--remove-port $(port)) \
		$(foreach box,$5,--blackbox $(box)) \
		--findings $3/in/ref.findings -o $3/in/ref.v -f $2

# $(call placed_netlist,DATABASE,NETLIST,LOG)
placed_netlist = \
	DATABASE=$1 NETLIST=$2 taskset -c $(EXPORT_CORES) laypnr -threads 1 -no_splash -log $3 -exit tests/flow/placed_netlist.tcl

# $(call equivalence_job,LEVEL,FOLDER,TEMPLATE)
equivalence_job = \
	sed -e 's|@TOP@|$1|g' \
	    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBERTY),"$(lib)"))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    tools/$3 > $2/job.yaml

# $(call equivalence,FOLDER)
equivalence = \
	(cd $$(realpath $1) && taskset -c $(EQUIV_CORES) eqcheck --config job.yaml)
