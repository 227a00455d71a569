# Dalat-CDR build: the lane partition to GDS and hand-off views, and the top to GDS
#
# Every stage keeps a signature of its inputs' content in build/<level>/, and
# runs again only when that signature changes, so touching a file redoes nothing.

include tools/tools.mk

.PHONY: all synth-lane place-lane route-lane views-lane handoff handoff-lane handoff-top check-lane check-lane-final synth-top place-top check-top \
        grt-top route-top check-top-final pictures clean FORCE \
        eq-lane check-logs-lane check-logs-top ci ci-tools ci-lock ci-bench-lane ci-bench-top ci-early-lane ci-early-top
.DELETE_ON_ERROR:

BUILD = build
LANE = $(BUILD)/cdr_lane
TOP = $(BUILD)/cdr_top
PICTURES = $(BUILD)/pictures

# default: as far as the RTL goes
all: $(if $(wildcard rtl/lane/cdr_lane.sv),place-lane check-lane handoff-lane) \
     $(if $(wildcard rtl/top/cdr_top.sv),place-top check-top route-top check-top-final) \
     $(if $(wildcard rtl/lane/cdr_lane.sv),check-lane-final)

# libraries and cells shared by synthesis and layout
# Synthesis maps to RVT and LVT. A layout built for the 1.2 GHz grade may also
# take SLVT, which the timing repairs use where a path of the grade needs it
# (the specification's speed-grade section), and its reports read all three.
VT_FLAVOURS = RVT LVT$(if $(filter 1200,$(LAYOUT_GRADE)), SLVT)
SYNTH_VT_FLAVOURS = RVT LVT
LIB_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
             SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,$(or $(2),$(VT_FLAVOURS)),$(foreach group,$(LIB_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
SLOW_LIBS = $(call corner_libs,SS)
SYNTH_SLOW_LIBS = $(call corner_libs,SS,$(SYNTH_VT_FLAVOURS))
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which placement swaps for SDFH
# Registers, latches and clock gates are never SLVT: a faster launch flop
# costs hold (design review R15-3), and the gates set the SRAM clock lead.
SLVT_DONT_USE = DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ASYNC*_ASAP7_75t_SL
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(SLVT_DONT_USE)

# the flow's placement steps, timing repair included
PLACE_STEPS = place place_repair_timing

LAYOUT_SETTINGS = ASAP7_USE_VT="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Writes the stage's signature: the content hashes of files $(1) and the words $(2).
# The file is replaced only when they differ, so make's dates follow content.
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; echo 'grade $(CDR_GRADE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# From the clock tree on, both levels may use the kit's delay cells (HB*),
# which the general bar on *xp* cells excludes. At the top the PHY inputs need
# about 50 ps of hold delay at the fast corner ahead of each lane's pin, which
# plain buffers gave as 5,500 cells that the 4 um south strip could not route.
# In the lane, hold repair with plain buffers took 72 um2 (851 cells), and the
# delay cells give the same delay in less, which the spares need.
ROUTE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                 O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* $(SLVT_DONT_USE)

# files and settings of one level's layout
flow_results = $(1)/flow/results/asap7/$(2)/base
layout_scripts = flow/$(1)/config.mk flow/scripts/scan_swap.tcl flow/scripts/place_report.tcl flow/scripts/gate_copies.tcl \
                 $(addprefix flow/scripts/,$(shell grep -o '[a-z_]*\.tcl' flow/$(1)/config.mk))

# ---------------------------------------------------------------------------
# speed grades
#
# One layout serves two grades: the mission's 1.125 GHz (base) and 1.2 GHz
# (1200). Each mode's constraint file holds both and takes CDR_GRADE; the
# layout is built against LAYOUT_GRADE. The grade's design descriptions are
# generated from the base ones with only the clock periods changed.
GRADES = base 1200
LAYOUT_GRADE ?= base
export CDR_GRADE = $(LAYOUT_GRADE)
# a grade's suffix in file and level names
grade_suffix = $(if $(filter base,$(1)),,_$(1))
GRADE_CLOCKS = --clock clk_core=0.8333 --clock 'rclk*=0.8467'
GRADE_DESIGNS = design.json:designs/cdr_top_1200.json designs/cdr_lane.json:designs/cdr_lane_1200.json

.PHONY: grade-designs check-grade-designs
grade-designs:
	$(foreach pair,$(GRADE_DESIGNS),python3 scripts/grade_design.py --design $(word 1,$(subst :, ,$(pair))) \
	  $(GRADE_CLOCKS) --out $(word 2,$(subst :, ,$(pair))) &&) true

check-grade-designs:
	$(foreach pair,$(GRADE_DESIGNS),python3 scripts/grade_design.py --check --design $(word 1,$(subst :, ,$(pair))) \
	  $(GRADE_CLOCKS) --out $(word 2,$(subst :, ,$(pair))) &&) true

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

# clock trees, routing, fill and GDS, from the repaired placement
route-lane: $(LANE)/cdr_lane.final.def

LANE_ROUTE_STAGES = do-cts do-route do-finish do-gds
LANE_ROUTE_SCRIPTS = flow/scripts/lane_final_report.tcl flow/scripts/lane_clock_report.tcl

$(LANE)/route.sig: $(LANE)/cdr_lane.place.def FORCE
	$(call signature,$(LANE)/cdr_lane.place.odb $(LANE_SDC) $(call layout_scripts,cdr_lane) $(LANE_ROUTE_SCRIPTS),$(LAYOUT_FLOW) $(LAYOUT_SETTINGS) $(ROUTE_DONT_USE) $(LANE_TOOL_SETTINGS) $(LANE_ROUTE_STAGES))

$(LANE)/cdr_lane.final.def: $(LANE)/route.sig
	cp $(LANE)/cdr_lane.place.odb $(LANE_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/cdr_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE)/flow \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth/cdr_lane.v SDC_FILE=$(CURDIR)/$(LANE_SDC) \
	  LANE_CONSTRAINTS=$(CURDIR)/$(LANE_SDC) $(LAYOUT_SETTINGS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" $(LANE_TOOL_SETTINGS) \
	  $(LANE_ROUTE_STAGES) > $(LANE)/route.log 2>&1 || { tail -30 $(LANE)/route.log; false; }
	cp $(LANE_RESULTS)/6_final.odb $(LANE)/cdr_lane.final.odb
	cp $(LANE_RESULTS)/6_final.v $(LANE)/cdr_lane.final.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE)/cdr_lane.final.spef
	cp $(LANE_RESULTS)/6_final.sdc $(LANE)/cdr_lane.final.sdc
	cp $(LANE_RESULTS)/6_final.gds $(LANE)/cdr_lane.gds
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FINAL_DB=$(LANE)/cdr_lane.final.odb \
	  FINAL_SDC=$(LANE_SDC) FINAL_SPEF=$(LANE)/cdr_lane.final.spef FLOW_CONFIG=flow/cdr_lane/config.mk \
	  $(LAYOUT_SCRIPT) flow/scripts/lane_final_report.tcl > $(LANE)/final_timing.rpt 2>&1 \
	  || { tail -20 $(LANE)/final_timing.rpt; false; }
	grep -E '^(corner|clock |ok|FAIL)' $(LANE)/final_timing.rpt
	cp $(LANE_RESULTS)/6_final.def $@

# abstract and timing views of the routed lane, one corner a session, from
# constraints without the driving cells, whose delay would go into every arc.
# The Liberty views follow the grade's constraints (the setup uncertainty goes
# into the lane's setup arcs), so each grade has its own.
lane_lib = $(LANE)/cdr_lane$(call grade_suffix,$(2))_$(1).lib
LANE_VIEW_LIBS = $(foreach grade,$(GRADES),$(foreach corner,slow typical fast,$(call lane_lib,$(corner),$(grade))))
LANE_SLOW_LIB = $(call lane_lib,slow,$(LAYOUT_GRADE))
LANE_FAST_LIB = $(call lane_lib,fast,$(LAYOUT_GRADE))
LANE_TYPICAL_LIB = $(call lane_lib,typical,$(LAYOUT_GRADE))
views-lane: $(LANE)/cdr_lane.lef $(LANE_VIEW_LIBS)

$(LANE)/cdr_lane.views.sdc: $(LANE)/cdr_lane.final.def
	grep -v set_driving_cell $(LANE_SDC) > $@

lane_view = CDR_GRADE=$(4) VIEW_CORNER=$(1) TIMING_LIBS="$(2)" FINAL_DB=$(LANE)/cdr_lane.final.odb VIEW_SDC=$(LANE)/cdr_lane.views.sdc \
  FINAL_SPEF=$(LANE)/cdr_lane.final.spef VIEW_LIB=$(call lane_lib,$(1),$(4)) VIEW_LEF=$(3) \
  $(LAYOUT_SCRIPT) flow/scripts/lane_views.tcl > $(LANE)/views_$(1)_$(4).log 2>&1 || { tail -20 $(LANE)/views_$(1)_$(4).log; false; }

$(LANE)/cdr_lane.lef $(LANE_VIEW_LIBS) &: $(LANE)/cdr_lane.views.sdc
	$(call lane_view,slow,$(SLOW_LIBS),$(LANE)/cdr_lane.lef,base)
	$(foreach grade,$(GRADES),$(call lane_view,slow,$(SLOW_LIBS),,$(grade)) && $(call lane_view,fast,$(FAST_LIBS),,$(grade)) \
	  && $(call lane_view,typical,$(TYPICAL_LIBS),,$(grade)) &&) true

# everything the chip's integration takes, made afresh in build/LEVEL/handoff:
# GDS, abstract, Liberty at three corners, netlist, parasitics at both corners,
# and each mode's constraints at both corners, standing alone
HANDOFF_MODES = func shift
LANE_HANDOFF = $(LANE)/handoff

# a level's folder and one mode's constraints: the top's can be the ECO's
TOP_SDC_DIR ?= constraints
level_dir = $(if $(filter cdr_top,$(1)),$(TOP),$(BUILD)/$(1))
level_sdc = $(if $(filter cdr_top,$(1)),$(TOP_SDC_DIR),constraints)/$(1).$(2).sdc

# Sign-off's timer writes the SDC files, since only it has the switch for
# preset and clear arcs that the top's functional constraints set.
TIMER ?= sta
TIMER_SCRIPT = $(TIMER) -no_init -exit

# one mode's constraints at one corner and grade: level, libraries, mode,
# corner, folder, grade; the base grade's files keep the level's name
handoff_sdc = CDR_GRADE=$(6) SDC_NAME=$(1)$(call grade_suffix,$(6)) SDC_LIBS="$(2)" SDC_NAME_TOP=$(1) \
  SDC_NETLIST=$(call level_dir,$(1))/$(1).final.v \
  SDC_SPEF=$(call level_dir,$(1))/$(1).final.spef SDC_MODE=$(call level_sdc,$(1),$(3)) SDC_MODE_NAME=$(3) SDC_CORNER=$(4) \
  SDC_OUT=$(5)/$(1)$(call grade_suffix,$(6)).$(3).$(4).sdc $(TIMER_SCRIPT) flow/scripts/handoff_sdc.tcl \
  > $(call level_dir,$(1))/handoff_logs/$(3)_$(4)_$(6).log 2>&1 \
  || { tail -5 $(call level_dir,$(1))/handoff_logs/$(3)_$(4)_$(6).log; false; }

# The kit has one set of extraction rules, so the slow and fast parasitics are
# the same extraction under the two corners' names.
handoff_spef = cp $(call level_dir,$(1))/$(1).final.spef $(2)/$(1).slow.spef \
  && cp $(call level_dir,$(1))/$(1).final.spef $(2)/$(1).fast.spef

handoff: handoff-lane handoff-top

handoff-lane: views-lane
	rm -rf $(LANE_HANDOFF) $(LANE)/handoff_logs
	mkdir -p $(LANE_HANDOFF) $(LANE)/handoff_logs
	cp $(LANE)/cdr_lane.gds $(LANE)/cdr_lane.lef $(LANE_VIEW_LIBS) $(LANE_HANDOFF)/
	cp $(LANE)/cdr_lane.final.v $(LANE_HANDOFF)/cdr_lane.v
	$(call handoff_spef,cdr_lane,$(LANE_HANDOFF))
	@for mode in $(HANDOFF_MODES); do \
	  $(foreach grade,$(GRADES),$(call handoff_sdc,cdr_lane,$(SLOW_LIBS),$${mode},slow,$(LANE_HANDOFF),$(grade)) || exit 1; \
	  $(call handoff_sdc,cdr_lane,$(FAST_LIBS),$${mode},fast,$(LANE_HANDOFF),$(grade)) || exit 1;) \
	done
	ls -l $(LANE_HANDOFF)

# the routed lane against its floorplan, scan and clock targets
check-lane-final: $(LANE)/cdr_lane.final.def
	CHECK_DESIGN=$(LANE)/cdr_lane.final.odb CHECK_CONFIG=flow/cdr_lane/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	$(call spare_report,$(LANE)/cdr_lane.final.odb,$(LANE_SPARE_PLAN),$(LANE)/spares_final.txt)
	! grep '^FAIL' $(LANE)/final_timing.rpt

# the spare cells of a level against its plan: database, plan, report
LANE_SPARE_PLAN = flow/scripts/lane_spare_plan.tcl
TOP_SPARE_PLAN = flow/scripts/top_spare_plan.tcl
spare_report = SPARE_DB=$(1) SPARE_PLAN=$(2) REPORT_OUT=$(3) $(LAYOUT_SCRIPT) scripts/spare_report.tcl > $(basename $(3)).log 2>&1 \
  || { grep -h FAIL $(basename $(3)).log | tee -a $(3); echo "FAIL: spare report ($(basename $(3)).log)"; false; }

check-lane: $(LANE)/cdr_lane.place.def
	CHECK_DESIGN=$(LANE)/cdr_lane.place.odb CHECK_CONFIG=flow/cdr_lane/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	$(call spare_report,$(LANE)/cdr_lane.place.odb,$(LANE_SPARE_PLAN),$(LANE)/spares_place.txt)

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

$(TOP)/synth.sig: $(LANE_SLOW_LIB) FORCE
	$(call signature,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $< $(SRAM_LIB),$(SYNTHESIZE_TOP) $(SLOW_LIBS))

$(TOP)/synth/cdr_top.v: $(TOP)/synth.sig
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_SOURCES)) > $(@D)/sources.f
	SYNTH_MACRO_LIBS="$(LANE_SLOW_LIB) $(SRAM_LIB)" \
	  $(SYNTHESIZE_TOP) cdr_top $(@D)/sources.f $(TOP_SDC) $@ > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

