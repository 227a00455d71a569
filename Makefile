# Dalat-CDR build: synthesis and placement of the lane partition and the top
#
# Every stage keeps a signature of its inputs' content in build/<level>/, and
# runs again only when that signature changes, so touching a file redoes nothing.

include tools/tools.mk

.PHONY: all synth-lane place-lane views-lane check-lane synth-top place-top check-top pictures clean FORCE \
        eq-lane check-logs-lane check-logs-top ci ci-tools ci-lock ci-bench-lane ci-bench-top ci-early-lane ci-early-top
.DELETE_ON_ERROR:

BUILD = build
LANE = $(BUILD)/cdr_lane
TOP = $(BUILD)/cdr_top
PICTURES = $(BUILD)/pictures

# default: as far as the RTL goes
all: $(if $(wildcard rtl/lane/cdr_lane.sv),place-lane check-lane) \
     $(if $(wildcard rtl/top/cdr_top.sv),place-top check-top)

# libraries and cells shared by synthesis and layout
VT_FLAVOURS = RVT LVT
LIB_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
             SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which placement swaps for SDFH
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the flow's placement steps, timing repair included
PLACE_STEPS = place place_repair_timing

LAYOUT_SETTINGS = ASAP7_USE_VT="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Writes the stage's signature: the content hashes of files $(1) and the words $(2).
# The file is replaced only when they differ, so make's dates follow content.
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# files and settings of one level's layout
flow_results = $(1)/flow/results/asap7/$(2)/base
layout_scripts = flow/$(1)/config.mk flow/scripts/scan_swap.tcl flow/scripts/place_report.tcl \
                 $(addprefix flow/scripts/,$(shell grep -o '[a-z_]*\.tcl' flow/$(1)/config.mk))

# ---------------------------------------------------------------------------
# lane

