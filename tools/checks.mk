CHECK_CORES ?= 0,9
CHECK_THREADS ?= 2

# $(call four_state_sim,FILE_LIST,TOP,LOG)
four_state_sim = \
	taskset -c $(CHECK_CORES) poppy sim -f $1 --top $2 --seed 1 > $3 2>&1