place-top: $(TOP)/cdr_top.place.def

TOP_MACRO_VIEWS = LANE_LEF=$(CURDIR)/$(LANE)/cdr_lane.lef LANE_SLOW_LIB=$(CURDIR)/$(LANE_SLOW_LIB) \
                  LANE_FAST_LIB=$(CURDIR)/$(LANE_FAST_LIB)

$(TOP)/place.sig: $(TOP)/synth/cdr_top.v FORCE
	$(call signature,$< $(TOP_SDC) $(LANE)/cdr_lane.lef $(LANE_SLOW_LIB) $(LANE_FAST_LIB) \
	  $(call layout_scripts,cdr_top) $(TOP_PLACE_SETTINGS),$(LAYOUT_FLOW) $(LAYOUT_SETTINGS) $(TOP_PLACE_TOOL_SETTINGS) $(PLACE_STEPS))

$(TOP)/cdr_top.place.def: $(TOP)/place.sig
	rm -rf $(TOP)/flow
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/cdr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP)/flow \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth/cdr_top.v SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  $(TOP_MACRO_VIEWS) $(LAYOUT_SETTINGS) $(TOP_PLACE_TOOL_SETTINGS) $(PLACE_STEPS) > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; false; }
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP)/cdr_top.place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/cdr_top.place.sdc
	TIMING_LIBS="$(SLOW_LIBS) $(LANE_SLOW_LIB) $(SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_DB=$(TOP)/cdr_top.place.odb PLACED_SDC=$(TOP)/cdr_top.place.sdc PLACED_DEF=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/place_report.tcl > $(TOP)/place_timing.rpt 2>&1
	grep -E '^(wns|tns|worst|worst path)' $(TOP)/place_timing.rpt

check-top: $(TOP)/cdr_top.place.def
	CHECK_DESIGN=$(TOP)/cdr_top.place.odb CHECK_CONFIG=flow/cdr_top/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	$(call spare_report,$(TOP)/cdr_top.place.odb,$(TOP_SPARE_PLAN),$(TOP)/spares_place.txt)

# clock trees and global route, from the repaired placement, with the
# congestion at the notch edge and above the lanes
grt-top: $(TOP)/cdr_top.grt.odb

TOP_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/cdr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP)/flow \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth/cdr_top.v SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  TOP_CONSTRAINTS=$(CURDIR)/$(TOP_SDC) LANE_GDS=$(CURDIR)/$(LANE)/cdr_lane.gds \
  $(TOP_MACRO_VIEWS) $(LAYOUT_SETTINGS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" $(TOP_TOOL_SETTINGS)
TOP_ROUTE_SCRIPTS = flow/scripts/top_final_report.tcl flow/scripts/top_clock_sinks.tcl

$(TOP)/grt.sig: $(TOP)/cdr_top.place.def FORCE
	$(call signature,$(TOP)/cdr_top.place.odb $(TOP_SDC) $(LANE)/cdr_lane.lef $(LANE_SLOW_LIB) \
	  $(LANE_FAST_LIB) $(call layout_scripts,cdr_top) $(TOP_ROUTE_SCRIPTS) $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_SETTINGS),$(TOP_LAYOUT) do-cts do-grt)

$(TOP)/cdr_top.grt.odb: $(TOP)/grt.sig
	cp $(TOP)/cdr_top.place.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_LAYOUT) do-cts do-grt > $(TOP)/grt.log 2>&1 || { tail -30 $(TOP)/grt.log; false; }
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	grep -E '^(Scan stitch|Top clock trunk|SRAM clocks|Lane branch|clk_core slow: top|clk_core fast: top|congestion)' $(TOP)/grt.log

# detailed routing to M7 and fill cells
TOP_ROUTE_STAGES = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/route.sig: $(TOP)/cdr_top.grt.odb FORCE
	$(call signature,$<,$(TOP_LAYOUT) $(TOP_ROUTE_STAGES))

$(TOP)/cdr_top.route.odb: $(TOP)/route.sig
	cp $(TOP)/cdr_top.grt.odb $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_LAYOUT) $(TOP_ROUTE_STAGES) > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; false; }
	cp $(TOP_RESULTS)/5_route.odb $@

# ECO on the routed database: the electrical misses that routing left
TOP_ECO = $(TOP)/eco
TOP_FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(subst VT,,$(vt))))

# PHY input delay cells go while their pin keeps this much hold at FF (ps).
# The lane view's hold at those pins counts from the PHY port's edge, and flat
# timing, which counts from the lanes' registers, shows about 110 ps more, so
# 3 ps is kept. At 6 the flat design missed setup at SS by 2.5 ps on those
# inputs (run 16), behind the lane's own hold delay.
TOP_PHY_HOLD_KEEP = 3

# the bound on the top's nets over the lanes and SRAMs, as the flow takes it
BLOCK_NET_SLEW = $(shell sed -n 's/^export TOP_BLOCK_NET_SLEW = //p' flow/cdr_top/config.mk)
BLOCK_NET_RUN = $(shell sed -n 's/^export TOP_BLOCK_NET_RUN = //p' flow/cdr_top/config.mk)

# slew kept in hand when the ECO repairs the nets over the blocks (%)
# At 10% one net read 114 ps after the later rounds had routed it again over
# an SRAM.
TOP_ECO_BLOCK_NET_MARGIN = 30

