# simulation of the project's own checks
# Flop outputs of the zero-delay library carry 1 ps, and path delays are
# off there. Runs with delays take the SDF's late values.
CHECK_SIM_RUN = $(SIM) sim --threads $(CHECK_THREADS)
sim_top = --top $(1)
sim_define = -D$(1)
sim_incdir = +incdir+$(1)
sim_seed = --seed $(1)
SIM_NO_DELAYS := -nospecify
sim_sdf = -sdf max:$(1)=$(2)
sim_timing_report = -tchk_report $(1)

# timing, parasitics and SDF of the project's own checks
CHECK_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# the simulator's timing-check report: its columns, and the log's summary
# line with the counts of violations and instances
SIM_TIMING_COLUMNS := t instance cell check t_ref t_event limit short_by
SIM_TIMING_SUMMARY := ^\[tchk\] timing checks .*: ([0-9]+) violation\(s\) on ([0-9]+) instance\(s\)

# the top bench in the simulator's Verilator form, built as sign-off builds
# it, and its program
BENCH_BUILD_RUN = $(SIM) verilate --binary --timing -Wno-fatal -j $(CHECK_THREADS)
bench_build_dir = --Mdir $(1)
bench_program = $(1)/V$(2)

# how the simulator's programs begin a line that reports an error
SIM_ERROR_PREFIXES := %Error %Fatal
