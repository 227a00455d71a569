# Equivalence of the placed lane and the routed top with their RTL, included by tools.mk

EQCHECK ?= eqcheck
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 1800

# the libraries as a quoted, comma-separated list for the job file
comma = ,
eq_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# gatesyn writes the reference from the RTL, without the scan outputs, and
# eqcheck proves the netlist against it with synthesis's stages as hints.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder of LANE_EQ with all it reads in inputs/ below.
define EQUIVALENCE_LANE
	rm -rf $(LANE_EQ)/inputs/stages $(LANE_EQ)/inputs/reference.* $(LANE_EQ)/job.yaml \
	  $(LANE_EQ)/report.json $(LANE_EQ)/eqcheck.log $(LANE_EQ)/eqcheck.out
	cp -r $(LANE)/synth/stages $(LANE_EQ)/inputs/stages
	$(GATESYN) ref --top cdr_lane $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(LANE_SCAN_OUTPUTS)) \
	  --findings $(LANE_EQ)/inputs/reference.findings -o $(LANE_EQ)/inputs/reference.v $(LANE_SOURCES) \
	  > $(LANE_EQ)/reference.log 2>&1 || { tail -20 $(LANE_EQ)/reference.log; false; }
	sed -e "s|@LIBERTY@|$(call eq_liberty,$(SLOW_LIBS))|" -e 's|@THREADS@|$(EQ_THREADS)|' \
	  -e 's|@BUDGET_S@|$(EQ_BUDGET_S)|' tools/eq_lane.yaml.in > $(LANE_EQ)/job.yaml
	cd "$$(realpath $(LANE_EQ))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  grep -h -o '"\(compare_points_compared\|differences_found\|open\)": *[0-9]*' report.json; \
	  exit $$status; }
endef

# The routed top against its RTL, with the lanes and the SRAMs as boxes. The
# job runs in another folder, so the libraries go into it by their real paths.
define EQUIVALENCE_TOP
	rm -rf $(TOP_EQ)/inputs/stages $(TOP_EQ)/inputs/reference.* $(TOP_EQ)/job.yaml \
	  $(TOP_EQ)/report.json $(TOP_EQ)/eqcheck.log $(TOP_EQ)/eqcheck.out
	cp -r $(TOP)/synth/stages $(TOP_EQ)/inputs/stages
	$(GATESYN) ref --top cdr_top $(addprefix --lib ,$(TOP_EQ_LIBS)) $(addprefix --remove-port ,$(TOP_SCAN_OUTPUTS)) \
	  --findings $(TOP_EQ)/inputs/reference.findings -o $(TOP_EQ)/inputs/reference.v $(TOP_SOURCES) \
	  > $(TOP_EQ)/reference.log 2>&1 || { tail -20 $(TOP_EQ)/reference.log; false; }
	sed -e "s|@LIBERTY@|$(call eq_liberty,$(foreach lib,$(TOP_EQ_LIBS),$(or $(realpath $(lib)),$(lib))))|" \
	  -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET_S@|$(EQ_BUDGET_S)|' tools/eq_top.yaml.in > $(TOP_EQ)/job.yaml
	cd "$$(realpath $(TOP_EQ))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  grep -h -o '"\(compare_points_compared\|differences_found\|open\)": *[0-9]*' report.json; \
	  exit $$status; }
endef