$(TOP)/eco.sig: $(TOP)/cdr_top.route.odb FORCE
	$(call signature,$< $(TOP_SDC) flow/scripts/top_eco.tcl flow/scripts/top_phy_hold_trim.tcl flow/scripts/top_block_net_repair.tcl $(TOP_ECO_SETTINGS),$(LAYOUT_SCRIPT) $(SLOW_LIBS) $(FAST_LIBS) $(TOP_PHY_HOLD_KEEP) $(BLOCK_NET_SLEW) $(BLOCK_NET_RUN) $(TOP_ECO_BLOCK_NET_MARGIN))

$(TOP)/cdr_top.eco.odb: $(TOP)/eco.sig
	mkdir -p $(TOP_ECO)
	SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" ROUTED_DB=$(TOP)/cdr_top.route.odb ECO_SDC=$(TOP_SDC) \
	  ECO_DIR=$(TOP_ECO) ECO_DB=$@ ECO_SETTINGS_TCL=$(CURDIR)/$(TOP_ECO_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FILL_CELLS="$(TOP_FILL_CELLS)" PHY_HOLD_KEEP=$(TOP_PHY_HOLD_KEEP) \
	  BLOCK_NET_SLEW=$(BLOCK_NET_SLEW) BLOCK_NET_RUN=$(BLOCK_NET_RUN) BLOCK_NET_MARGIN=$(TOP_ECO_BLOCK_NET_MARGIN) \
	  $(LAYOUT_SCRIPT) flow/scripts/top_eco.tcl > $(TOP_ECO)/eco.log 2>&1 || { tail -30 $(TOP_ECO)/eco.log; false; }
	grep -E '^ECO' $(TOP_ECO)/eco.log

# extraction, final report and the GDS with the lanes', from the ECO's database
route-top: $(TOP)/cdr_top.final.def

TOP_FINISH_STAGES = do-finish do-gds

$(TOP)/finish.sig: $(TOP)/cdr_top.eco.odb FORCE
	$(call signature,$< $(LANE)/cdr_lane.gds,$(TOP_LAYOUT) $(TOP_FINISH_STAGES))

# The route stage's constraints are the global route's, and are restored
# here since a global route run again can leave the route stage's results out.
$(TOP)/cdr_top.final.def: $(TOP)/finish.sig
	cp $(TOP)/cdr_top.eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_LAYOUT) $(TOP_FINISH_STAGES) > $(TOP)/finish.log 2>&1 || { tail -30 $(TOP)/finish.log; false; }
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/cdr_top.final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP)/cdr_top.final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/cdr_top.final.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/cdr_top.final.sdc
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/cdr_top.gds
	SLOW_LIBS="$(SLOW_LIBS) $(LANE_SLOW_LIB) $(SRAM_LIB)" FAST_LIBS="$(FAST_LIBS) $(LANE_FAST_LIB) $(SRAM_LIB)" \
	  LANE_SLOW_LIB=$(LANE_SLOW_LIB) LANE_FAST_LIB=$(LANE_FAST_LIB) FINAL_DB=$(TOP)/cdr_top.final.odb \
	  FINAL_SDC=$(TOP_SDC) FINAL_SPEF=$(TOP)/cdr_top.final.spef DRC_REPORT=$(TOP_ECO)/eco_drc.rpt \
	  $(LAYOUT_SCRIPT) flow/scripts/top_final_report.tcl > $(TOP)/final_timing.rpt 2>&1 \
	  || { tail -20 $(TOP)/final_timing.rpt; false; }
	grep -E '^(corner|clk_core|ok|FAIL|router)' $(TOP)/final_timing.rpt
	cp $(TOP_RESULTS)/6_final.def $@

# the routed top against its floorplan, scan and clock targets
check-top-final: $(TOP)/cdr_top.final.def
	CHECK_DESIGN=$(TOP)/cdr_top.final.odb CHECK_CONFIG=flow/cdr_top/config.mk \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	$(call spare_report,$(TOP)/cdr_top.final.odb,$(TOP_SPARE_PLAN),$(TOP)/spares_final.txt)
	! grep '^FAIL' $(TOP)/final_timing.rpt

check-logs-top: $(TOP)/cdr_top.place.def
	scripts/check_flow_logs.sh $(FLOW_LOG_FAULTS) $(TOP)/synth/synth.log $(TOP)/place.log

# the routed netlist, and its copy against the RTL
TOP_EQ = $(TOP)/eq
TOP_SCAN_OUTPUTS = scan_out
TOP_EQ_LIBS = $(SLOW_LIBS) $(LANE_SLOW_LIB) $(SRAM_LIB)

.PHONY: eq-top

$(TOP_EQ)/inputs/cdr_top.v: $(TOP)/cdr_top.final.def
	mkdir -p $(@D)
	FOLD_GATE_COPIES=1 PLACED_DB=$(TOP)/cdr_top.final.odb PLACED_NETLIST=$(TOP_EQ)/cdr_top.final.v \
	  EQUIVALENCE_NETLIST=$@ REMOVED_PORTS="$(TOP_SCAN_OUTPUTS)" \
	  $(LAYOUT_SCRIPT) scripts/placed_netlist.tcl > $(TOP_EQ)/netlist.log 2>&1 \
	  || { tail -20 $(TOP_EQ)/netlist.log; false; }

eq-top: $(TOP_EQ)/inputs/cdr_top.v $(TOP)/synth/cdr_top.v
	$(EQUIVALENCE_TOP)

# the top's hand-off: its own views, beside the lane's, and a GDS and netlist
# that hold the lanes. The abstract's obstructions follow the L of the die and
# leave the notch and the layers above the top free.
TOP_HANDOFF = $(TOP)/handoff
TOP_TYPICAL_LIBS = $(TYPICAL_LIBS) $(LANE_TYPICAL_LIB) $(SRAM_LIB)
TOP_TOP_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/cdr_top/config.mk)

$(TOP)/cdr_top.views.sdc: $(TOP)/cdr_top.final.def
	grep -v set_driving_cell $(TOP_SDC) > $@

# the top's libraries at a corner and grade, with the lanes' views of that grade
top_libs = $($(1)_LIBS) $(call lane_lib,$(if $(filter TYPICAL,$(1)),typical,$(if $(filter FAST,$(1)),fast,slow)),$(2)) $(SRAM_LIB)

# one timing view: corner, libraries, abstract to write or nothing, grade
top_view = CDR_GRADE=$(4) VIEW_LIBS="$(2)" VIEW_DB=$(TOP)/cdr_top.final.odb VIEW_SDC=$(TOP)/cdr_top.views.sdc \
  VIEW_SPEF=$(TOP)/cdr_top.final.spef VIEW_LIBRARY=cdr_top$(call grade_suffix,$(4))_$(1) \
  VIEW_LIB=$(TOP_HANDOFF)/cdr_top$(call grade_suffix,$(4))_$(1).lib VIEW_LEF=$(3) \
  $(LAYOUT_SCRIPT) flow/scripts/handoff_views.tcl > $(TOP)/handoff_logs/views_$(1)_$(4).log 2>&1 \
  || { tail -20 $(TOP)/handoff_logs/views_$(1)_$(4).log; false; }

handoff-top: $(TOP)/cdr_top.views.sdc
	$(MAKE) --no-print-directory top-handoff-files

# the top's hand-off files from the routed top in $(TOP), with nothing rebuilt
top-handoff-files:
	rm -rf $(TOP_HANDOFF) $(TOP)/handoff_logs
	mkdir -p $(TOP_HANDOFF) $(TOP)/handoff_logs
	python3 flow/scripts/handoff_gds.py --gds $(TOP)/cdr_top.gds --top cdr_top --block cdr_lane --copies 4
	cp $(TOP)/cdr_top.gds $(TOP_HANDOFF)/
	$(call top_view,slow,$(call top_libs,SLOW,base),$(TOP)/handoff_logs/cdr_top.tool.lef,base)
	python3 flow/scripts/handoff_lef.py --lef $(TOP)/handoff_logs/cdr_top.tool.lef --def $(TOP)/cdr_top.final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --top-layer $(TOP_TOP_LAYER) --out $(TOP_HANDOFF)/cdr_top.lef
	$(foreach grade,$(GRADES),$(if $(filter base,$(grade)),,$(call top_view,slow,$(call top_libs,SLOW,$(grade)),,$(grade)) &&) \
	  $(call top_view,fast,$(call top_libs,FAST,$(grade)),,$(grade)) \
	  && $(call top_view,typical,$(call top_libs,TYPICAL,$(grade)),,$(grade)) &&) true
	cat $(LANE)/cdr_lane.final.v $(TOP)/cdr_top.final.v > $(TOP_HANDOFF)/cdr_top.v
	$(call handoff_spef,cdr_top,$(TOP_HANDOFF))
	@for mode in $(HANDOFF_MODES); do \
	  $(foreach grade,$(GRADES),$(call handoff_sdc,cdr_top,$(call top_libs,SLOW,$(grade)),$${mode},slow,$(TOP_HANDOFF),$(grade)) || exit 1; \
	  $(call handoff_sdc,cdr_top,$(call top_libs,FAST,$(grade)),$${mode},fast,$(TOP_HANDOFF),$(grade)) || exit 1;) \
	done
	@$(foreach grade,$(SIGNOFF_GRADES),$(foreach corner,SLOW FAST,\
	  $(call clear_arc_check,$(call top_libs,$(corner),$(grade)),$(TOP_HANDOFF)/cdr_top$(call grade_suffix,$(grade)).func.$(call lc,$(corner)).sdc) \
	  > $(TOP)/handoff_logs/clear_arc_$(call lc,$(corner))_$(grade).log 2>&1 \
	  || { cat $(TOP)/handoff_logs/clear_arc_$(call lc,$(corner))_$(grade).log; exit 1; }; \
	  tail -1 $(TOP)/handoff_logs/clear_arc_$(call lc,$(corner))_$(grade).log;))
	ls -l $(TOP_HANDOFF)

