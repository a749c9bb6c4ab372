# layout runs, pinned so that two can go side by side
PNR_CPUS ?= 5-8
PNR_THREADS ?= 4
layout_run = taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_splash -log $(1) -exit $(2)

# pictures come from the open tool, which reads the placed DEF
picture_run = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -log $(1) -exit $(2)

# the tool's version counts among the inputs of each layout stage
LAYOUT_WORDS = $(shell laypnr -version)
