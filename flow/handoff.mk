# Hand-off views of both levels, from the final databases

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_SCRIPTS := $(REPO_ROOT)/flow/handoff
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_STAGE = STAGE_TIMES=$(HANDOFF)/handoff.log $(REPO_ROOT)/flow/common/stage.sh
HANDOFF_JOBS ?= 3
HANDOFF_RUN = python3 $(HANDOFF_SCRIPTS)/run.py --log $(HANDOFF)/handoff.log --logs $(HANDOFF)/log --jobs $(HANDOFF_JOBS)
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
HANDOFF_FIGURES = $(HANDOFF)/figures
HANDOFF_LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,max min,\
  $(HANDOFF)/lib/equ_lane_func_$(tag_$(corner))_$(side).lib))
HANDOFF_TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,max min,\
  $(HANDOFF)/lib/equ_top_$(mode)_$(tag_$(corner))_$(side).lib)))
HANDOFF_VIEWS_TCL = $(BACKEND_TCL) $(HANDOFF_SCRIPTS)/views.tcl $(HANDOFF_SCRIPTS)/liberty.py
# views LEVEL MODE CORNER: the port figures of one mode and corner, then the
# late and the early Liberty view written from them
handoff_view = $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) VIEW_CORNER=$(3) \
  HANDOFF_FIGURES=$(HANDOFF_FIGURES)/equ_$(1)_$(2)_$(tag_$(3)).txt HANDOFF_SPEF=$(HANDOFF)/spef/equ_$(1)_$(tag_$(3)).spef \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl && python3 $(HANDOFF_SCRIPTS)/liberty.py \
  $(HANDOFF_FIGURES)/equ_$(1)_$(2)_$(tag_$(3)).txt --max $(HANDOFF)/lib/equ_$(1)_$(2)_$(tag_$(3))_max.lib \
  --min $(HANDOFF)/lib/equ_$(1)_$(2)_$(tag_$(3))_min.lib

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
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef $(HANDOFF_FIGURES)
	$(HANDOFF_STAGE) handoff-lane-views $(HANDOFF_STAMPS)/lane_views \
	  $(LANE_FINAL)/equ_lane.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_lane_$(tag_$(corner)).spef) \
	  $(LANE_SDC) $(HANDOFF_VIEWS_TCL) -- \
	  $(HANDOFF_RUN) $(foreach corner,$(HANDOFF_CORNERS),--step lane_func_$(tag_$(corner)) \
	    "HANDOFF_LEF=$(if $(filter slow,$(corner)),$(HANDOFF)/lef/equ_lane.lef) $(call handoff_view,lane,func,$(corner))")

# Top views, one mode and corner a session, on the lane views above
handoff-top-views: handoff-lane-views
	$(HANDOFF_STAGE) handoff-top-views $(HANDOFF_STAMPS)/top_views \
	  $(TOP_FINAL)/equ_top.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_top_$(tag_$(corner)).spef) \
	  $(HANDOFF_LANE_LIBS) $(TOP_SDC) $(HANDOFF_VIEWS_TCL) -- \
	  $(HANDOFF_RUN) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--step top_$(mode)_$(tag_$(corner)) \
	    "HANDOFF_LANE_MAX=$(HANDOFF)/lib/equ_lane_func_$(tag_$(corner))_max.lib \
	    HANDOFF_LANE_MIN=$(HANDOFF)/lib/equ_lane_func_$(tag_$(corner))_min.lib \
	    HANDOFF_LEF=$(if $(filter func800.slow,$(mode).$(corner)),$(HANDOFF)/lef/equ_top.lef) \
	    $(call handoff_view,top,$(mode),$(corner))"))

# Each view read back as a user would
#
# The first batch reads the LEF, Liberty and GDS back and times each level
# on its netlists, the top flat with every lane on its own netlist. The
# second times each pair of Liberty views in a wrapper against the flat
# figures. Both batches run before the result is taken.
HANDOFF_CHECK_SCRIPTS = $(addprefix $(HANDOFF_SCRIPTS)/,check_views.tcl check_liberty.py check_gds.py ports.tcl \
  flat_ports.tcl model_ports.tcl)