# The top's functional hand-off files of each grade that the layout is signed
# off at, read alone with the routed top, must time rst_core_n through the
# core reset copy's clear: libraries, SDC file.
lc = $(if $(filter SLOW,$(1)),slow,$(if $(filter FAST,$(1)),fast,typical))
clear_arc_check = CHECK_LIBS="$(1)" CHECK_NETLIST=$(TOP)/cdr_top.final.v CHECK_SPEF=$(TOP)/cdr_top.final.spef \
  CHECK_SDC=$(2) $(TIMER_SCRIPT) scripts/handoff_clear_arc.tcl

# Both levels' RTL elaborated at each accepted PD_SYMBOLS. The package is
# copied with the value replaced, and a copy that still holds another value fails.
.PHONY: elaborate
ELABORATE_SYMBOLS = 8 16 24
ELABORATE_DIR = $(BUILD)/elaborate

elaborate:
	@status=0; \
	for symbols in $(ELABORATE_SYMBOLS); do \
	  mkdir -p $(ELABORATE_DIR)/$$symbols; \
	  sed "s/localparam int PD_SYMBOLS = [0-9]*;/localparam int PD_SYMBOLS = $$symbols;/" rtl/common/cdr_pkg.sv \
	    > $(ELABORATE_DIR)/$$symbols/cdr_pkg.sv; \
	  if ! grep -q "localparam int PD_SYMBOLS = $$symbols;" $(ELABORATE_DIR)/$$symbols/cdr_pkg.sv; then \
	    echo "FAIL: PD_SYMBOLS could not be set to $$symbols in a copy of rtl/common/cdr_pkg.sv"; status=1; \
	  elif $(ELABORATE) --top cdr_lane --top cdr_top $(ELABORATE_DIR)/$$symbols/cdr_pkg.sv \
	      $(sort $(filter-out rtl/common/cdr_pkg.sv,$(LANE_SOURCES) $(TOP_SOURCES))) \
	      > $(ELABORATE_DIR)/$$symbols/elaborate.log 2>&1; then \
	    echo "PD_SYMBOLS $$symbols: both levels elaborate"; \
	  else \
	    grep -i 'error' $(ELABORATE_DIR)/$$symbols/elaborate.log; \
	    echo "FAIL: PD_SYMBOLS $$symbols does not elaborate ($(ELABORATE_DIR)/$$symbols/elaborate.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The testbench at the other accepted PD_SYMBOLS, from a package copy made as
# above, with every run list of design.json's bench at seed 1. A run passes
# only when it exits with 0 and its last line is BENCH PASS.
.PHONY: bench-sizes
BENCH_SIZES_SYMBOLS = 8 24
BENCH_SIZES_DIR = $(BUILD)/bench_sizes
BENCH_SIZES_SECONDS = 60

bench-sizes:
	@mkdir -p $(BENCH_SIZES_DIR); \
	python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' \
	  > $(BENCH_SIZES_DIR)/runs.txt && [ -s $(BENCH_SIZES_DIR)/runs.txt ] \
	  || { echo "FAIL: no bench run lists in design.json"; exit 1; }; \
	period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	  || { echo "FAIL: no clock period in design.json"; exit 1; }; \
	status=0; \
	for symbols in $(BENCH_SIZES_SYMBOLS); do \
	  dir=$(BENCH_SIZES_DIR)/$$symbols; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed "s/localparam int PD_SYMBOLS = [0-9]*;/localparam int PD_SYMBOLS = $$symbols;/" rtl/common/cdr_pkg.sv \
	    > $$dir/cdr_pkg.sv; \
	  sed "s|^rtl/common/cdr_pkg.sv\$$|$$dir/cdr_pkg.sv|" $(BENCH_SIM_LIST) > $$dir/sources.f; \
	  built=yes; \
	  if ! grep -q "localparam int PD_SYMBOLS = $$symbols;" $$dir/cdr_pkg.sv; then \
	    echo "FAIL: PD_SYMBOLS could not be set to $$symbols in a copy of rtl/common/cdr_pkg.sv"; built=no; \
	  elif ! grep -qx "$$dir/cdr_pkg.sv" $$dir/sources.f; then \
	    echo "FAIL: $(BENCH_SIM_LIST) does not list rtl/common/cdr_pkg.sv"; built=no; \
	  elif ! $(call bench_build,$$dir) > $$dir/build.log 2>&1; then \
	    echo "FAIL: the testbench does not build at PD_SYMBOLS $$symbols ($$dir/build.log)"; built=no; \
	  fi; \
	  while read -r plusargs; do \
	    run=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	    log=$$dir/$$run.log; \
	    if [ $$built = no ]; then \
	      echo "FAIL  PD_SYMBOLS $$symbols  $$run: not built"; status=1; continue; \
	    fi; \
	    timeout -k 10 $(BENCH_SIZES_SECONDS) $(call bench_sim,$$dir) $$plusargs +period_ns=$$period \
	      < /dev/null > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "PASS  PD_SYMBOLS $$symbols  $$run"; continue; \
	    fi; \
	    if [ $$code = 124 ] || [ $$code = 137 ]; then \
	      reason="no result after $(BENCH_SIZES_SECONDS) s"; \
	    else \
	      reason=$$({ grep -m 1 '^BENCH FAIL' $$log || echo "exit $$code, last line: $$(tail -n 1 $$log)"; } | cut -c 1-160); \
	    fi; \
	    echo "FAIL  PD_SYMBOLS $$symbols  $$run: $$reason ($$log)"; status=1; \
	  done < $(BENCH_SIZES_DIR)/runs.txt; \
	done; \
	exit $$status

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
CI_STEPS = ci-lock check-grade-designs elaborate bench-sizes ci-bench-lane ci-bench-top \
           place-lane check-logs-lane eq-lane ci-early-lane ci-early-lane-1200 \
           place-top ci-early-top ci-early-top-1200 \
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
	$(SIGNOFF) run signoff/cdr_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_lane

ci-bench-top:
	$(SIGNOFF) run signoff/cdr_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-early-lane: $(LANE)/cdr_lane.place.def
	$(SIGNOFF) run signoff/cdr_lane.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_lane_early

ci-early-top: $(TOP)/cdr_top.place.def
	$(SIGNOFF) run signoff/cdr_top.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_top_early

# the 1.2 GHz grade's constraints against its limits, on the same placement
ci-early-lane-1200: $(LANE)/cdr_lane.place.def
	$(SIGNOFF) run signoff/cdr_lane_1200.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_lane_1200_early

ci-early-top-1200: $(TOP)/cdr_top.place.def
	$(SIGNOFF) run signoff/cdr_top_1200.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/ci_top_1200_early

# ---------------------------------------------------------------------------
# sign-off of every level: both levels to GDS and the lane's views, one whole
# run of the sign-off command on the lane and then on the top, and the
# project's own reports, equivalence and checks on the top. Every step runs
# even after one has failed.

.PHONY: signoff signoff-lane signoff-top

# A layout built for the 1.2 GHz grade is also signed off at that grade: the
# lane's two levels run side by side, and then the top's, each on
# SIGNOFF_PAIR_CORES threads.
SIGNOFF_PAIR_CORES ?= 7
SIGNOFF_GRADES = $(if $(filter 1200,$(LAYOUT_GRADE)),base 1200,base)
signoff_levels = $(foreach grade,$(SIGNOFF_GRADES),signoff-$(1)$(if $(filter base,$(grade)),,-$(grade)))
signoff_cores = $(if $(filter 1200,$(LAYOUT_GRADE)),$(SIGNOFF_PAIR_CORES),$(SIGNOFF_CORES))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory route-top handoff-lane handoff-top || status=1; \
	$(MAKE) --no-print-directory -j 2 SIGNOFF_CORES=$(signoff_cores) $(call signoff_levels,lane) || status=1; \
	$(MAKE) --no-print-directory -j 2 SIGNOFF_CORES=$(signoff_cores) $(call signoff_levels,top) || status=1; \
	$(MAKE) --no-print-directory -k reports eq-top check-lane-final check-top-final \
	  check-scripts-selftest || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change
# that moves the figures
SIGNOFF_FLAGS ?=

signoff-lane:
	$(SIGNOFF) run signoff/cdr_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cdr_lane

signoff-top:
	$(SIGNOFF) run signoff/cdr_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cdr_top

.PHONY: signoff-lane-1200 signoff-top-1200
signoff-lane-1200:
	$(SIGNOFF) run signoff/cdr_lane_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cdr_lane_1200

signoff-top-1200:
	$(SIGNOFF) run signoff/cdr_top_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cdr_top_1200

# ---------------------------------------------------------------------------
# pictures of the placed levels, drawn by OpenROAD from DEF

pictures: $(PICTURES)/cdr_lane_place.png $(PICTURES)/cdr_lane_routed.png \
          $(if $(wildcard rtl/top/cdr_top.sv),$(PICTURES)/cdr_top_place.png $(PICTURES)/cdr_top_routed.png)

$(PICTURES)/cdr_lane_place.png: $(LANE)/cdr_lane.place.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)" \
	  DEF=$< PICTURE=$@ openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_lane.log 2>&1

# the routed lane, small enough for the README
$(PICTURES)/cdr_lane_routed.png: $(LANE)/cdr_lane.final.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)" \
	  DEF=$< PICTURE=$@ PICTURE_WIDTH=600 openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_lane_routed.log 2>&1

$(PICTURES)/cdr_top_place.png: $(TOP)/cdr_top.place.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(SRAM_LEF) $(LANE)/cdr_lane.lef" \
	  DEF=$< PICTURE=$@ openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_top.log 2>&1

# the routed top, drawn large and scaled down for the README
$(PICTURES)/cdr_top_routed.png: $(TOP)/cdr_top.final.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(SRAM_LEF) $(LANE)/cdr_lane.lef" \
	  DEF=$< PICTURE=$(@D)/cdr_top_routed_large.png PICTURE_WIDTH=1280 openroad -no_init -exit flow/scripts/picture.tcl > $(@D)/cdr_top_routed.log 2>&1
	convert $(@D)/cdr_top_routed_large.png -resize 640x $@

clean:
	rm -rf $(LANE) $(TOP) $(PICTURES)

