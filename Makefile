# Forsterite-EQU build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
JOBS        ?= 4

export TMPDIR ?= /tmp

.PHONY: all ci lock bench bench-lane bench-top early check-floorplan \
        test-units signoff signoff-lane signoff-top clean

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk

# project checks that CI runs at every landing
ci: lock bench test-units lane-gpl early check-floorplan

lock:
	signoff lock

bench: bench-top bench-lane

# the bench and its mutants, at each level
bench-top:
	signoff run signoff/equ_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_bench

bench-lane:
	signoff run signoff/equ_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lane_bench

# constraints and taps before routing, every level
early: lane-gpl top-synth
	signoff run signoff/equ_lane.toml -j $(JOBS) --early $(LANE_GPL_ODB) --out $(BUILD)/signoff/early_lane
	signoff run signoff/equ_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

# unit benches
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*.sv)))

test-units: $(addprefix $(BUILD)/unit/,$(addsuffix .pass,$(UNIT_BENCHES)))

$(BUILD)/unit/%.pass: tb/unit/%.sv $(wildcard rtl/*.sv model/*.sv tb/sim/*.sv)
	@echo "unit bench $*"
	@mkdir -p $(BUILD)/unit/$*
	verilator --binary --timing -Wno-fatal -j $(JOBS) --top-module $* -Mdir $(BUILD)/unit/$* -o $* \
	  rtl/equ_pkg.sv model/*.sv tb/sim/asap7_cells.sv $(filter-out rtl/equ_pkg.sv,$(wildcard rtl/*.sv)) $< > $(BUILD)/unit/$*.build.log 2>&1
	$(BUILD)/unit/$*/$* | tee $(BUILD)/unit/$*.log | tail -3
	grep -q "PASS" $(BUILD)/unit/$*.log && ! grep -q "FAIL" $(BUILD)/unit/$*.log
	touch $@

# Whole sign-off of both levels, lane first, then the project's own checks
#
# The checks all run, and the target fails at the end if one failed. Each
# step's wall time joins the flow stages' in build/stage_times.txt.
TIMES = $(abspath $(BUILD))/stage_times.txt
timed = start=$$(date +%s); status=0; { $(2); } || status=$$?; \
  echo "$$(date -u +%Y-%m-%dT%H:%M:%SZ) $(1) $$(( $$(date +%s) - start )) s" >> $(TIMES); exit $$status

#
# The checks on the final netlists run beside the sign-off runs (make -j);
# the checks on the sign-off's results (flat timing, clock slew, IR) follow
# them. SIGNOFF_FLAGS passes flags such as --release to both sign-off runs.
SIGNOFF_FLAGS ?=
POST_NETLIST := scan-sim reset-x x400g vt-util upf-check
POST_SIGNOFF := flat-timing clock-slew ir-total-reseed ir-maps

signoff:
	status=0; $(MAKE) -k signoff-lane signoff-top $(POST_NETLIST) || status=1; \
	$(MAKE) -k $(POST_SIGNOFF) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed (see above)"; fi; exit $$status

signoff-lane: lane-final
	$(call timed,signoff-lane,signoff run signoff/equ_lane.toml -j $(JOBS) $(SIGNOFF_FLAGS))

signoff-top: top-final signoff-lane
	$(call timed,signoff-top,signoff run signoff/equ_top.toml -j $(JOBS) $(SIGNOFF_FLAGS))

clean:
	rm -rf $(BUILD)/*

# Bump positions of the top, from its floorplan
#
# The grid's top row lies on the north channel's centre line (325.89 um) and
# its bottom row in the strip, so that both are fed from bumps of their own.
bumps: top-floorplan
	GEN_BUMPS="-odb $(TOP_FLOORPLAN_ODB) -region {297.324 38.07 594.702 320.76} -origin_y 25.89" \
	  openroad -exit -no_splash scripts/gen_bumps.tcl
	sed -i 's|$(REPO_ROOT)/||' signoff/equ_top_power.toml

# Checks on the routed layouts, after the whole sign-off runs of both levels
#
# The chain lists come from the stitching stages: the lane's is read back from
# its placed database, the top's is written by its stitcher at the tree stage. The shift
# simulations then flush patterns through the final netlists.
POST := $(BUILD)/post
LANE_CHAINS := $(POST)/equ_lane.chains
TOP_CHAINS := $(TOP_BUILD)/cts/scan_chains.txt
LANE_FINAL_V := $(LANE_FINAL)/equ_lane.v
TOP_FINAL_V := $(TOP_FINAL)/equ_top.v
# lane n's chains are top chains 5 + 4 n to 8 + 4 n
LANE_CHAIN_SPECS := $(foreach n,0 1 2 3 4 5 6 7,$(LANE_CHAINS)@u_lane$(n)+$(shell echo $$((5 + 4 * $(n)))))

.PHONY: post scan-chains scan-sim reset-x x400g x400g-case flat-timing vt-util ir-total ir-total-reseed ir-total-cases ir-maps clock-slew \
        upf-check upf-check-cases

post: $(POST_NETLIST) $(POST_SIGNOFF)

scan-chains: lane-place
	mkdir -p $(POST)
	ODB=$(LANE_GPL_ODB) CHAINS=$(LANE_CHAINS) openroad -no_init -no_splash -exit scripts/scan_chain_list.tcl

scan-sim: scan-chains lane-final top-final
	$(call timed,scan-sim-lane,scripts/scan_shift_sim.sh equ_lane $(POST)/scan_lane $(LANE_FINAL_V) -- $(LANE_CHAINS))
	$(call timed,scan-sim-top,scripts/scan_shift_sim.sh equ_top $(POST)/scan_top $(TOP_FINAL_V) $(LANE_FINAL_V) -- $(TOP_CHAINS) $(LANE_CHAIN_SPECS))

reset-x: lane-final top-final
	$(call timed,reset-x-lane,scripts/reset_x_sim.sh lane $(POST)/reset_x_lane $(LANE_FINAL_V))
	$(call timed,reset-x-top,scripts/reset_x_sim.sh top $(POST)/reset_x_top $(TOP_FINAL_V) $(LANE_FINAL_V))

# 400G simulation of the final netlists, lanes 4 to 7 unknown while VDDS is
# off, and its bad input (one clamp gate bypassed), which must fail. Each
# compile takes about 7 GB, so the two do not run side by side.
x400g: lane-final top-final
	$(call timed,x400g,scripts/x400g_sim.sh $(POST)/x400g $(TOP_FINAL_V) $(LANE_FINAL_V))

x400g-case: lane-final top-final
	status=0; X400G_CASE=tests/cases/x400g_clamp_bypass.sed \
	  scripts/x400g_sim.sh $(POST)/x400g_case $(TOP_FINAL_V) $(LANE_FINAL_V) || status=$$?; \
	test $$status -eq 1 && grep -q "unknown in always-on register top u_link5/pool_sum_valid" $(POST)/x400g_case/sim.log

# UPF names against the final top netlist, and its bad inputs, each of which
# must fail: a control that is not in the netlist, and the north and south
# controls swapped
upf-check: top-final
	$(call timed,upf-check,python3 scripts/check_upf.py upf/equ_top.upf $(TOP_FINAL_V) $(POST)/upf_check.txt)

UPF_CASES := upf_missing_control upf_swapped_controls

upf-check-cases: top-final
	mkdir -p $(POST)/upf_cases
	for case in $(UPF_CASES); do \
	  sed -f tests/cases/$$case.sed upf/equ_top.upf > $(POST)/upf_cases/$$case.upf; \
	  if cmp -s upf/equ_top.upf $(POST)/upf_cases/$$case.upf; then echo "case $$case: changed nothing"; exit 1; fi; \
	  status=0; python3 scripts/check_upf.py $(POST)/upf_cases/$$case.upf $(TOP_FINAL_V) > $(POST)/upf_cases/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $$case: exit $$status, not 1"; exit 1; fi; \
	  echo "case $$case: fails as it must ($$(grep -m1 '^FAIL' $(POST)/upf_cases/$$case.log))"; \
	done

# every mode and corner, on the netlists and parasitics of the sign-off runs,
# or with FLAT_FROM=flow on the flow's final netlists and extraction
FLAT_FROM ?= signoff
FLAT_INPUTS_flow = TOP_NETLIST=$(TOP_FINAL)/equ_top.v TOP_SPEF=$(TOP_FINAL)/equ_top.spef \
  LANE_NETLIST=$(LANE_FINAL)/equ_lane.v LANE_SPEF=$(LANE_FINAL)/equ_lane.spef
FLAT_INPUTS_signoff =

# The three modes run side by side, each mode's two corners in turn.
flat-timing:
	mkdir -p $(POST)/flat_$(FLAT_FROM)
	$(call timed,flat-timing,for mode in func800 func400 shift; do ( for corner in slow fast; do \
	  log=$(POST)/flat_$(FLAT_FROM)/$${mode}_$${corner}.log; rm -f $$log.status; \
	  $(FLAT_INPUTS_$(FLAT_FROM)) FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD)) MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; echo $$? > $$log.status; done ) & done; wait; \
	failed=0; for mode in func800 func400 shift; do for corner in slow fast; do \
	  log=$(POST)/flat_$(FLAT_FROM)/$${mode}_$${corner}.log; \
	  grep "^flat_timing" $$log || tail -5 $$log; \
	  [ "$$(cat $$log.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); done; done; \
	echo "flat timing: $$failed of 6 runs failed"; [ $$failed -eq 0 ])

# Clock slew at every pin of the top's trees, each mode and corner, on the
# sign-off runs' netlist and parasitics, or with SLEW_FROM=flow on the flow's
SLEW_FROM ?= signoff

clock-slew:
	mkdir -p $(POST)/clock_slew_$(SLEW_FROM)
	$(call timed,clock-slew,failed=0; for corner in slow typical fast; do for mode in func800 func400 shift; do \
	  log=$(POST)/clock_slew_$(SLEW_FROM)/$${mode}_$${corner}.log; \
	  LAYOUT_FROM=$(SLEW_FROM) FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD)) MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/check_clock_slew.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep "^check_clock_slew: $$mode $$corner" $$log || tail -5 $$log; done; done; \
	if [ $$failed -eq 0 ]; then echo "clock slew: PASS"; else echo "clock slew: FAIL in $$failed of 9 runs"; false; fi)

vt-util: lane-final top-final
	$(call timed,vt-util-lane,ODB=$(LANE_FINAL)/equ_lane.odb UTIL_TARGET=54 UTIL_TOLERANCE=6 openroad -no_init -no_splash -exit scripts/check_vt_util.tcl)
	$(call timed,vt-util-top,ODB=$(TOP_FINAL)/equ_top.odb openroad -no_init -no_splash -exit scripts/check_vt_util.tcl)

# Static IR drop of both levels per rail at 1.25 times the peak draw, and
# its maps. ir-total estimates the peak from the whole runs' results alone,
# with all of the re-seed logic's power in its 96 cycles, an upper bound that
# the lane's run over the re-seed itself (ir-total-reseed, the check of make
# post) showed to be far too high.
IR_MAPS := $(POST)/ir
IR_TOTAL := $(IR_MAPS)/ir_total.json
IR_PYTHON := openroad -python -no_splash -exit
IR_INPUTS := --top $(BUILD)/signoff/equ_top --lane $(BUILD)/signoff/equ_lane --odb $(TOP_FINAL)/equ_top.odb

ir-total:
	mkdir -p $(IR_MAPS)
	$(call timed,ir-total,$(IR_PYTHON) scripts/ir_total.py $(IR_INPUTS) --json $(IR_TOTAL))

# The total with the lane's own power and IR run over its first re-seed,
# the peak window (signoff/equ_lane_reseed.toml, power and ir only)
LANE_RESEED := $(BUILD)/signoff/equ_lane_reseed
LANE_RESEED_CHECKS := power,ir
ir-total-reseed:
	mkdir -p $(IR_MAPS)
	$(call timed,signoff-lane-reseed,signoff run signoff/equ_lane_reseed.toml --only $(LANE_RESEED_CHECKS) -j $(JOBS) --out $(LANE_RESEED))
	$(call timed,ir-total-reseed,$(IR_PYTHON) scripts/ir_total.py $(IR_INPUTS) --lane-peak $(LANE_RESEED) \
	  --json $(IR_MAPS)/ir_total_reseed.json && \
	for net in VDD VSS; do \
	  $(IR_PYTHON) scripts/ir_map.py $(LANE_RESEED)/ir/$$net.voltage.csv $(IR_MAPS)/equ_lane_reseed_$$net.png \
	    --odb $(LANE_FINAL)/equ_lane.odb --scale 1.25 --full-scale 1.0 --title "equ_lane in a re-seed" \
	    --source "the lane's power and IR run over its first re-seed" || exit 1; done)

# the total on bad inputs, each of which must fail
ir-total-cases:
	for case in top/VDDS=ir_drops_tripled top/VSS=ir_lane_row_missing lane/VDD=ir_line_cut; do \
	  if $(IR_PYTHON) scripts/ir_total.py $(IR_INPUTS) --case $${case%=*}=tests/cases/$${case#*=}.awk; then \
	    echo "ir_total passed the bad case $$case"; exit 1; fi; done
	if $(IR_PYTHON) scripts/ir_total.py $(IR_INPUTS) --lane-peak $(LANE_RESEED) --case lane/VDD=tests/cases/ir_line_cut.awk; then \
	  echo "ir_total passed the bad case lane/VDD=ir_line_cut in the peak window"; exit 1; fi

ir-maps: ir-total-reseed
	$(call timed,ir-maps,$(IR_PYTHON) scripts/ir_map.py $(IR_MAPS)/VDDS.grid.csv $(IR_MAPS)/equ_top_VDDS.png --net VDDS --solve \
	  --odb $(TOP_FINAL)/equ_top.odb --sources signoff/equ_top_power.toml \
	  --instances $(BUILD)/signoff/equ_top/power/instances.tsv \
	  --macro-report equ_lane=$(BUILD)/signoff/equ_lane/report.json \
	  --scale-json $(IR_MAPS)/ir_total_reseed.json --full-scale 2.0 --title equ_top --source "own analysis of the final database" && \
	for net in VDD VSS; do \
	  $(IR_PYTHON) scripts/ir_map.py $(BUILD)/signoff/equ_top/ir/$$net.voltage.csv $(IR_MAPS)/equ_top_$$net.png \
	    --odb $(TOP_FINAL)/equ_top.odb --scale-json $(IR_MAPS)/ir_total_reseed.json --full-scale 2.0 --title equ_top \
	    --source "the top's sign-off run" || exit 1; done)

# Floorplan pictures of both final layouts (scripts/floorplan_picture.py),
# for the README and runs/
empty :=
space := $(empty) $(empty)
comma := ,
PICTURES := $(BUILD)/pictures
PICTURE_LEFS := $(subst $(space),$(comma),$(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef))

# Every layer of both final layouts (scripts/layout_picture.py), which needs
# the technology LEF for the layers' names
LAYER_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef,$(PICTURE_LEFS)

.PHONY: pictures
pictures: lane-final top-final
	mkdir -p $(PICTURES)
	klayout -zz -r scripts/floorplan_picture.py -rd design=$(LANE_FINAL)/equ_lane.def -rd lefs=$(PICTURE_LEFS) \
	  -rd out=$(PICTURES)/equ_lane.png
	klayout -zz -r scripts/floorplan_picture.py -rd design=$(TOP_FINAL)/equ_top.def \
	  -rd lefs=$(PICTURE_LEFS),$(LANE_ROUTED_VIEWS)/equ_lane.lef -rd block=equ_lane -rd block_def=$(LANE_FINAL)/equ_lane.def \
	  -rd out=$(PICTURES)/equ_top.png
	klayout -zz -r scripts/layout_picture.py -rd design=$(LANE_FINAL)/equ_lane.def -rd lefs=$(LAYER_LEFS) \
	  -rd out=$(PICTURES)/equ_lane_layers.png
	klayout -zz -r scripts/layout_picture.py -rd design=$(TOP_FINAL)/equ_top.def \
	  -rd lefs=$(LAYER_LEFS),$(LANE_ROUTED_VIEWS)/equ_lane.lef -rd out=$(PICTURES)/equ_top_layers.png