HANDOFF_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF) MACRO_LIB=$(KIT_BUILD)/fakeregfile_64x64.lib
HANDOFF_TIMED = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),top.$(mode).$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),lane.func.$(corner))
timed_name = $(subst $(space),_,$(wordlist 1,2,$(subst ., ,$(1))) $(tag_$(word 3,$(subst ., ,$(1)))))
timed_env = LEVEL=$(word 1,$(subst ., ,$(1))) MODE=$(word 2,$(subst ., ,$(1))) VIEW_CORNER=$(word 3,$(subst ., ,$(1))) \
  FIGURES=$(HANDOFF)/check/flat_$(call timed_name,$(1)).txt
empty :=
space := $(empty) $(empty)

handoff-check: handoff-gds handoff-top-views
	mkdir -p $(HANDOFF)/check
	$(HANDOFF_STAGE) handoff-check $(HANDOFF_STAMPS)/check \
	  $(HANDOFF)/gds/equ_top.gds $(HANDOFF)/gds/equ_lane.gds $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef \
	  $(HANDOFF_LANE_LIBS) $(HANDOFF_TOP_LIBS) $(HANDOFF)/netlist/equ_top.v $(HANDOFF)/netlist/equ_lane.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/equ_top_$(tag_$(corner)).spef $(HANDOFF)/spef/equ_lane_$(tag_$(corner)).spef) \
	  $(TOP_FINAL)/equ_top.def $(LANE_FINAL)/equ_lane.def $(HANDOFF_CHECK_SCRIPTS) -- \
	  sh -c '$(HANDOFF_RUN) \
	    $(foreach timed,$(HANDOFF_TIMED),--step flat_$(call timed_name,$(timed)) \
	      "$(HANDOFF_CHECK_ENV) $(call timed_env,$(timed)) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/flat_ports.tcl") \
	    --step check_views "$(HANDOFF_CHECK_ENV) DEF_TOP=$(TOP_FINAL)/equ_top.def DEF_LANE=$(LANE_FINAL)/equ_lane.def \
	      $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_views.tcl" \
	    --step check_liberty "python3 $(HANDOFF_SCRIPTS)/check_liberty.py $(HANDOFF)/lib \
	      --views equ_lane_func $(addprefix equ_top_,$(HANDOFF_MODES))" \
	    --step check_gds "$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF)/gds/equ_top.gds \
	      --lane $(HANDOFF)/gds/equ_lane.gds --lef $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef"; first=$$?; \
	  $(HANDOFF_RUN) \
	    $(foreach timed,$(HANDOFF_TIMED),--step model_$(call timed_name,$(timed)) \
	      "$(HANDOFF_CHECK_ENV) $(call timed_env,$(timed)) WORK=$(HANDOFF)/check \
	      $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl"); second=$$?; \
	  [ $$first -eq 0 ] && [ $$second -eq 0 ]'