# ---------------------------------------------------------------------------
# the project's own reports, for the targets that sign-off does not measure
#
# Each reads the newest layout of its level, routed once it exists and placed
# until then, writes its figures to build/reports/NAME.txt and fails on a miss
# or on anything it can't read. `make reports` runs them all, even after one
# has failed.

include tools/reports.mk

.PHONY: reports report-gray report-latency report-vt report-clocks report-flat report-ir report-exceptions report-resets sim-workload \
        sim-xcheck sim-scan check-scripts-selftest

REPORTS = $(BUILD)/reports
REPORT_STEPS = report-gray report-latency report-vt report-clocks report-flat report-ir report-exceptions report-resets report-cells \
               report-block-nets report-spares report-overflow-final report-power report-activity \
               sim-xcheck sim-scan

reports:
	$(MAKE) --no-print-directory -k $(REPORT_STEPS)

# newest layout of a level, and its parasitics once routed
routed = $(wildcard $(call level_dir,$(1))/$(1).final.odb)
newest_db = $(or $(call routed,$(1)),$(call level_dir,$(1))/$(1).place.odb)
newest_def = $(or $(wildcard $(call level_dir,$(1))/$(1).final.def),$(call level_dir,$(1))/$(1).place.def)
newest_spef = $(if $(call routed,$(1)),$(call level_dir,$(1))/$(1).final.spef)

# one layout session: database, libraries, constraints, corner, parasitics, report, script
report_session = REPORT_DB=$(1) REPORT_LIBS="$(2)" REPORT_SDC=$(3) REPORT_CORNER=$(4) REPORT_SPEF=$(5) \
  REPORT_OUT=$(6) PLATFORM_DIR=$(PLATFORM_DIR) $(REPORT_SCRIPT) $(7) > $(basename $(6)).log 2>&1 \
  || { grep -h '^FAIL' $(basename $(6)).log | tee -a $(6); false; }

# the routed top with its routed lanes, flat, in the functional mode
flat_design = FLAT_LANE_NETLIST=$(LANE)/cdr_lane.final.v FLAT_LANE_SPEF=$(LANE)/cdr_lane.final.spef \
  FLAT_TOP_NETLIST=$(TOP)/cdr_top.final.v FLAT_TOP_SPEF=$(TOP)/cdr_top.final.spef \
  FLAT_SDC=$(TOP_SDC) FLAT_LANE_SDC=$(LANE_SDC)

# one flat session: corner, libraries, report name, script
flat_report = $(flat_design) FLAT_LIBS="$(2)" REPORT_CORNER=$(1) REPORT_OUT=$(REPORTS)/$(3).txt \
  $(REPORT_SCRIPT) $(4) > $(REPORTS)/$(3).log 2>&1 \
  || { { grep -h '^FAIL' $(REPORTS)/$(3).log || echo "FAIL: $(4) stopped ($(REPORTS)/$(3).log)"; } \
       | tee -a $(REPORTS)/$(3).txt; false; }

# Gray pointers of every lane's elastic buffer in the flat design, one corner a session
report-gray:
	@mkdir -p $(REPORTS)
	@status=0; rm -f $(REPORTS)/gray_slow.txt $(REPORTS)/gray_fast.txt; \
	$(call flat_report,slow,$(SLOW_LIBS) $(SRAM_LIB),gray_slow,scripts/gray_bus.tcl) || status=1; \
	$(call flat_report,fast,$(FAST_LIBS) $(SRAM_LIB),gray_fast,scripts/gray_bus.tcl) || status=1; \
	cat $(REPORTS)/gray_slow.txt $(REPORTS)/gray_fast.txt > $(REPORTS)/gray.txt; \
	grep -E '^(design|parasitics|[a-z_0-9/]+ +(slow|fast) )|FAIL' $(REPORTS)/gray.txt; exit $$status

# timing-loop latency: the workload's measured figure and the specification's budget
BENCH = $(REPORTS)/bench
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(REPORT_THREADS)

$(BENCH)/obj/cdr_tb: tb/cdr_tb.verilator.f $(shell cat tb/cdr_tb.verilator.f)
	mkdir -p $(BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH)/obj --top-module cdr_tb -o cdr_tb -f tb/cdr_tb.verilator.f \
	  > $(BENCH)/build.log 2>&1 || { tail -20 $(BENCH)/build.log; false; }

sim-workload: $(BENCH)/obj/cdr_tb
	$< +verilator+seed+1 +test=workload +period_ns=0.8889 > $(BENCH)/workload.log 2>&1 \
	  || { tail -20 $(BENCH)/workload.log; false; }
	grep -E '^FIGURE' $(BENCH)/workload.log

report-latency: sim-workload
	python3 scripts/loop_latency.py --log $(BENCH)/workload.log --spec doc/spec.rst --out $(REPORTS)/latency.txt \
	  --source "testbench workload on the RTL in Verilator ($(BENCH)/workload.log)"

# Register and SRAM-port activity over the workload on the RTL, for the top and
# for lane 0, whose copy gives the lane's power at sign-off. The window is
# sign-off's as well, the whole run with its reset, and for the top also the
# steady operation from the deskew's first start.
.PHONY: report-activity
ACTIVITY = $(REPORTS)/activity
ACTIVITY_RUN = +test=workload +period_ns=0.8889
# steady operation: from the deskew's first start, after the bench's start-up
ACTIVITY_RUNNING = cdr_tb.dut.u_deskew.running
ACTIVITY_SRAMS = --sram fakeregfile_64x64 --sram-port wen_in:wclk --sram-port ren_in:rclk --sram-count 12 --sram-clock clk_core --quiet-gated clk_core
activity_report = python3 scripts/register_activity.py --design $(1) --vcd $(ACTIVITY)/workload.vcd $(2) \
  --source "testbench $(ACTIVITY_RUN) on the RTL in the simulator ($(ACTIVITY)/workload.log)" \
  --out $(REPORTS)/activity_$(3).txt

report-activity:
	@rm -f $(ACTIVITY)/workload.vcd $(REPORTS)/activity_cdr_top.txt $(REPORTS)/activity_cdr_lane.txt; mkdir -p $(ACTIVITY)
	cat $(BENCH_SIM_LIST) > $(ACTIVITY)/sources.f
	echo tests/activity_dump.sv >> $(ACTIVITY)/sources.f
	$(call bench_sim,$(ACTIVITY)) $(ACTIVITY_RUN) +activity_vcd=$(ACTIVITY)/workload.vcd > $(ACTIVITY)/workload.log 2>&1 \
	  || { tail -20 $(ACTIVITY)/workload.log; echo "FAIL: workload run with the register dump"; false; }
	@test "$$(tail -n 1 $(ACTIVITY)/workload.log)" = "BENCH PASS" \
	  || { echo "FAIL: the workload run does not end with BENCH PASS ($(ACTIVITY)/workload.log)"; false; }
	$(call activity_report,design.json,$(ACTIVITY_SRAMS),cdr_top)
	$(call activity_report,designs/cdr_lane.json,,cdr_lane)
	$(call activity_report,design.json,$(ACTIVITY_SRAMS) --from-rise $(ACTIVITY_RUNNING),cdr_top_running)

# SLVT share of each level and of the whole design
report-vt:
	@mkdir -p $(REPORTS)
	python3 scripts/vt_mix.py --lane $(call newest_def,cdr_lane) --top $(call newest_def,cdr_top) --out $(REPORTS)/vt.txt