LANE_SOURCES = rtl/common/cdr_pkg.sv $(filter-out rtl/common/cdr_pkg.sv,$(wildcard rtl/common/*.sv)) \
               $(wildcard rtl/lane/*.sv)
LANE_SDC ?= constraints/cdr_lane.func.sdc
LANE_RESULTS = $(call flow_results,$(LANE),cdr_lane)

synth-lane: $(LANE)/synth/cdr_lane.v

$(LANE)/synth.sig: FORCE
	$(call signature,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl,$(SYNTHESIZE) $(SLOW_LIBS))

$(LANE)/synth/cdr_lane.v: $(LANE)/synth.sig
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(LANE_SOURCES)) > $(@D)/sources.f
	SYNTH_MACRO_LIBS="" $(SYNTHESIZE) cdr_lane $(@D)/sources.f $(LANE_SDC) $@ > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

place-lane: $(LANE)/cdr_lane.place.def

$(LANE)/place.sig: $(LANE)/synth/cdr_lane.v FORCE
	$(call signature,$< $(LANE_SDC) $(call layout_scripts,cdr_lane),$(LAYOUT_FLOW) $(LAYOUT_SETTINGS) $(PLACE_STEPS))

$(LANE)/cdr_lane.place.def: $(LANE)/place.sig
	rm -rf $(LANE)/flow
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/cdr_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE)/flow \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth/cdr_lane.v SDC_FILE=$(CURDIR)/$(LANE_SDC) \
	  $(LAYOUT_SETTINGS) $(PLACE_STEPS) > $(LANE)/place.log 2>&1 || { tail -30 $(LANE)/place.log; false; }
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE)/cdr_lane.place.odb
	cp $(LANE_RESULTS)/3_place.sdc $(LANE)/cdr_lane.place.sdc
	TIMING_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DB=$(LANE)/cdr_lane.place.odb \
	  PLACED_SDC=$(LANE)/cdr_lane.place.sdc PLACED_DEF=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/place_report.tcl > $(LANE)/place_timing.rpt 2>&1
	grep -E '^(wns|tns|worst|worst path)' $(LANE)/place_timing.rpt

# abstract and timing views of the placed lane, one corner a session
views-lane: $(LANE)/cdr_lane.lef $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib $(LANE)/cdr_lane_fast.lib

$(LANE)/cdr_lane.views.sdc: $(LANE)/cdr_lane.place.def
	grep -v set_driving_cell $(LANE)/cdr_lane.place.sdc > $@

$(LANE)/cdr_lane.lef $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib $(LANE)/cdr_lane_fast.lib &: $(LANE)/cdr_lane.views.sdc
	VIEW_CORNER=slow TIMING_LIBS="$(SLOW_LIBS)" PLACED_DB=$(LANE)/cdr_lane.place.odb VIEW_SDC=$< \
	  VIEW_LIB=$(LANE)/cdr_lane_slow.lib VIEW_LEF=$(LANE)/cdr_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/lane_views.tcl > $(LANE)/views_slow.log 2>&1
	VIEW_CORNER=fast TIMING_LIBS="$(FAST_LIBS)" PLACED_DB=$(LANE)/cdr_lane.place.odb VIEW_SDC=$< \
	  VIEW_LIB=$(LANE)/cdr_lane_fast.lib VIEW_LEF= PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/lane_views.tcl > $(LANE)/views_fast.log 2>&1
	VIEW_CORNER=typical TIMING_LIBS="$(TYPICAL_LIBS)" PLACED_DB=$(LANE)/cdr_lane.place.odb VIEW_SDC=$< \
	  VIEW_LIB=$(LANE)/cdr_lane_typical.lib VIEW_LEF= PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/lane_views.tcl > $(LANE)/views_typical.log 2>&1

check-lane: $(LANE)/cdr_lane.place.def
	CHECK_DESIGN=$(LANE)/cdr_lane.place.odb CHECK_CONFIG=flow/cdr_lane/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

check-logs-lane: $(LANE)/cdr_lane.place.def
	scripts/check_flow_logs.sh $(FLOW_LOG_FAULTS) $(LANE)/synth/synth.log $(LANE)/place.log

# placed netlist, and its copy against the RTL
LANE_EQ = $(LANE)/eq
LANE_SCAN_OUTPUTS = scan_out

$(LANE)/cdr_lane.place.v $(LANE_EQ)/inputs/cdr_lane.v &: $(LANE)/cdr_lane.place.def
	mkdir -p $(LANE_EQ)/inputs
	PLACED_DB=$(LANE)/cdr_lane.place.odb PLACED_NETLIST=$(LANE)/cdr_lane.place.v \
	  EQUIVALENCE_NETLIST=$(LANE_EQ)/inputs/cdr_lane.v REMOVED_PORTS="$(LANE_SCAN_OUTPUTS)" \
	  $(LAYOUT_SCRIPT) scripts/placed_netlist.tcl > $(LANE)/placed_netlist.log 2>&1 \
	  || { tail -20 $(LANE)/placed_netlist.log; false; }

eq-lane: $(LANE_EQ)/inputs/cdr_lane.v
	$(EQUIVALENCE_LANE)

# ---------------------------------------------------------------------------
# top, with the lane as a macro

TOP_SOURCES = rtl/common/cdr_pkg.sv $(filter-out rtl/common/cdr_pkg.sv,$(wildcard rtl/common/*.sv)) \
              $(wildcard rtl/top/*.sv)
TOP_SDC ?= constraints/cdr_top.func.sdc
TOP_RESULTS = $(call flow_results,$(TOP),cdr_top)

synth-top: $(TOP)/synth/cdr_top.v

$(TOP)/synth.sig: $(LANE)/cdr_lane_slow.lib FORCE
	$(call signature,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $< $(SRAM_LIB),$(SYNTHESIZE) $(SLOW_LIBS))

$(TOP)/synth/cdr_top.v: $(TOP)/synth.sig
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_SOURCES)) > $(@D)/sources.f
	SYNTH_MACRO_LIBS="$(LANE)/cdr_lane_slow.lib $(SRAM_LIB)" \
	  $(SYNTHESIZE) cdr_top $(@D)/sources.f $(TOP_SDC) $@ > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

place-top: $(TOP)/cdr_top.place.def

TOP_MACRO_VIEWS = LANE_LEF=$(CURDIR)/$(LANE)/cdr_lane.lef LANE_SLOW_LIB=$(CURDIR)/$(LANE)/cdr_lane_slow.lib \
                  LANE_FAST_LIB=$(CURDIR)/$(LANE)/cdr_lane_fast.lib

$(TOP)/place.sig: $(TOP)/synth/cdr_top.v FORCE
	$(call signature,$< $(TOP_SDC) $(LANE)/cdr_lane.lef $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_fast.lib \
	  $(call layout_scripts,cdr_top),$(LAYOUT_FLOW) $(LAYOUT_SETTINGS) $(PLACE_STEPS))

$(TOP)/cdr_top.place.def: $(TOP)/place.sig
	rm -rf $(TOP)/flow
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/cdr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP)/flow \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth/cdr_top.v SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  $(TOP_MACRO_VIEWS) $(LAYOUT_SETTINGS) $(PLACE_STEPS) > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; false; }
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP)/cdr_top.place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/cdr_top.place.sdc
	TIMING_LIBS="$(SLOW_LIBS) $(LANE)/cdr_lane_slow.lib $(SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_DB=$(TOP)/cdr_top.place.odb PLACED_SDC=$(TOP)/cdr_top.place.sdc PLACED_DEF=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/place_report.tcl > $(TOP)/place_timing.rpt 2>&1
	grep -E '^(wns|tns|worst|worst path)' $(TOP)/place_timing.rpt

check-top: $(TOP)/cdr_top.place.def
	CHECK_DESIGN=$(TOP)/cdr_top.place.odb CHECK_CONFIG=flow/cdr_top/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

check-logs-top: $(TOP)/cdr_top.place.def
	scripts/check_flow_logs.sh $(FLOW_LOG_FAULTS) $(TOP)/synth/synth.log $(TOP)/place.log

# ---------------------------------------------------------------------------
# continuous integration
#
# Every step runs even after one has failed, so that a single pass shows all
# failures, and make still exits with an error if any step failed.

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff

# Mutants are drawn over the whole RTL, the lanes' included, by the top's run,
# which tests the lane where it stands.
# The flow logs are held to their rules for the lane, the main partition. The
# top's placement serves its early check and its floorplan check.
CI_STEPS = ci-lock ci-bench-lane ci-bench-top \
           place-lane check-logs-lane eq-lane ci-early-lane \
           place-top ci-early-top \
           check-lane check-top

ci:
	$(MAKE) --no-print-directory -k $(CI_STEPS)

CI_TOOLS = $(REQUIRED_TOOLS) yosys $(SIGNOFF)

ci-tools:
	@absent=0; \
	for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "FAIL: $$tool is not installed"; absent=1; }; \
	done; \
	test -f $(FLOW_HOME)/Makefile || { echo "FAIL: no OpenROAD-flow-scripts in $(FLOW_HOME)"; absent=1; }; \
	exit $$absent

ci-lock:
	$(SIGNOFF) lock

ci-bench-lane:
	$(SIGNOFF) run signoff/cdr_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane

ci-bench-top:
	$(SIGNOFF) run signoff/cdr_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top

ci-early-lane: $(LANE)/cdr_lane.place.def
	$(SIGNOFF) run signoff/cdr_lane.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_lane_early

ci-early-top: $(TOP)/cdr_top.place.def
	$(SIGNOFF) run signoff/cdr_top.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_top_early

# ---------------------------------------------------------------------------
# pictures of the placed levels, drawn by OpenROAD from DEF

pictures: $(PICTURES)/cdr_lane_place.png $(if $(wildcard rtl/top/cdr_top.sv),$(PICTURES)/cdr_top_place.png)

$(PICTURES)/cdr_lane_place.png: $(LANE)/cdr_lane.place.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)" \
	  DEF=$< PICTURE=$@ openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_lane.log 2>&1

$(PICTURES)/cdr_top_place.png: $(TOP)/cdr_top.place.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(SRAM_LEF) $(LANE)/cdr_lane.lef" \
	  DEF=$< PICTURE=$@ openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_top.log 2>&1

clean:
	rm -rf $(LANE) $(TOP) $(PICTURES)
