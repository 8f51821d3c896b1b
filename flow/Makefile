# Goethite-EYE flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8
PYTHON ?= python3

# The platform sets DONT_USE_CELLS after the design's settings, so it is given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(BUILD_DIR)/results \
  LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

RULES = openroad -python -no_splash -exit $(PROJECT_ROOT)/signoff/floorplan_rules.py

.PHONY: synth floorplan place global-place cts grt route final views ci reports check check-bad early clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(BUILD_DIR)/results/3_3_place_gp.odb

place:
	$(ORFS) place

# Repair hold in shift after the tree
# The tree step repairs hold with the functional constraints. Paths that only shift times,
# from the scan ports and between rd_clk and core_clk on the one scan clock, get a pass of
# their own, in a session of its own because a second mode's SDC crashes the timer.
RESULTS = $(BUILD_DIR)/results

$(RESULTS)/4_1_cts.odb:
	$(ORFS) $@

$(RESULTS)/4_2_shift_hold.odb: $(RESULTS)/4_1_cts.odb $(PROJECT_ROOT)/flow/shift_hold.tcl $(PROJECT_ROOT)/constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $@ $(RESULTS)/4_cts.odb

cts: $(RESULTS)/4_2_shift_hold.odb
	$(ORFS) cts

grt: cts
	$(ORFS) $(BUILD_DIR)/results/5_1_grt.odb

# Timing ECO on the routed database
# The routed and filled layout is extracted as the final report extracts it, and each mode,
# in a session of its own, swaps cells on paths below the targets for a twin of another
# threshold voltage with the same footprint (flow/eco.tcl), so that no wire changes. The
# functional mode goes first; shift swaps only cells that feed scan inputs alone. The last
# session times the functional mode again on the result.
ECO = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl

$(RESULTS)/5_4_eco.odb: $(RESULTS)/4_2_shift_hold.odb $(PROJECT_ROOT)/flow/eco.tcl
	$(ORFS) cts
	$(ORFS) route
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract ECO_INPUT=5_3_fillcell.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func ECO_STEP=repair ECO_MODE=func \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_func.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_shift ECO_STEP=repair ECO_MODE=shift \
	  ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_4_eco_shift.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func_after ECO_STEP=report ECO_MODE=func ECO_LABEL=final \
	  ECO_INPUT=5_4_eco_shift.odb
	cp $(RESULTS)/5_4_eco_shift.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco_shift.odb $@
	@grep -h "^eco: " $(BUILD_DIR)/logs/5_4_eco_*.log

route: $(RESULTS)/5_4_eco.odb

final: route
	$(ORFS) finish

# Hand-off views
# Each corner's timing model is written in a session of its own, because with both corners
# loaded the fast model takes the slow clock-to-output.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
views: final
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/results/6_final.gds $(VIEWS_DIR)/goethite_eye.gds
	cp $(BUILD_DIR)/results/6_final.v $(VIEWS_DIR)/goethite_eye.v
	cp $(BUILD_DIR)/results/6_final.spef $(VIEWS_DIR)/goethite_eye.spef
	cp $(BUILD_DIR)/results/goethite_eye.lef $(VIEWS_DIR)/goethite_eye.lef
	cp $(BUILD_DIR)/results/goethite_eye_slow.lib $(VIEWS_DIR)/goethite_eye_ss.lib
	cp $(BUILD_DIR)/results/goethite_eye_fast.lib $(VIEWS_DIR)/goethite_eye_ff.lib
	cp $(PROJECT_ROOT)/constraints/func.sdc $(VIEWS_DIR)/goethite_eye_func.sdc
	cp $(PROJECT_ROOT)/constraints/shift.sdc $(VIEWS_DIR)/goethite_eye_shift.sdc
	cd $(PROJECT_ROOT) && $(PYTHON) signoff/clock_trunk.py --odb $(BUILD_DIR)/results/6_final.odb \
	  --report $(VIEWS_DIR)/goethite_eye_clock.md
	@echo "views: written to $(VIEWS_DIR)"

reports: global-place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(PYTHON) $(PROJECT_ROOT)/flow/report_density.py $(BUILD_DIR)/reports/region_density.json

check: global-place
	$(RULES) --odb $(BUILD_DIR)/results/3_3_place_gp.odb

# The bad case must fail the rules, each for its own reason
BAD_RULES = "FAIL  core " "FAIL  die " "FAIL  starting utilization" "FAIL  every DFFHQN swapped" \
  "FAIL  chain 2 runs from scan_in\[2\]" "FAIL  every scan flip-flop in exactly one chain" \
  "FAIL  chain 0: 3 flip-flops on core_clk (cfg_clk, core_clk)" \
  "FAIL  chain 0 ends on u_stream_fifo.u_sync.first_stage" "FAIL  longest chain"
check-bad:
	@mkdir -p $(BUILD_DIR)/reports
	@if $(RULES) --def $(PROJECT_ROOT)/tests/cases/floorplan_bad.def > $(BUILD_DIR)/reports/floorplan_bad.txt 2>&1; then \
	  echo "floorplan_rules passed a bad layout"; exit 1; \
	fi; \
	for rule in $(BAD_RULES); do \
	  if ! grep -q "^$$rule" $(BUILD_DIR)/reports/floorplan_bad.txt; then \
	    echo "floorplan_rules did not report: $$rule"; exit 1; \
	  fi; \
	done; \
	echo "floorplan_rules failed the bad layout on each of its planted faults, as it must"

early: global-place
	cd $(PROJECT_ROOT) && signoff run signoff/goethite_eye.toml --early $(BUILD_DIR)/results/3_3_place_gp.odb

ci: global-place reports check check-bad early

clean:
	rm -rf $(BUILD_DIR)

# Pass any other ORFS target through, such as orfs-do-place or orfs-run
orfs-%:
	$(ORFS) $* $(ORFS_ARGS)