# clock insertion and skew of each level, from a database with its clock tree,
# and across the top and its lanes in the flat design
LANE_CLOCK_LIMITS = rclk 350 80 clk_core 600 100
TOP_CLOCK_LIMITS = clk_core 600 100
FLAT_CLOCK_LIMITS = clk_core 600 100 rclk0 350 80 rclk1 350 80 rclk2 350 80 rclk3 350 80
TOP_SLOW_LIBS = $(SLOW_LIBS) $(LANE_SLOW_LIB) $(SRAM_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(LANE_FAST_LIB) $(SRAM_LIB)

level_clocks = REPORT_CLOCKS="$(3)" $(call report_session,$(call newest_db,$(1)),$(4),$(2),$(5),$(call newest_spef,$(1)),$(REPORTS)/clocks_$(1)_$(5).txt,scripts/clock_tree.tcl)

report-clocks:
	@mkdir -p $(REPORTS)
	@status=0; rm -f $(REPORTS)/clocks_flat_slow.txt $(REPORTS)/clocks_flat_fast.txt; \
	$(call level_clocks,cdr_lane,$(LANE_SDC),$(LANE_CLOCK_LIMITS),$(SLOW_LIBS),slow) || status=1; \
	$(call level_clocks,cdr_lane,$(LANE_SDC),$(LANE_CLOCK_LIMITS),$(FAST_LIBS),fast) || status=1; \
	$(call level_clocks,cdr_top,$(TOP_SDC),$(TOP_CLOCK_LIMITS),$(TOP_SLOW_LIBS),slow) || status=1; \
	$(call level_clocks,cdr_top,$(TOP_SDC),$(TOP_CLOCK_LIMITS),$(TOP_FAST_LIBS),fast) || status=1; \
	REPORT_CLOCKS="$(FLAT_CLOCK_LIMITS)" $(call flat_report,slow,$(SLOW_LIBS) $(SRAM_LIB),clocks_flat_slow,scripts/clock_tree.tcl) || status=1; \
	REPORT_CLOCKS="$(FLAT_CLOCK_LIMITS)" $(call flat_report,fast,$(FAST_LIBS) $(SRAM_LIB),clocks_flat_fast,scripts/clock_tree.tcl) || status=1; \
	cat $(REPORTS)/clocks_cdr_lane_slow.txt $(REPORTS)/clocks_cdr_lane_fast.txt \
	  $(REPORTS)/clocks_cdr_top_slow.txt $(REPORTS)/clocks_cdr_top_fast.txt \
	  $(REPORTS)/clocks_flat_slow.txt $(REPORTS)/clocks_flat_fast.txt > $(REPORTS)/clocks.txt; \
	grep -E '^(design|corner|rclk|clk_core)|FAIL' $(REPORTS)/clocks.txt; exit $$status

# flat clocks, setup and hold across both levels, once both are routed
FLAT_MODES = func shift
flat_session = FLAT_LANE_NETLIST=$(LANE)/cdr_lane.final.v FLAT_LANE_SPEF=$(LANE)/cdr_lane.final.spef \
  FLAT_TOP_NETLIST=$(TOP)/cdr_top.final.v FLAT_TOP_SPEF=$(TOP)/cdr_top.final.spef FLAT_LIBS="$(2)" \
  FLAT_SDC=$(call level_sdc,cdr_top,$(3)) FLAT_LANE_SDC=constraints/cdr_lane.$(3).sdc FLAT_MODE=$(3) FLAT_CORNER=$(1) REPORT_OUT=$(REPORTS)/flat_$(3)_$(1).txt \
  $(REPORT_SCRIPT) scripts/flat_timing.tcl > $(REPORTS)/flat_$(3)_$(1).log 2>&1 \
  || { grep -h '^FAIL' $(REPORTS)/flat_$(3)_$(1).log >> $(REPORTS)/flat_$(3)_$(1).txt; false; }

report-flat:
	@mkdir -p $(REPORTS)
	@if [ ! -f $(TOP)/cdr_top.final.v ] || [ ! -f $(TOP)/cdr_top.final.spef ]; then \
	  echo "FAIL: no routed top ($(TOP)/cdr_top.final.v and .spef)" | tee $(REPORTS)/flat.txt; exit 1; fi
	@status=0; rm -f $(REPORTS)/flat.txt; \
	for mode in $(FLAT_MODES); do \
	  { $(call flat_session,slow,$(SLOW_LIBS) $(SRAM_LIB),$${mode}); } || status=1; \
	  { $(call flat_session,fast,$(FAST_LIBS) $(SRAM_LIB),$${mode}); } || status=1; \
	  cat $(REPORTS)/flat_$${mode}_slow.txt $(REPORTS)/flat_$${mode}_fast.txt >> $(REPORTS)/flat.txt; \
	done; \
	grep -E '^(mode|corner|rclk|clk_core|setup|hold)|FAIL' $(REPORTS)/flat.txt; exit $$status

# cells of each level by class, placed against routed, with the stage that
# added them and the floorplan check's utilization of both
.PHONY: report-cells
LANE_CELL_STAGES = place:$(LANE)/cdr_lane.place.odb 4_cts:$(LANE_RESULTS)/4_cts.odb \
                   5_1_grt:$(LANE_RESULTS)/5_1_grt.odb final:$(LANE)/cdr_lane.final.odb
TOP_CELL_STAGES = place:$(TOP)/cdr_top.place.odb 4_cts:$(TOP_RESULTS)/4_cts.odb 5_1_grt:$(TOP_RESULTS)/5_1_grt.odb \
                  route:$(TOP)/cdr_top.route.odb eco:$(TOP)/cdr_top.eco.odb final:$(TOP)/cdr_top.final.odb

# The flow's intermediate databases are read where they still exist.
level_cells = stages=""; for step in $(2); do stage=$${step%%:*}; db=$${step\#*:}; \
    case $$stage in place|final) ;; *) [ -f $$db ] || continue ;; esac; \
    CELLS_DB=$$db CELLS_CONFIG=flow/$(1)/config.mk CELLS_CENSUS=$(REPORTS)/cells/$(1)_$$stage.census \
      $(REPORT_SCRIPT) scripts/cell_classes.tcl > $(REPORTS)/cells/$(1)_$$stage.log 2>&1 \
      || { grep -h FAIL $(REPORTS)/cells/$(1)_$$stage.log; exit 1; }; \
    stages="$$stages $$stage $(REPORTS)/cells/$(1)_$$stage.census"; done; \
  CELLS_LEVEL=$(1) CELLS_STAGES="$$stages" REPORT_OUT=$(REPORTS)/cells_$(1).txt \
    $(REPORT_SCRIPT) scripts/cell_classes.tcl > $(REPORTS)/cells/$(1).log 2>&1 && cat $(REPORTS)/cells_$(1).txt

report-cells:
	@mkdir -p $(REPORTS)/cells
	@status=0; \
	( $(call level_cells,cdr_lane,$(LANE_CELL_STAGES)) ) || status=1; \
	( $(call level_cells,cdr_top,$(TOP_CELL_STAGES)) ) || status=1; \
	exit $$status

# endpoints that each timing exception covers, per level and mode, and the
# table of them that the constraints document holds
EXCEPTION_MODES = func shift
exception_counts = $(REPORTS)/exceptions_$(1)_$(2).counts
exception_session = EXCEPTION_COUNTS=$(call exception_counts,$(1),$(2)) REPORT_MODE=$(2) \
  $(call report_session,$(call newest_db,$(1)),$(3),constraints/$(1).$(2).sdc,slow,$(4),$(REPORTS)/exceptions_$(1)_$(2).txt,scripts/exception_endpoints.tcl)

report-exceptions:
	@mkdir -p $(REPORTS)
	@status=0; rm -f $(REPORTS)/exceptions_*; \
	$(foreach mode,$(EXCEPTION_MODES),$(call exception_session,cdr_lane,$(mode),$(SLOW_LIBS),$(call newest_spef,cdr_lane)) || status=1; \
	  $(call exception_session,cdr_top,$(mode),$(TOP_SLOW_LIBS),) || status=1;) \
	EXCEPTION_TABLE=$(REPORTS)/exceptions.rst EXCEPTION_DOC=doc/constraints.rst \
	  EXCEPTION_INPUTS="$(foreach level,cdr_lane cdr_top,$(foreach mode,$(EXCEPTION_MODES),$(level) $(mode) $(call exception_counts,$(level),$(mode))))" \
	  $(REPORT_SCRIPT) scripts/exception_endpoints.tcl > $(REPORTS)/exceptions.log 2>&1 || status=1; \
	cat $(REPORTS)/exceptions_*.txt > $(REPORTS)/exceptions.txt; grep -h '^FAIL' $(REPORTS)/exceptions.log >> $(REPORTS)/exceptions.txt; \
	grep -E '^(design|mode|exceptions)|FAIL' $(REPORTS)/exceptions.txt; exit $$status

# reset-domain crossings of both levels, and the table of them that the
# specification holds
reset_rows = RESET_DB=$(1) RESET_LEVEL=$(2) RESET_ROWS=$(3).rows $(REPORT_SCRIPT) scripts/reset_crossings.tcl > $(3).log 2>&1 \
  || { grep -h '^FAIL' $(3).log || echo "FAIL: reset crossings of $(2) stopped ($(3).log)"; false; }
reset_table = python3 scripts/reset_table.py --rows $(1) --spec $(2) --out $(3)

report-resets:
	@mkdir -p $(REPORTS)
	@status=0; rm -f $(REPORTS)/resets*; \
	$(foreach level,cdr_lane cdr_top,$(call reset_rows,$(call newest_db,$(level)),$(level),$(REPORTS)/resets_$(level)) || status=1;) \
	$(call reset_table,$(REPORTS)/resets_cdr_lane.rows $(REPORTS)/resets_cdr_top.rows,doc/spec.rst,$(REPORTS)/resets.rst) \
	  > $(REPORTS)/resets.txt 2>&1 || status=1; \
	grep -h '^reset crossings' $(REPORTS)/resets_cdr_lane.log $(REPORTS)/resets_cdr_top.log; \
	grep -E '^(reset crossings|FAIL)' $(REPORTS)/resets.txt; exit $$status

# the top's nets over the lanes and SRAMs against the floorplan's bound, at SS
# with extracted parasitics, with the bound that the flow's repair takes
block_nets = python3 scripts/block_nets.py runs --def $(1) --lef $(LANE)/cdr_lane.lef --lef $(SRAM_LEF) --out $(2).runs \
  && BLOCK_NET_RUNS=$(2).runs BLOCK_NET_SLEWS=$(2).slews REPORT_LEFS="$(5)" \
     $(call report_session,$(3),$(TOP_SLOW_LIBS),$(TOP_SDC),slow,$(TOP)/cdr_top.final.spef,$(2)_session.txt,scripts/block_nets.tcl) \
  && python3 scripts/block_nets.py judge --runs $(2).runs --slews $(2).slews --slew-bound "$(BLOCK_NET_SLEW)" \
     --run-bound "$(BLOCK_NET_RUN)" --source "$(4)" --out $(2).txt

report-block-nets:
	@mkdir -p $(REPORTS)
	@if [ ! -f $(TOP)/cdr_top.final.def ] || [ ! -f $(TOP)/cdr_top.final.spef ]; then \
	  echo "FAIL: no routed top ($(TOP)/cdr_top.final.def and .spef)" | tee $(REPORTS)/block_nets.txt; exit 1; fi
	@$(call block_nets,$(TOP)/cdr_top.final.def,$(REPORTS)/block_nets,$(TOP)/cdr_top.final.odb,routed top at SS with extracted parasitics)

# static IR drop of each rail at each level, as the last whole sign-off run of
# each level measured it on the present layout, and their sum
IR_RUN_LANE ?= $(SIGNOFF_OUT)/cdr_lane
IR_RUN_TOP ?= $(SIGNOFF_OUT)/cdr_top

report-ir:
	@mkdir -p $(REPORTS)
	python3 scripts/ir_drop.py --level cdr_lane $(IR_RUN_LANE) $(LANE)/cdr_lane.final.def \
	  --level cdr_top $(IR_RUN_TOP) $(TOP)/cdr_top.final.def --out $(REPORTS)/ir.txt

