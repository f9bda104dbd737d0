# Hand-off views of both levels, from the final databases

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_SCRIPTS := $(REPO_ROOT)/flow/handoff
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_STAGE = STAGE_TIMES=$(HANDOFF)/handoff.log $(REPO_ROOT)/flow/common/stage.sh
HANDOFF_RUN = python3 $(HANDOFF_SCRIPTS)/run.py --log $(HANDOFF)/handoff.log --logs $(HANDOFF)/log --jobs 3
HANDOFF_ENV = REPO_ROOT=$(REPO_ROOT) BUILD_ROOT=$(BUILD_ROOT) FLOW_HOME=$(FLOW_HOME) NUM_CORES=1
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 1
HANDOFF_STA = sta -no_splash -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func800 func400
tag_slow := SS
tag_typical := TT
tag_fast := FF
HANDOFF_SIGNOFF = $(wildcard $(foreach level,top lane,$(BUILD_ROOT)/signoff/equ_$(level)/layout/final.odb \
  $(BUILD_ROOT)/signoff/equ_$(level)/parasitics/*.spef))
HANDOFF_LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/equ_lane_func_$(tag_$(corner)).lib)
HANDOFF_TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/equ_top_$(mode)_$(tag_$(corner)).lib))
HANDOFF_VIEWS_TCL = $(BACKEND_TCL) $(HANDOFF_SCRIPTS)/views.tcl $(wildcard $(REPO_ROOT)/flow/common/clock_slew.tcl)

.PHONY: handoff handoff-collect handoff-gds handoff-lane-views handoff-top-views handoff-check handoff-cases

# Run after lane-final and top-final, and after the whole sign-off runs for
# their extraction.
handoff: handoff-check
	python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF)
	grep -E "done in|FAILED|worst|Z handoff-" $(HANDOFF)/handoff.log | tail -80

# Netlists, parasitics, constraints and power intent
handoff-collect:
	mkdir -p $(HANDOFF_STAMPS)
	$(HANDOFF_STAGE) handoff-collect $(HANDOFF_STAMPS)/collect \
	  $(TOP_FINAL)/equ_top.v $(LANE_FINAL)/equ_lane.v $(TOP_FINAL)/equ_top.spef $(LANE_FINAL)/equ_lane.spef \
	  $(TOP_FINAL)/equ_top.odb $(LANE_FINAL)/equ_lane.odb $(HANDOFF_SIGNOFF) \
	  $(wildcard $(REPO_ROOT)/sdc/*.sdc $(REPO_ROOT)/upf/*.upf) $(HANDOFF_SCRIPTS)/collect.py -- \
	  $(HANDOFF_RUN) --step collect "python3 $(HANDOFF_SCRIPTS)/collect.py --build $(BUILD_ROOT) --repo $(REPO_ROOT) --out $(HANDOFF)"

# Top GDS with the lane's own layout in every lane
handoff-gds: handoff-collect
	$(HANDOFF_STAGE) handoff-gds $(HANDOFF_STAMPS)/gds \
	  $(TOP_FINAL)/equ_top.gds $(LANE_FINAL)/equ_lane.gds $(HANDOFF_SCRIPTS)/gds.py -- \
	  $(HANDOFF_RUN) --step gds "mkdir -p $(HANDOFF)/gds && cp $(LANE_FINAL)/equ_lane.gds $(HANDOFF)/gds/equ_lane.gds && \
	    $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds.py --top $(TOP_FINAL)/equ_top.gds --lane $(HANDOFF)/gds/equ_lane.gds \
	    --out $(HANDOFF)/gds/equ_top.gds"

# Lane views, one corner a session, and the lane's abstract
handoff-lane-views: handoff-collect
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef
	$(HANDOFF_STAGE) handoff-lane-views $(HANDOFF_STAMPS)/lane_views \
	  $(LANE_FINAL)/equ_lane.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_lane_$(tag_$(corner)).spef) \
	  $(LANE_SDC) $(HANDOFF_VIEWS_TCL) -- \
	  $(HANDOFF_RUN) $(foreach corner,$(HANDOFF_CORNERS),--step lane_func_$(tag_$(corner)) \
	    "$(HANDOFF_ENV) HANDOFF_LEVEL=lane HANDOFF_MODE=func VIEW_CORNER=$(corner) \
	    HANDOFF_SPEF=$(HANDOFF)/spef/equ_lane_$(tag_$(corner)).spef HANDOFF_LIB=$(HANDOFF)/lib/equ_lane_func_$(tag_$(corner)).lib \
	    HANDOFF_LEF=$(if $(filter slow,$(corner)),$(HANDOFF)/lef/equ_lane.lef) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl")

# Top views, one mode and corner a session, on the lane views above
handoff-top-views: handoff-lane-views
	$(HANDOFF_STAGE) handoff-top-views $(HANDOFF_STAMPS)/top_views \
	  $(TOP_FINAL)/equ_top.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_top_$(tag_$(corner)).spef) \
	  $(HANDOFF_LANE_LIBS) $(TOP_SDC) $(HANDOFF_VIEWS_TCL) -- \
	  $(HANDOFF_RUN) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--step top_$(mode)_$(tag_$(corner)) \
	    "$(HANDOFF_ENV) HANDOFF_LEVEL=top HANDOFF_MODE=$(mode) VIEW_CORNER=$(corner) \
	    HANDOFF_LANE_LIB=$(HANDOFF)/lib/equ_lane_func_$(tag_$(corner)).lib \
	    HANDOFF_SPEF=$(HANDOFF)/spef/equ_top_$(tag_$(corner)).spef HANDOFF_LIB=$(HANDOFF)/lib/equ_top_$(mode)_$(tag_$(corner)).lib \
	    HANDOFF_LEF=$(if $(filter func800.slow,$(mode).$(corner)),$(HANDOFF)/lef/equ_top.lef) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl"))

# Each view read back as a user would
#
# The first batch reads the LEF, Liberty and GDS back and times the top flat
# on its netlist. The second times the Liberty views in a wrapper against
# the flat figures. Both batches run before the result is taken.
HANDOFF_CHECK_SCRIPTS = $(addprefix $(HANDOFF_SCRIPTS)/,check_views.tcl check_liberty.py check_gds.py ports.tcl \
  flat_ports.tcl model_ports.tcl)
HANDOFF_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF)

handoff-check: handoff-gds handoff-top-views
	mkdir -p $(HANDOFF)/check
	$(HANDOFF_STAGE) handoff-check $(HANDOFF_STAMPS)/check \
	  $(HANDOFF)/gds/equ_top.gds $(HANDOFF)/gds/equ_lane.gds $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef \
	  $(HANDOFF_LANE_LIBS) $(HANDOFF_TOP_LIBS) $(HANDOFF)/netlist/equ_top.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_top_$(tag_$(corner)).spef) \
	  $(TOP_FINAL)/equ_top.def $(LANE_FINAL)/equ_lane.def $(HANDOFF_CHECK_SCRIPTS) -- \
	  sh -c '$(HANDOFF_RUN) \
	    --step check_views "$(HANDOFF_CHECK_ENV) DEF_TOP=$(TOP_FINAL)/equ_top.def DEF_LANE=$(LANE_FINAL)/equ_lane.def \
	      $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_views.tcl" \
	    --step check_liberty "python3 $(HANDOFF_SCRIPTS)/check_liberty.py $(HANDOFF)/lib \
	      --views equ_lane_func $(addprefix equ_top_,$(HANDOFF_MODES))" \
	    --step check_gds "$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF)/gds/equ_top.gds \
	      --lane $(HANDOFF)/gds/equ_lane.gds --lef $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef" \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--step flat_$(mode)_$(tag_$(corner)) \
	      "$(HANDOFF_CHECK_ENV) MODE=$(mode) VIEW_CORNER=$(corner) FIGURES=$(HANDOFF)/check/flat_$(mode)_$(tag_$(corner)).txt \
	      $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/flat_ports.tcl")); first=$$?; \
	  $(HANDOFF_RUN) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--step model_$(mode)_$(tag_$(corner)) \
	      "$(HANDOFF_CHECK_ENV) MODE=$(mode) VIEW_CORNER=$(corner) FIGURES=$(HANDOFF)/check/flat_$(mode)_$(tag_$(corner)).txt \
	      WORK=$(HANDOFF)/check $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl")); second=$$?; \
	  [ $$first -eq 0 ] && [ $$second -eq 0 ]'

# Bad inputs on which each check must fail, after a hand-off run
HANDOFF_CASES = $(HANDOFF)/cases
CASE_LEF = $(HANDOFF_CASES)/lef_pin_missing
CASE_LIB = $(HANDOFF_CASES)/lib_arc_removed
CASE_GDS = $(HANDOFF_CASES)/gds_lane_missing

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(CASE_LEF)/lef $(CASE_LIB)/lib $(CASE_GDS)

	@echo "case handoff_lef_pin_missing: the top abstract without one pin, read back"
	python3 $(REPO_ROOT)/tests/cases/handoff_lef_pin_missing.py $(HANDOFF)/lef/equ_top.lef $(CASE_LEF)/lef/equ_top.lef
	cp $(HANDOFF)/lef/equ_lane.lef $(CASE_LEF)/lef/
	ln -s $(HANDOFF)/lib $(CASE_LEF)/lib
	! FLOW_HOME=$(FLOW_HOME) HANDOFF=$(CASE_LEF) DEF_TOP=$(TOP_FINAL)/equ_top.def DEF_LANE=$(LANE_FINAL)/equ_lane.def \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_views.tcl > $(CASE_LEF)/check_views.log 2>&1
	grep "FAILED" $(CASE_LEF)/check_views.log

	@echo "case handoff_lib_arc_removed: func800 at SS without the worst input's setup arc, timed and compared"
	python3 $(REPO_ROOT)/tests/cases/handoff_lib_arc_removed.py $(HANDOFF)/lib/equ_top_func800_SS.lib \
	  $(CASE_LIB)/lib/equ_top_func800_SS.lib --figures $(HANDOFF)/check/flat_func800_SS.txt
	ln -s $(HANDOFF)/lib/equ_top_func800_TT.lib $(HANDOFF)/lib/equ_top_func800_FF.lib $(CASE_LIB)/lib/
	! $(HANDOFF_CHECK_ENV) MODE=func800 VIEW_CORNER=slow VIEW=$(CASE_LIB)/lib/equ_top_func800_SS.lib \
	  FIGURES=$(HANDOFF)/check/flat_func800_SS.txt WORK=$(CASE_LIB) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl > $(CASE_LIB)/model_ports.log 2>&1
	grep -A3 "FAILED" $(CASE_LIB)/model_ports.log
	! python3 $(HANDOFF_SCRIPTS)/check_liberty.py $(CASE_LIB)/lib --views equ_top_func800 > $(CASE_LIB)/check_liberty.log 2>&1
	grep -B1 "FAILED" $(CASE_LIB)/check_liberty.log

	@echo "case handoff_gds_lane_missing: the merged GDS without one lane, streamed and counted"
	$(KLAYOUT_PYTHON) $(REPO_ROOT)/tests/cases/handoff_gds_lane_missing.py $(HANDOFF)/gds/equ_top.gds $(CASE_GDS)/equ_top.gds
	! $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(CASE_GDS)/equ_top.gds --lane $(HANDOFF)/gds/equ_lane.gds \
	  --lef $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef > $(CASE_GDS)/check_gds.log 2>&1
	grep "FAILED" $(CASE_GDS)/check_gds.log
	@echo "handoff-cases: every check failed on its bad input"
