SYNTH_THREADS ?= 4
SYNTH_CORES ?= 11-14
SYNTH_EFFORT ?= high
EQUIV_THREADS ?= 4
EQUIV_CORES ?= 11-14
EQUIV_BUDGET_S ?= 1500
EQUIV_LIBERTY = $(SLOW_LIBERTY) $(MACRO_LIBERTY)

# tool versions count among the inputs of each stage
SYNTH_WORDS = $(shell gatesyn --version)
EQUIV_WORDS = $(shell gatesyn --version; eqcheck --version)

# $(call synthesize,LEVEL,FOLDER,FILE_LIST,BLACKBOXES,RESETS)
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
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	taskset -c $(SYNTH_CORES) gatesyn --run-record $2/run.json tools/synth.tcl

# $(call equivalence_reference,LEVEL,FILE_LIST,FOLDER)
equivalence_reference = \
	gatesyn ref --top $1 $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
		--findings $3/in/ref.findings -o $3/in/ref.v -f $2

# $(call equivalence_job,LEVEL,FOLDER)
equivalence_job = \
	sed -e 's|@TOP@|$1|g' \
	    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBERTY),"$(lib)"))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    tools/eqcheck_job.yaml > $2/job.yaml

# $(call equivalence,FOLDER)
equivalence = \
	(cd $$(realpath $1) && taskset -c $(EQUIV_CORES) eqcheck --config job.yaml)