# power on the workload by group and by unit, from the last whole sign-off run
# of each level: its activity, its typical extraction and its macro views.
# The session defines no clock, so that clock pins keep the workload's
# activity, and ports take sign-off's drivers and loads. It runs in OpenROAD,
# whose timer takes each pin's transition density as the sign-off run wrote it.
POWER_RUN_LANE ?= $(SIGNOFF_OUT)/cdr_lane
POWER_RUN_TOP ?= $(SIGNOFF_OUT)/cdr_top
POWER_LANE_DEF ?= $(LANE)/cdr_lane.final.def
POWER_TOP_DEF ?= $(TOP)/cdr_top.final.def
POWER_LANE_LEF ?= $(LANE)/cdr_lane.lef
POWER_SRAM_MW = 2.0
POWER_PORTS = POWER_DRIVER=BUFx4_ASAP7_75t_R POWER_LOAD_PF=0.010
power_cells = POWER_LEFS="$(1)" POWER_DEF=$(2) POWER_LIBS="$(TYPICAL_LIBS) $(wildcard $(3)/power/macro*.lib)" \
  POWER_SPEF=$(3)/parasitics/TT.spef POWER_ACTIVITY=$(3)/activity/activity.tcl POWER_OUT=$(REPORTS)/power/$(4).tsv \
  $(POWER_PORTS) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/power_breakdown.tcl \
  > $(REPORTS)/power/$(4).log 2>&1 || { grep -h '^FAIL\|^Error' $(REPORTS)/power/$(4).log; false; }

.PHONY: report-power
report-power:
	@mkdir -p $(REPORTS)/power
	$(call power_cells,$(LANE_LEFS),$(POWER_LANE_DEF),$(POWER_RUN_LANE),cdr_lane)
	$(call power_cells,$(LANE_LEFS) $(SRAM_LEF) $(POWER_LANE_LEF),$(POWER_TOP_DEF),$(POWER_RUN_TOP),cdr_top)
	python3 scripts/power_table.py --cells $(REPORTS)/power/cdr_lane.tsv --report $(POWER_RUN_LANE)/report.json \
	  --title "lane power on the workload ($(POWER_RUN_LANE))" --out $(REPORTS)/power_cdr_lane.txt
	python3 scripts/power_table.py --cells $(REPORTS)/power/cdr_top.tsv --report $(POWER_RUN_TOP)/report.json \
	  --sram-mw $(POWER_SRAM_MW) --lane-report $(POWER_RUN_LANE)/report.json --lanes 4 \
	  --title "top power on the workload, lanes included ($(POWER_RUN_TOP))" --out $(REPORTS)/power_cdr_top.txt

# the spare cells of both routed levels against their plans
.PHONY: report-spares report-overflow report-overflow-final
report-spares:
	@mkdir -p $(REPORTS)
	@status=0; \
	$(call spare_report,$(LANE)/cdr_lane.final.odb,$(LANE_SPARE_PLAN),$(REPORTS)/spares_cdr_lane.txt) || status=1; \
	$(call spare_report,$(TOP)/cdr_top.final.odb,$(TOP_SPARE_PLAN),$(REPORTS)/spares_cdr_top.txt) || status=1; \
	grep -h -E '^(PASS|FAIL|spares|result)' $(REPORTS)/spares_cdr_lane.txt $(REPORTS)/spares_cdr_top.txt; exit $$status

# the overflow that the top's global-route stage left, which the reports no
# longer judge: from release 1.5 the hand-off design is judged by one whole
# global route of its final netlist (report-overflow-final)
report-overflow:
	@mkdir -p $(REPORTS)
	scripts/route_overflow.sh $(TOP)/grt.log "top's global-route stage" $(REPORTS)/overflow.txt

# One whole global route of the top's final netlist, at the top's global-route
# settings; the stage figure above routes the netlist before the repairs that
# follow global route.
report-overflow-final: $(TOP)/cdr_top.final.def
	@mkdir -p $(REPORTS)
	OVERFLOW_DB=$(TOP)/cdr_top.final.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ROUTER_SETTINGS_TCL=$(CURDIR)/$(TOP_ROUTE_SETTINGS) \
	  $(LAYOUT_SCRIPT) flow/scripts/top_overflow.tcl > $(REPORTS)/overflow_final_route.log 2>&1 \
	  || { tail -20 $(REPORTS)/overflow_final_route.log; false; }
	scripts/route_overflow.sh $(REPORTS)/overflow_final_route.log "whole global route of the top's final netlist" \
	  $(REPORTS)/overflow_final.txt

