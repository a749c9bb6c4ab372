set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries
# The first Liberty sets the time unit, so the SRAMs (in ns) come last.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# register policy
# Registers keep their names and polarity, even where they are constant or
# equal from reset on, so that the sign-off rtl check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A black box reads as x in the runs that decide needed arms, which would give
# every choice of the top a consensus term, the reset bypass of test_mode too.
if {$::env(SYNTH_BLACKBOXES) eq ""} {
    set_design_rules -needed_arms
}

set_thread_count $::env(SYNTH_THREADS)

# design
set source [open $::env(SYNTH_FILE_LIST)]
set files [split [string trim [read $source]] "\n"]
close $source
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files
set_reset_inputs $::env(SYNTH_RESETS)
link_design $top

# always-enabled clock gates would otherwise be folded away
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival once the tree is built, so
# the tree's latency cancels at the ports. Zero latency models that here.
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v
write_register_record -flat $out/registers.tsv

# reports
report_results > $out/results.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -unconstrained -path_count 5 > $out/unconstrained.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
