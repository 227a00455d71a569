# Equivalence of the placed lane and its RTL, included by tools.mk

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

# The ECO's routed top against the patched RTL, with the lanes and the SRAMs as
# boxes. Its netlist comes from release 1.2's synthesis and the ECO script, not
# from the patched synthesis, whose stages serve only as hints. The job runs in
# another folder, so the libraries go into it by their real paths.
define EQUIVALENCE_ECO1
	rm -rf $(ECO1_EQ)/inputs/stages $(ECO1_EQ)/inputs/reference.* $(ECO1_EQ)/job.yaml \
	  $(ECO1_EQ)/report.json $(ECO1_EQ)/eqcheck.log $(ECO1_EQ)/eqcheck.out
	cp -r $(ECO1)/synth/stages $(ECO1_EQ)/inputs/stages
	$(GATESYN) ref --top cdr_top $(addprefix --lib ,$(ECO1_EQ_LIBS)) $(addprefix --remove-port ,$(ECO1_SCAN_OUTPUTS)) \
	  --findings $(ECO1_EQ)/inputs/reference.findings -o $(ECO1_EQ)/inputs/reference.v $(ECO1_TOP_SOURCES) \
	  > $(ECO1_EQ)/reference.log 2>&1 || { tail -20 $(ECO1_EQ)/reference.log; false; }
	sed -e "s|@LIBERTY@|$(call eq_liberty,$(foreach lib,$(ECO1_EQ_LIBS),$(or $(realpath $(lib)),$(lib))))|" \
	  -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET_S@|$(EQ_BUDGET_S)|' tools/eq_top_eco1.yaml.in > $(ECO1_EQ)/job.yaml
	cd "$$(realpath $(ECO1_EQ))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  grep -h -o '"\(compare_points_compared\|differences_found\|open\)": *[0-9]*' report.json; \
	  exit $$status; }
endef