# Bad inputs on which each check must fail, after a hand-off run
HANDOFF_CASES = $(HANDOFF)/cases
CASE_LEF = $(HANDOFF_CASES)/lef_pin_missing
CASE_LIB = $(HANDOFF_CASES)/lib_arc_removed
CASE_OLD = $(HANDOFF_CASES)/views_write_timing_model
CASE_GDS = $(HANDOFF_CASES)/gds_lane_missing

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(CASE_LEF)/lef $(CASE_LIB)/lib $(CASE_OLD)/lib $(CASE_GDS)

	@echo "case handoff_lef_pin_missing: the top abstract without one pin, read back"
	python3 $(REPO_ROOT)/tests/cases/handoff_lef_pin_missing.py $(HANDOFF)/lef/equ_top.lef $(CASE_LEF)/lef/equ_top.lef
	cp $(HANDOFF)/lef/equ_lane.lef $(CASE_LEF)/lef/
	ln -s $(HANDOFF)/lib $(CASE_LEF)/lib
	! $(HANDOFF_CHECK_ENV) HANDOFF=$(CASE_LEF) DEF_TOP=$(TOP_FINAL)/equ_top.def DEF_LANE=$(LANE_FINAL)/equ_lane.def \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_views.tcl > $(CASE_LEF)/check_views.log 2>&1
	grep "FAILED" $(CASE_LEF)/check_views.log

	@echo "case handoff_lib_arc_removed: func800 at SS without the worst input's setup arc, timed and compared"
	for side in max min; do python3 $(REPO_ROOT)/tests/cases/handoff_lib_arc_removed.py \
	  $(HANDOFF)/lib/equ_top_func800_SS_$$side.lib $(CASE_LIB)/lib/equ_top_func800_SS_$$side.lib \
	  --figures $(HANDOFF)/check/flat_top_func800_SS.txt || exit 1; done
	for file in $(HANDOFF)/lib/equ_top_func800_TT_*.lib $(HANDOFF)/lib/equ_top_func800_FF_*.lib; do ln -s $$file $(CASE_LIB)/lib/; done
	! $(HANDOFF_CHECK_ENV) LEVEL=top MODE=func800 VIEW_CORNER=slow VIEW=$(CASE_LIB)/lib/equ_top_func800_SS \
	  FIGURES=$(HANDOFF)/check/flat_top_func800_SS.txt WORK=$(CASE_LIB) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl > $(CASE_LIB)/model_ports.log 2>&1
	grep -A3 "FAILED" $(CASE_LIB)/model_ports.log
	! python3 $(HANDOFF_SCRIPTS)/check_liberty.py $(CASE_LIB)/lib --views equ_top_func800 > $(CASE_LIB)/check_liberty.log 2>&1
	grep -B1 "FAILED" $(CASE_LIB)/check_liberty.log

	@echo "case handoff_views_write_timing_model: the views of release 1.0 at FF, compared as early and late views"
	$(HANDOFF_ENV) HANDOFF_LEVEL=lane HANDOFF_MODE=func VIEW_CORNER=fast HANDOFF_SPEF=$(HANDOFF)/spef/equ_lane_FF.spef \
	  HANDOFF_LIB=$(CASE_OLD)/lib/equ_lane_func_FF.lib \
	  $(HANDOFF_OPENROAD) $(REPO_ROOT)/tests/cases/handoff_views_write_timing_model.tcl > $(CASE_OLD)/lane_views.log 2>&1
	$(HANDOFF_ENV) HANDOFF_LEVEL=top HANDOFF_MODE=func800 VIEW_CORNER=fast HANDOFF_SPEF=$(HANDOFF)/spef/equ_top_FF.spef \
	  HANDOFF_LANE_LIB=$(CASE_OLD)/lib/equ_lane_func_FF.lib HANDOFF_LIB=$(CASE_OLD)/lib/equ_top_func800_FF.lib \
	  $(HANDOFF_OPENROAD) $(REPO_ROOT)/tests/cases/handoff_views_write_timing_model.tcl > $(CASE_OLD)/top_views.log 2>&1
	for level in lane_func top_func800; do for side in max min; do \
	  ln -sf equ_$${level}_FF.lib $(CASE_OLD)/lib/equ_$${level}_FF_$$side.lib; done; done
	! $(HANDOFF_CHECK_ENV) LEVEL=lane MODE=func VIEW_CORNER=fast VIEW=$(CASE_OLD)/lib/equ_lane_func_FF \
	  FIGURES=$(HANDOFF)/check/flat_lane_func_FF.txt WORK=$(CASE_OLD) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl > $(CASE_OLD)/model_ports_lane.log 2>&1
	grep "FAILED" $(CASE_OLD)/model_ports_lane.log
	! $(HANDOFF_CHECK_ENV) LEVEL=top MODE=func800 VIEW_CORNER=fast VIEW=$(CASE_OLD)/lib/equ_top_func800_FF \
	  FIGURES=$(HANDOFF)/check/flat_top_func800_FF.txt WORK=$(CASE_OLD) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_ports.tcl > $(CASE_OLD)/model_ports_top.log 2>&1
	grep "FAILED" $(CASE_OLD)/model_ports_top.log

	@echo "case handoff_gds_lane_missing: the merged GDS without one lane, streamed and counted"
	$(KLAYOUT_PYTHON) $(REPO_ROOT)/tests/cases/handoff_gds_lane_missing.py $(HANDOFF)/gds/equ_top.gds $(CASE_GDS)/equ_top.gds
	! $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(CASE_GDS)/equ_top.gds --lane $(HANDOFF)/gds/equ_lane.gds \
	  --lef $(HANDOFF)/lef/equ_top.lef $(HANDOFF)/lef/equ_lane.lef > $(CASE_GDS)/check_gds.log 2>&1
	grep "FAILED" $(CASE_GDS)/check_gds.log
	@echo "handoff-cases: every check failed on its bad input"
