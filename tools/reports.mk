# Sessions of the project's own reports and simulations, included by the Makefile

# a layout report runs as one laypnr session on four threads
REPORT_THREADS ?= 4
REPORT_SCRIPT = $(LAYPNR) -no_init -no_splash -threads $(REPORT_THREADS) -exit

# four-state simulation: poppy compiles and runs at once and exits 1 on $$error
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads $(REPORT_THREADS) --build-threads $(REPORT_THREADS)
