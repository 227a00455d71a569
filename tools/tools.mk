# Tool paths and options, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# synthesis: gatesyn tools/synth.tcl TOP SOURCES.f CONSTRAINTS.sdc NETLIST.v,
# with the slow corner's cells and the macros' views in SYNTH_MACRO_LIBS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
# constraints may source the sign-off command's SDC procedures, which gatesyn reads only from named folders
SYNTH_SDC_DIR ?= /opt/signoff
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
             SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) $(GATESYN) tools/synth.tcl
# The top at high effort, which also builds at medium and keeps the better by
# the estimate. At medium the merged source of release 1.4 came out 132 um2
# larger than release 1.2's draw (full adders as majority and XNOR cells).
# The area goal keeps the top within its utilization with the clock gates in.
SYNTHESIZE_TOP = SYNTH_EFFORT=high SYNTH_GOAL=area $(SYNTHESIZE)

# elaboration alone: gatesyn lint parses and elaborates every top it is given,
# with the macros' simulation models read as trusted sources
ELABORATE = $(GATESYN) lint $(addprefix --ours ,$(wildcard tb/models/*.sv))

# layout: the flow runs the placer and router through OPENROAD_EXE
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
              OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_SCRIPT = $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# commands that CI needs
REQUIRED_TOOLS = $(GATESYN) $(LAYPNR) $(EQCHECK)

# flow log lines that fail CI
FLOW_LOG_FAULTS = tools/flow_log_faults.txt

include tools/eq.mk
include tools/lane_layout.mk
include tools/top_layout.mk