# four-state reset check of the top's RTL
XCHECK = $(REPORTS)/xcheck
XCHECK_SOURCES = $(LANE_SOURCES) $(filter-out rtl/common/%,$(TOP_SOURCES)) $(wildcard tb/models/*.sv)

sim-xcheck:
	@mkdir -p $(XCHECK)
	printf '%s\n' $(XCHECK_SOURCES) tests/xcheck_tb.sv > $(XCHECK)/sources.f
	$(FOUR_STATE_SIM) -f $(XCHECK)/sources.f --top xcheck_tb --seed 1 > $(XCHECK)/sim.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|unknown' $(XCHECK)/sim.log | tee $(REPORTS)/xcheck.txt; \
	  grep -q 'XCHECK PASS' $(XCHECK)/sim.log && exit $$status; echo "FAIL: four-state reset check" | tee -a $(REPORTS)/xcheck.txt; exit 1

# scan shift through every chain of each level's stitched netlist, with cell models from Liberty
# and, under the top, the routed lane's netlist as the model of each lane
SCAN = $(REPORTS)/scan
LANE_STITCH_LOG = $(LANE)/flow/logs/asap7/cdr_lane/base/3_3_place_gp.log
TOP_STITCH_LOG = $(TOP)/flow/logs/asap7/cdr_top/base/3_3_place_gp.log

scan_netlist = REPORT_DB=$(1) REPORT_NETLIST=$(2) $(REPORT_SCRIPT) scripts/write_netlist.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; false; }
scan_models = python3 scripts/scan_chains.py models --netlist $(2) --liberty $(TYPICAL_LIBS) $(SRAM_LIB) --out $(1)/cells.v
scan_hookup = python3 scripts/scan_chains.py hookup --netlist $(2) --stitch-log $(3) --models $(1)/cells.v \
  --out $(1)/scan_hookup.svh
scan_build = $(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(1)/obj --top-module scan_shift_tb -o scan_shift -I$(1) \
  $(1)/cells.v $(2) tests/scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; false; }
scan_run = $(1)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+1 > $(1)/sim.log 2>&1

sim-scan:
	@mkdir -p $(SCAN)/lane
	$(call scan_netlist,$(call newest_db,cdr_lane),$(SCAN)/lane/cdr_lane.v)
	$(call scan_models,$(SCAN)/lane,$(SCAN)/lane/cdr_lane.v)
	$(call scan_hookup,$(SCAN)/lane,$(SCAN)/lane/cdr_lane.v,$(LANE_STITCH_LOG))
	$(call scan_build,$(SCAN)/lane,$(SCAN)/lane/cdr_lane.v)
	$(call scan_run,$(SCAN)/lane); status=$$?; \
	  grep -E '^(chain|chains|SCAN)|SCAN FAIL' $(SCAN)/lane/sim.log | tee $(REPORTS)/scan_lane.txt; exit $$status
	@if [ ! -f $(TOP)/cdr_top.final.odb ]; then \
	  echo "FAIL: no stitched and routed top ($(TOP)/cdr_top.final.odb)" | tee $(REPORTS)/scan_top.txt; exit 1; fi
	@mkdir -p $(SCAN)/top
	$(call scan_netlist,$(TOP)/cdr_top.final.odb,$(SCAN)/top/cdr_top.v)
	$(call scan_models,$(SCAN)/top,$(SCAN)/top/cdr_top.v $(SCAN)/lane/cdr_lane.v)
	$(call scan_hookup,$(SCAN)/top,$(SCAN)/top/cdr_top.v $(SCAN)/lane/cdr_lane.v,$(TOP_STITCH_LOG) $(LANE_STITCH_LOG))
	$(call scan_build,$(SCAN)/top,$(SCAN)/top/cdr_top.v $(SCAN)/lane/cdr_lane.v)
	$(call scan_run,$(SCAN)/top); status=$$?; \
	  grep -E '^(chain|chains|SCAN)|SCAN FAIL' $(SCAN)/top/sim.log | tee $(REPORTS)/scan_top.txt; exit $$status

# Each script once on a deliberately broken input, where it must fail and say FAIL.
SELFTEST = $(REPORTS)/selftest
LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
expect_fail = if { $(1); } > $(SELFTEST)/$(2).log 2>&1; then echo "selftest $(2): passed a broken input"; status=1; \
  elif grep -q FAIL $(SELFTEST)/$(2).log; then echo "selftest $(2): failed as expected: $$(grep -h -m1 FAIL $(SELFTEST)/$(2).log)"; \
  else echo "selftest $(2): failed without a FAIL line"; status=1; fi

check-scripts-selftest: sim-workload
	@rm -rf $(SELFTEST); mkdir -p $(SELFTEST)/gray $(SELFTEST)/xcheck/rtl $(SELFTEST)/scan $(SELFTEST)/block_nets
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/ BUFx[0-9]+f?_ASAP7_75t_[RL] / HB1xp67_ASAP7_75t_R /' $(TOP)/cdr_top.final.def \
	  > $(SELFTEST)/block_nets/weak.def
	sed 's/u_sync_rd_ptr\.stage1/u_sync_rd_ptr.stage0/g' $(call newest_def,cdr_lane) > $(SELFTEST)/gray/renamed_sync.def
	sed 's/^FIGURE loop_latency_cycles .*/FIGURE loop_latency_cycles 23/' $(BENCH)/workload.log > $(SELFTEST)/late_workload.log
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(call newest_def,cdr_lane) > $(SELFTEST)/all_slvt.def
	cp -r rtl/common rtl/lane rtl/top $(SELFTEST)/xcheck/rtl/
	sed "s/assign scan_out\[SCAN_CHAINS-1:TOP_CHAIN_LSB\] = '0;/assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = 'x;/" \
	  rtl/top/cdr_top.sv > $(SELFTEST)/xcheck/rtl/top/cdr_top.sv
	! cmp -s rtl/top/cdr_top.sv $(SELFTEST)/xcheck/rtl/top/cdr_top.sv
	printf '%s\n' $(addprefix $(SELFTEST)/xcheck/,$(filter rtl/%,$(XCHECK_SOURCES))) \
	  $(filter-out rtl/%,$(XCHECK_SOURCES)) tests/xcheck_tb.sv > $(SELFTEST)/xcheck/sources.f
	$(call scan_netlist,$(call newest_db,cdr_lane),$(SELFTEST)/scan/cdr_lane.v)
	python3 scripts/scan_chains.py swap --netlist $(SELFTEST)/scan/cdr_lane.v --out $(SELFTEST)/scan/swapped.v
	$(call scan_models,$(SELFTEST)/scan,$(SELFTEST)/scan/swapped.v)
	$(call scan_hookup,$(SELFTEST)/scan,$(SELFTEST)/scan/swapped.v,$(LANE_STITCH_LOG))
	$(call scan_build,$(SELFTEST)/scan,$(SELFTEST)/scan/swapped.v)
	SPARE_DB=$(call newest_db,cdr_lane) SPARE_BROKEN_DB=$(SELFTEST)/spare_broken.odb \
	  SPARE_CLOCK_BROKEN_DB=$(SELFTEST)/spare_clock_broken.odb \
	  $(REPORT_SCRIPT) scripts/spare_break.tcl > $(SELFTEST)/spare_break.log 2>&1 || { tail -5 $(SELFTEST)/spare_break.log; false; }
	RESET_DB=$(call newest_db,cdr_lane) RESET_BROKEN_DB=$(SELFTEST)/reset_broken.odb \
	  $(REPORT_SCRIPT) scripts/reset_break.tcl > $(SELFTEST)/reset_break.log 2>&1 || { tail -5 $(SELFTEST)/reset_break.log; false; }
	sed 's/^congestion overflow: .*/congestion overflow: 3.0 tracks in 3 gcells/' $(TOP)/grt.log > $(SELFTEST)/grt_overflow.log
	echo 'spare_core_0_inv0 spare_core_0_inv0' > $(SELFTEST)/spares_unused.txt
	printf 'instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\n' > $(SELFTEST)/power_one.tsv
	cp $(SELFTEST)/power_one.tsv $(SELFTEST)/power_cut.tsv
	printf 'u_a\tINVx1_ASAP7_75t_R\tlogic\tu_a\t1e-3\t1e-3\t0\t0\n' >> $(SELFTEST)/power_one.tsv
	printf 'u_a\tINVx1_ASAP7_75t_R\tlogic\tu_a\t1e-3\n' >> $(SELFTEST)/power_cut.tsv
	echo '{"figures": {"power_mw": 100.0}}' > $(SELFTEST)/power_report.json
	: > $(SELFTEST)/empty.vcd
	printf '%s\n' '$$timescale 1ps $$end' '$$scope module cdr_tb $$end' '$$scope module dut $$end' '$$scope module u_deskew $$end' \
	  '$$var wire 1 ! running $$end' '$$upscope $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' '#0' '0!' '#10' '0!' \
	  > $(SELFTEST)/never_runs.vcd
	sed '/^sta::set_preset_clr_arcs_enabled/d; /^set sta_preset_clear_arcs_enabled/d' $(TOP_HANDOFF)/cdr_top.func.slow.sdc \
	  > $(SELFTEST)/clear_arc_off.sdc
	sed 's|-through \[get_pins {u_rst_core_cfg.stage3\([^/]*\)/QN}\]|-through [get_pins {u_rst_core_cfg.stage2\1/QN}]|' \
	  $(TOP_HANDOFF)/cdr_top.func.slow.sdc > $(SELFTEST)/clear_arc_unbound.sdc
	! cmp -s $(TOP_HANDOFF)/cdr_top.func.slow.sdc $(SELFTEST)/clear_arc_unbound.sdc
	@status=0; \
	$(call expect_fail,REPORT_LEFS="$(LANE_LEFS)" $(call report_session,$(SELFTEST)/gray/renamed_sync.def,$(SLOW_LIBS),$(LANE_SDC),slow,,$(SELFTEST)/gray/gray.txt,scripts/gray_bus.tcl),gray); \
	$(call expect_fail,python3 scripts/loop_latency.py --log $(SELFTEST)/late_workload.log --source selftest --spec doc/spec.rst --out $(SELFTEST)/latency.txt,latency); \
	$(call expect_fail,python3 scripts/vt_mix.py --lane $(SELFTEST)/all_slvt.def --top $(call newest_def,cdr_top) --out $(SELFTEST)/vt.txt,vt); \
	$(call expect_fail,REPORT_CLOCKS="$(LANE_CLOCK_LIMITS)" $(call report_session,$(LANE)/cdr_lane.place.odb,$(SLOW_LIBS),$(LANE_SDC),slow,,$(SELFTEST)/clocks.txt,scripts/clock_tree.tcl),clocks); \
	$(call expect_fail,FLAT_LANE_NETLIST=$(LANE)/cdr_lane.final.v FLAT_LANE_SPEF=$(SELFTEST)/missing.spef FLAT_TOP_NETLIST=$(TOP)/cdr_top.final.v FLAT_TOP_SPEF=$(SELFTEST)/missing.spef FLAT_SDC=constraints/cdr_top.func.sdc REPORT_OUT=$(SELFTEST)/flat.txt $(REPORT_SCRIPT) scripts/flat_timing.tcl,flat); \
	$(call expect_fail,$(FOUR_STATE_SIM) -f $(SELFTEST)/xcheck/sources.f --top xcheck_tb --seed 1,xcheck); \
	$(call expect_fail,$(call scan_run,$(SELFTEST)/scan); cat $(SELFTEST)/scan/sim.log; grep -q 'SCAN PASS' $(SELFTEST)/scan/sim.log,scan); \
	$(call expect_fail,$(call block_nets,$(SELFTEST)/block_nets/weak.def,$(SELFTEST)/block_nets/weak,$(SELFTEST)/block_nets/weak.def,selftest,$(LANE_LEFS) $(SRAM_LEF) $(LANE)/cdr_lane.lef),block_nets); \
	$(call expect_fail,SPARE_DB=$(SELFTEST)/spare_broken.odb SPARE_PLAN=$(LANE_SPARE_PLAN) REPORT_OUT=$(SELFTEST)/spares.txt $(REPORT_SCRIPT) scripts/spare_report.tcl > $(SELFTEST)/spares_session.log 2>&1; ! grep -h '^FAIL: tie inputs' $(SELFTEST)/spares_session.log,spares); \
	$(call expect_fail,SPARE_DB=$(SELFTEST)/spare_clock_broken.odb SPARE_PLAN=$(LANE_SPARE_PLAN) REPORT_OUT=$(SELFTEST)/spares_clock.txt $(REPORT_SCRIPT) scripts/spare_report.tcl > $(SELFTEST)/spares_clock_session.log 2>&1; ! grep -h '^FAIL: flop clocks.*inverted by' $(SELFTEST)/spares_clock_session.log,spares_clock); \
	$(call expect_fail,SPARE_USED=$(SELFTEST)/spares_unused.txt SPARE_DB=$(call newest_db,cdr_top) SPARE_PLAN=$(TOP_SPARE_PLAN) REPORT_OUT=$(SELFTEST)/spares_used.txt $(REPORT_SCRIPT) scripts/spare_report.tcl > $(SELFTEST)/spares_used_session.log 2>&1; ! grep -h '^FAIL: used' $(SELFTEST)/spares_used_session.log,spares_used); \
	$(call expect_fail,$(call reset_rows,$(SELFTEST)/reset_broken.odb,cdr_lane,$(SELFTEST)/resets_cdr_lane) && $(call reset_rows,$(call newest_db,cdr_top),cdr_top,$(SELFTEST)/resets_cdr_top) && $(call reset_table,$(SELFTEST)/resets_cdr_lane.rows $(SELFTEST)/resets_cdr_top.rows,doc/spec.rst,$(SELFTEST)/resets.rst),resets); \
	$(call expect_fail,scripts/route_overflow.sh $(SELFTEST)/grt_overflow.log selftest $(SELFTEST)/overflow.txt,overflow); \
	$(call expect_fail,MISMATCH_DB=$(TOP)/cdr_top.final.odb MISMATCH_OUT=$(SELFTEST)/copy_mismatch.odb $(LAYOUT_SCRIPT) tests/gate_copy_mismatch.tcl > $(SELFTEST)/copy_mismatch_make.log 2>&1 && FOLD_GATE_COPIES=1 PLACED_DB=$(SELFTEST)/copy_mismatch.odb PLACED_NETLIST=$(SELFTEST)/copy_mismatch.v EQUIVALENCE_NETLIST=$(SELFTEST)/copy_mismatch_eq.v REMOVED_PORTS="$(TOP_SCAN_OUTPUTS)" $(LAYOUT_SCRIPT) scripts/placed_netlist.tcl,gate_copies); \
	$(call expect_fail,python3 scripts/power_table.py --cells $(SELFTEST)/power_cut.tsv --report $(SELFTEST)/power_report.json --title selftest --out $(SELFTEST)/power_cut.txt,power_fields); \
	$(call expect_fail,python3 scripts/power_table.py --cells $(SELFTEST)/power_one.tsv --report $(SELFTEST)/power_report.json --title selftest --out $(SELFTEST)/power_one.txt,power_sum); \
	$(call expect_fail,python3 scripts/register_activity.py --design design.json --vcd $(SELFTEST)/empty.vcd --source selftest $(ACTIVITY_SRAMS) --out $(SELFTEST)/activity.txt,activity); \
	$(call expect_fail,$(call clear_arc_check,$(TOP_SLOW_LIBS),$(SELFTEST)/clear_arc_off.sdc),clear_arc_off); \
	$(call expect_fail,$(call clear_arc_check,$(TOP_SLOW_LIBS),$(SELFTEST)/clear_arc_unbound.sdc),clear_arc_unbound); \
	$(call expect_fail,python3 scripts/register_activity.py --design design.json --vcd $(SELFTEST)/never_runs.vcd --source selftest --from-rise $(ACTIVITY_RUNNING) --out $(SELFTEST)/activity_rise.txt,activity_rise); \
	exit $$status
