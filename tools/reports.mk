# Sessions of the project's own reports and simulations, included by the Makefile

# a layout report runs as one laypnr session on four threads
REPORT_THREADS ?= 4
REPORT_SCRIPT = $(LAYPNR) -no_init -no_splash -threads $(REPORT_THREADS) -exit

# four-state simulation: poppy compiles and runs at once and exits 1 on $$error
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads $(REPORT_THREADS) --build-threads $(REPORT_THREADS)

# testbench at other package sizes, from the file list DIR/sources.f. The build
# step only elaborates, and the first run compiles the bench into DIR/cache for
# the later runs to reuse. A run takes one thread beside those that --threads
# gives it, so it is given one fewer than REPORT_THREADS.
BENCH_SIM_LIST = tb/cdr_tb.poppy.f
BENCH_SIM_THREADS = $(shell expr $(REPORT_THREADS) - 1 \| 1)
bench_sim_options = --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) --timescale 1ns/1ps \
  --cache $(1)/cache -f $(1)/sources.f --top cdr_tb
bench_build = $(POPPY) sim --lint-only $(bench_sim_options)
bench_sim = $(POPPY) sim $(bench_sim_options) --seed 1
