# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT ?= $(REPO_ROOT)/build
LANE_BUILD := $(BUILD_ROOT)/lane
TOP_BUILD := $(BUILD_ROOT)/top
KIT_BUILD := $(BUILD_ROOT)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so it is set on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
NUM_CORES := 8
# Synthesis keeps its own count, so that a change of the back end's count
# does not redo it.
SYNTH_CORES := 4
STAGE := STAGE_TIMES=$(BUILD_ROOT)/stage_times.txt $(REPO_ROOT)/flow/common/stage.sh
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  REPO_ROOT=$(REPO_ROOT) BUILD_ROOT=$(BUILD_ROOT) NUM_CORES=$(SYNTH_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ENV = REPO_ROOT=$(REPO_ROOT) BUILD_ROOT=$(BUILD_ROOT) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# Sources
LANE_SOURCES ?= $(addprefix $(REPO_ROOT)/rtl/,equ_pkg.sv equ_sram_64x64.sv equ_divider.sv \
  equ_cmul.sv equ_ingress.sv equ_grad.sv equ_pilot_corr.sv equ_reducer.sv \
  equ_reseed_cmul.sv equ_reseed.sv equ_lane_ctrl.sv equ_lane.sv)
TOP_SOURCES ?= $(addprefix $(REPO_ROOT)/rtl/,equ_pkg.sv equ_clock_gate.sv equ_clamp.sv equ_clamp_en.sv \
  equ_sync.sv equ_reset_sync.sv equ_lane_link.sv equ_pool_mult.sv equ_pool_hold.sv equ_pool.sv equ_seq.sv \
  equ_ctl_decode.sv equ_pm_hs.sv equ_top.sv)
LANE_SDC := $(addprefix $(REPO_ROOT)/sdc/,equ_lane_func.sdc equ_lane_shift.sdc equ_lane_ports.sdc)
TOP_SDC := $(addprefix $(REPO_ROOT)/sdc/,equ_top_func800.sdc equ_top_func400.sdc equ_top_shift.sdc equ_top_common.sdc)
COMMON_TCL := $(addprefix $(REPO_ROOT)/flow/common/,kit.tcl floorplan.tcl checks.tcl scan_swap.tcl report.tcl)

# Products
LANE_SYNTH_V := $(LANE_BUILD)/synth/equ_lane.v
LANE_FLOORPLAN_ODB := $(LANE_BUILD)/floorplan/equ_lane.odb
LANE_GPL_ODB := $(LANE_BUILD)/place/equ_lane.odb
LANE_VIEWS := $(LANE_BUILD)/views
TOP_SYNTH_V := $(TOP_BUILD)/synth/equ_top.v
TOP_FLOORPLAN_ODB := $(TOP_BUILD)/floorplan/equ_top.odb
TOP_GPL_ODB := $(TOP_BUILD)/place/equ_top.odb

.PHONY: kit lane-synth lane-floorplan lane-place lane-gpl lane-abstract \
  top-synth top-floorplan top-place check-floorplan

# Kit copies

kit: $(KIT_BUILD)/fakeregfile_64x64.lib

# The sign-off counts each SRAM at 3 mW separately, so the run-time view
# carries no power tables.
$(KIT_BUILD)/fakeregfile_64x64.lib: $(KIT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(REPO_ROOT)/flow/common/strip_power.py
	mkdir -p $(KIT_BUILD)
	python3 $(REPO_ROOT)/flow/common/strip_power.py $< $@

# Lane

LANE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(REPO_ROOT)/flow/lane/config.mk \
  WORK_HOME=$(LANE_BUILD)/orfs LANE_SOURCES='$(LANE_SOURCES)'
LANE_ORFS_OUT := $(LANE_BUILD)/orfs/results/asap7/equ_lane/base

lane-synth: kit
	$(STAGE) lane-synth $(LANE_BUILD)/synth/stamp \
	  $(LANE_SOURCES) $(LANE_SDC) $(REPO_ROOT)/flow/lane/config.mk $(KIT_BUILD)/fakeregfile_64x64.lib -- \
	  sh -c "mkdir -p $(LANE_BUILD)/synth && \
	    echo 'source $(REPO_ROOT)/sdc/equ_lane_func.sdc' > $(LANE_BUILD)/synth/orfs_func.sdc && \
	    $(LANE_ORFS) clean_synth >/dev/null && $(LANE_ORFS) synth && \
	    cp $(LANE_ORFS_OUT)/1_2_yosys.v $(LANE_SYNTH_V) && \
	    cp $(LANE_BUILD)/orfs/reports/asap7/equ_lane/base/synth_stat.txt $(LANE_BUILD)/synth/synth_stat.txt"

lane-floorplan: lane-synth
	$(STAGE) lane-floorplan $(LANE_BUILD)/floorplan/stamp \
	  $(LANE_SYNTH_V) $(LANE_SDC) $(COMMON_TCL) $(REPO_ROOT)/flow/lane/floorplan.tcl $(REPO_ROOT)/flow/lane/pdn.tcl -- \
	  sh -c "mkdir -p $(LANE_BUILD)/floorplan && \
	    $(FLOW_ENV) $(OPENROAD) -log $(LANE_BUILD)/floorplan/floorplan.log $(REPO_ROOT)/flow/lane/floorplan.tcl"

lane-place: lane-floorplan
	$(STAGE) lane-place $(LANE_BUILD)/place/stamp \
	  $(LANE_FLOORPLAN_ODB) $(LANE_SDC) $(COMMON_TCL) $(REPO_ROOT)/flow/lane/place.tcl -- \
	  sh -c "mkdir -p $(LANE_BUILD)/place && \
	    $(FLOW_ENV) $(OPENROAD) -log $(LANE_BUILD)/place/place.log $(REPO_ROOT)/flow/lane/place.tcl && \
	    $(FLOW_ENV) LEVEL=lane MODE=func $(OPENROAD) -log $(LANE_BUILD)/place/report_func.log $(REPO_ROOT)/flow/common/report.tcl"

lane-gpl: lane-place

# One corner a session, since a view written with several loaded takes the
# slow corner's clock to output.
lane-abstract: lane-place
	$(STAGE) lane-abstract $(LANE_VIEWS)/stamp \
	  $(LANE_GPL_ODB) $(LANE_SDC) $(COMMON_TCL) $(REPO_ROOT)/flow/lane/abstract.tcl -- \
	  sh -c "mkdir -p $(LANE_VIEWS) && for corner in slow typical fast; do \
	    $(FLOW_ENV) VIEW_CORNER=\$$corner $(OPENROAD) -log $(LANE_VIEWS)/abstract_\$$corner.log \
	      $(REPO_ROOT)/flow/lane/abstract.tcl || exit 1; done"

# Top

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(REPO_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_BUILD)/orfs TOP_SOURCES='$(TOP_SOURCES)'
TOP_ORFS_OUT := $(TOP_BUILD)/orfs/results/asap7/equ_top/base

top-synth: lane-abstract
	$(STAGE) top-synth $(TOP_BUILD)/synth/stamp \
	  $(TOP_SOURCES) $(TOP_SDC) $(REPO_ROOT)/flow/top/config.mk $(LANE_VIEWS)/equ_lane.lef $(LANE_VIEWS)/equ_lane_slow.lib -- \
	  sh -c "mkdir -p $(TOP_BUILD)/synth && \
	    echo 'source $(REPO_ROOT)/sdc/equ_top_func800.sdc' > $(TOP_BUILD)/synth/orfs_func800.sdc && \
	    $(TOP_ORFS) clean_synth >/dev/null && $(TOP_ORFS) synth && \
	    cp $(TOP_ORFS_OUT)/1_2_yosys.v $(TOP_SYNTH_V) && \
	    cp $(TOP_BUILD)/orfs/reports/asap7/equ_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt"

top-floorplan: top-synth
	$(STAGE) top-floorplan $(TOP_BUILD)/floorplan/stamp \
	  $(TOP_SYNTH_V) $(TOP_SDC) $(COMMON_TCL) $(LANE_VIEWS)/equ_lane.lef \
	  $(REPO_ROOT)/flow/top/floorplan.tcl $(REPO_ROOT)/flow/top/pdn.tcl -- \
	  sh -c "mkdir -p $(TOP_BUILD)/floorplan && \
	    $(FLOW_ENV) $(OPENROAD) -log $(TOP_BUILD)/floorplan/floorplan.log $(REPO_ROOT)/flow/top/floorplan.tcl"

top-place: top-floorplan
	$(STAGE) top-place $(TOP_BUILD)/place/stamp \
	  $(TOP_FLOORPLAN_ODB) $(TOP_SDC) $(COMMON_TCL) $(REPO_ROOT)/flow/common/scan_stitch.tcl $(LANE_VIEWS)/equ_lane_slow.lib $(REPO_ROOT)/flow/top/place.tcl -- \
	  sh -c "mkdir -p $(TOP_BUILD)/place && \
	    $(FLOW_ENV) $(OPENROAD) -log $(TOP_BUILD)/place/place.log $(REPO_ROOT)/flow/top/place.tcl && \
	    for mode in func800 func400; do \
	      $(FLOW_ENV) LEVEL=top MODE=\$$mode $(OPENROAD) -log $(TOP_BUILD)/place/report_\$$mode.log \
	        $(REPO_ROOT)/flow/common/report.tcl || exit 1; done"

# Floorplan rules, on the placed lane and the flow's sizes

check-floorplan: lane-place
	$(FLOW_ENV) LANE_ODB=$(LANE_GPL_ODB) $(OPENROAD) $(REPO_ROOT)/scripts/check_floorplan.tcl
