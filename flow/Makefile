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

# Trunk layer ECO, timing ECO and power recovery on the routed database
# A trunk net that the detailed router took below M5 away from its pins gets that detour
# replaced by an M6 run on a free track (flow/eco_trunk.py), and nothing else changes. The
# result is extracted as the final report extracts it, and each mode,
# in a session of its own, swaps cells on paths below the targets for a twin of another
# threshold voltage with the same footprint (flow/eco.tcl), so that no wire changes. The
# functional mode goes first. Power recovery then swaps cells with setup to spare for their
# slower twin, and shift swaps only cells that feed scan inputs alone. The last session times
# the functional mode again on the result.
ECO = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl

# The trunk rule allows 1 um of jogs a net away from its pins (clock_trunk), and the trunk
# layer ECO stops on a detour shape that it can not rewrite even within that (r18a, a 0.29 um
# detour on the bank1 branch), so it runs only when a net is over the allowance.
TRUNK_JOG_UM = 1.0
TRUNK_LAYERS = $(BUILD_DIR)/reports/5_4_trunk_layers.tsv

# Setup floors of the power recovery, in ps at the flow's 833 ps core period
# Release 2.2 signed off with 25.1 ps at 833 ps, and the recovery keeps 15 ps above that for the
# difference to sign-off's extraction. rd_clk paths keep the same slack at both grades, so
# their floor stands above release 2.2's 66.0 ps at 889 ps.
RECOVER_FLOOR_PS = 40
RECOVER_FLOOR_FIXED_PS = 75
# Hold at FF keeps release 2.1's 8.9 ps margin with 3 ps to spare.
RECOVER_HOLD_FLOOR_PS = 12

$(RESULTS)/5_4_eco.odb: $(RESULTS)/4_2_shift_hold.odb $(PROJECT_ROOT)/flow/eco.tcl \
  $(PROJECT_ROOT)/flow/eco_trunk.py $(PROJECT_ROOT)/signoff/clock_trunk_layers.py
	$(ORFS) cts
	$(ORFS) route
	openroad -python -no_splash -exit $(PROJECT_ROOT)/signoff/clock_trunk_layers.py --odb $(RESULTS)/5_3_fillcell.odb \
	  --out $(TRUNK_LAYERS) > $(BUILD_DIR)/logs/5_4_trunk_layers.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/5_4_trunk_layers.log; exit 1; }
	test -s $(TRUNK_LAYERS)
	awk -F '\t' '{ printf "eco: %s runs %s um below M5 away from its pins\n", $$1, $$2 }' $(TRUNK_LAYERS)
	if awk -F '\t' '$$2 > $(TRUNK_JOG_UM) { over = 1 } END { exit !over }' $(TRUNK_LAYERS); then \
	  openroad -python -no_splash -exit $(PROJECT_ROOT)/flow/eco_trunk.py --input $(RESULTS)/5_3_fillcell.odb \
	    --output $(RESULTS)/5_4_trunk.odb --report $(BUILD_DIR)/reports/5_4_trunk.txt \
	    > $(BUILD_DIR)/logs/5_4_trunk.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/5_4_trunk.log; exit 1; }; \
	  grep "^eco_trunk: " $(BUILD_DIR)/logs/5_4_trunk.log; \
	else \
	  echo "eco: every trunk net within $(TRUNK_JOG_UM) um below M5 away from its pins, no trunk layer ECO"; \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_trunk.odb; \
	fi
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract ECO_INPUT=5_4_trunk.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func ECO_STEP=repair ECO_MODE=func \
	  ECO_INPUT=5_4_trunk.odb ECO_OUTPUT=5_4_eco_func.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_recover ECO_STEP=recover ECO_MODE=func \
	  ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_4_recover.odb \
	  ECO_RECOVER_FLOOR=$(RECOVER_FLOOR_PS) ECO_RECOVER_FLOOR_FIXED=$(RECOVER_FLOOR_FIXED_PS) \
	  ECO_RECOVER_HOLD_FLOOR=$(RECOVER_HOLD_FLOOR_PS)
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_shift ECO_STEP=repair ECO_MODE=shift \
	  ECO_INPUT=5_4_recover.odb ECO_OUTPUT=5_4_eco_shift.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func_after ECO_STEP=report ECO_MODE=func ECO_LABEL=final \
	  ECO_INPUT=5_4_eco_shift.odb
	cp $(RESULTS)/5_4_eco_shift.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco_shift.odb $@
	@grep -h "^eco: " $(BUILD_DIR)/logs/5_4_eco_*.log $(BUILD_DIR)/logs/5_4_recover.log

route: $(RESULTS)/5_4_eco.odb

final: route
	$(ORFS) finish

# Hand-off views
# Every view comes from the finished database, its parasitics and its GDS. They are
# prerequisites without a rule here, so no flow stage runs again. Each mode's SDC is
# resolved at SS and read back in a session without the sign-off helper. Each corner's
# timing model is written in a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output, and is then timed at the block's boundary
# against the flat block. A clock limit that the per-region report misses is sign-off's
# verdict and is listed in the report, so it does not stop the hand-off, but a measurement
# that could not run does.
# The functional SDC, the models, their checks and the clock report are written for each
# speed grade, those of the 1.2 GHz grade with _1g2 after the block's name and its clock
# report from the parasitics of its own sign-off. The shift SDC, the abstract, the netlists,
# the SPEF and the GDS serve both grades.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
PERIOD_PS ?= 889
PERIOD_1G2_PS ?= 833
CLOCK_SPEF ?= $(abspath $(BUILD_DIR)/../signoff/goethite_eye/parasitics)/CORNER.spef
CLOCK_SPEF_1G2 ?= $(abspath $(BUILD_DIR)/../signoff/goethite_eye-1g2/parasitics)/CORNER.spef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
corner_libs = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
VIEWS = VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef \
  openroad -no_splash -no_init -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/views.tcl
views_log = > $(1)/$(2).log 2>&1 || { tail -n 20 $(1)/$(2).log; exit 1; }
VIEWS_CHECK = $(PYTHON) $(PROJECT_ROOT)/signoff/views_timing.py
GRADE_FILES = func.sdc ss.lib ff.lib clock.md sdc_check.md model_check.md
VIEWS_FILES = goethite_eye.gds goethite_eye.lef goethite_eye.v goethite_eye_nofill.v goethite_eye.spef \
  goethite_eye_shift.sdc $(addprefix goethite_eye_,$(GRADE_FILES)) $(addprefix goethite_eye_1g2_,$(GRADE_FILES)) \
  goethite_eye_lef_check.txt

# Timing views of one grade: $(1) the tag after the block's name, $(2) the core period in ps,
# $(3) the grade's sign-off parasitics, $(4) the work folder, $(5) the grade's name, $(6) the
# modes of the clock report
define grade_views
	@echo "views: $(5) grade, core_clk at $(2) ps"
	mkdir -p $(4)
	test -f $(subst CORNER,SS,$(3)) && test -f $(subst CORNER,FF,$(3))

	@echo "views: resolving the functional SDC at SS and reading it back without the sign-off helper"
	CORE_PERIOD_PS=$(2) VIEWS_STEP=resolve VIEWS_MODE=func VIEWS_LIBS="$(call corner_libs,SLOW)" \
	  VIEWS_SDC=$(PROJECT_ROOT)/constraints/func.sdc VIEWS_OUT=$(VIEWS_DIR)/goethite_eye$(1)_func.sdc \
	  VIEWS_SLACKS=$(4)/func_project.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),resolve_func)
	VIEWS_STEP=readback VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_SDC=$(VIEWS_DIR)/goethite_eye$(1)_func.sdc \
	  VIEWS_SLACKS=$(4)/func_resolved.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),readback_func)
	$(VIEWS_CHECK) sdc --mode func --grade "$(5) grade, core_clk at $(2) ps" --project $(4)/func_project.tsv \
	  --resolved $(4)/func_resolved.tsv --report $(VIEWS_DIR)/goethite_eye$(1)_sdc_check.md

	@echo "views: reading back a copy with the first record input budget 1 ps short, which must fail"
	sed '0,/^set_input_delay 320.000000 /s//set_input_delay 319.000000 /' $(VIEWS_DIR)/goethite_eye$(1)_func.sdc \
	  > $(4)/func_planted.sdc
	VIEWS_STEP=readback VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_SDC=$(4)/func_planted.sdc \
	  VIEWS_SLACKS=$(4)/func_planted.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),readback_planted)
	$(VIEWS_CHECK) sdc --mode func --project $(4)/func_project.tsv --resolved $(4)/func_planted.tsv --must-fail

	@echo "views: writing and timing the SS and FF models"
	VIEWS_STEP=flat VIEWS_CORNER=ss VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_SDC=$(VIEWS_DIR)/goethite_eye$(1)_func.sdc \
	  VIEWS_FLAT=$(4)/flat_ss.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),flat_ss)
	VIEWS_STEP=model VIEWS_CORNER=ss VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_LIB=$(VIEWS_DIR)/goethite_eye$(1)_ss.lib \
	  VIEWS_LIBRARY=goethite_eye$(1)_ss VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),model_ss)
	VIEWS_STEP=model_check VIEWS_CORNER=ss VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_TECH_LEF=$(TECH_LEF) \
	  VIEWS_LEF=$(VIEWS_DIR)/goethite_eye.lef VIEWS_LIB=$(VIEWS_DIR)/goethite_eye$(1)_ss.lib \
	  VIEWS_FLAT=$(4)/model_ss.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),model_check_ss)
	VIEWS_STEP=flat VIEWS_CORNER=ff VIEWS_LIBS="$(call corner_libs,FAST)" VIEWS_SDC=$(VIEWS_DIR)/goethite_eye$(1)_func.sdc \
	  VIEWS_FLAT=$(4)/flat_ff.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),flat_ff)
	VIEWS_STEP=model VIEWS_CORNER=ff VIEWS_LIBS="$(call corner_libs,FAST)" VIEWS_LIB=$(VIEWS_DIR)/goethite_eye$(1)_ff.lib \
	  VIEWS_LIBRARY=goethite_eye$(1)_ff VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),model_ff)
	VIEWS_STEP=model_check VIEWS_CORNER=ff VIEWS_LIBS="$(call corner_libs,FAST)" VIEWS_TECH_LEF=$(TECH_LEF) \
	  VIEWS_LEF=$(VIEWS_DIR)/goethite_eye.lef VIEWS_LIB=$(VIEWS_DIR)/goethite_eye$(1)_ff.lib \
	  VIEWS_FLAT=$(4)/model_ff.tsv VIEWS_WORK=$(4) $(VIEWS) $(call views_log,$(4),model_check_ff)
	$(VIEWS_CHECK) liberty --grade "$(5) grade, core_clk at $(2) ps" \
	  --corner ss $(4)/flat_ss.tsv $(4)/model_ss.tsv --corner ff $(4)/flat_ff.tsv $(4)/model_ff.tsv \
	  --report $(VIEWS_DIR)/goethite_eye$(1)_model_check.md
	$(VIEWS_CHECK) liberty --corner ss $(4)/flat_ss.tsv $(4)/model_ss.tsv \
	  --corner ff $(4)/flat_ff.tsv $(4)/model_ff.tsv --self-check > $(4)/model_self_check.txt \
	  || { cat $(4)/model_self_check.txt; exit 1; }
	@tail -n 1 $(4)/model_self_check.txt

	@echo "views: measuring clock latency and skew per region at SS and FF"
	cd $(PROJECT_ROOT) && $(PYTHON) signoff/clock_trunk.py --odb $(RESULTS)/6_final.odb --core-period-ps $(2) \
	  --spef $(3) --modes "$(6)" --report $(4)/clock/goethite_eye_clock.md --threads $(NUM_CORES) \
	  > $(4)/clock_trunk.log 2>&1 || echo "views: the clock report misses a sign-off limit"
	@if ! test -s $(4)/clock/goethite_eye_clock.md \
	  || grep -q "openroad stopped\|no database\|not a positive time" $(4)/clock/goethite_eye_clock.md; then \
	  tail -n 20 $(4)/clock_trunk.log; echo "views: the clock report could not be measured"; exit 1; \
	fi
	cp $(4)/clock/goethite_eye_clock.md $(VIEWS_DIR)/goethite_eye$(1)_clock.md
	@sed -n '/^## Result/,$$p' $(VIEWS_DIR)/goethite_eye$(1)_clock.md
endef

views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)
	date +%s > $(VIEWS_WORK)/started
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/goethite_eye_views.txt

	@echo "views: writing the abstract and the netlists"
	VIEWS_STEP=abstract VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_LEF=$(VIEWS_DIR)/goethite_eye.lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/goethite_eye.v VIEWS_NETLIST_NOFILL=$(VIEWS_DIR)/goethite_eye_nofill.v \
	  VIEWS_FLOW_NETLIST=$(RESULTS)/6_final.v VIEWS_WORK=$(VIEWS_WORK) $(VIEWS) $(call views_log,$(VIEWS_WORK),abstract)
	@grep "^views: " $(VIEWS_WORK)/abstract.log

	$(call grade_views,,$(PERIOD_PS),$(CLOCK_SPEF),$(VIEWS_WORK),1.125 GHz,func shift)

	@echo "views: resolving the shift SDC at SS and reading it back without the sign-off helper"
	VIEWS_STEP=resolve VIEWS_MODE=shift VIEWS_LIBS="$(call corner_libs,SLOW)" \
	  VIEWS_SDC=$(PROJECT_ROOT)/constraints/shift.sdc VIEWS_OUT=$(VIEWS_DIR)/goethite_eye_shift.sdc \
	  VIEWS_SLACKS=$(VIEWS_WORK)/shift_project.tsv VIEWS_WORK=$(VIEWS_WORK) $(VIEWS) $(call views_log,$(VIEWS_WORK),resolve_shift)
	VIEWS_STEP=readback VIEWS_LIBS="$(call corner_libs,SLOW)" VIEWS_SDC=$(VIEWS_DIR)/goethite_eye_shift.sdc \
	  VIEWS_SLACKS=$(VIEWS_WORK)/shift_resolved.tsv VIEWS_WORK=$(VIEWS_WORK) $(VIEWS) $(call views_log,$(VIEWS_WORK),readback_shift)
	$(VIEWS_CHECK) sdc --mode shift --project $(VIEWS_WORK)/shift_project.tsv \
	  --resolved $(VIEWS_WORK)/shift_resolved.tsv --report $(VIEWS_DIR)/goethite_eye_sdc_check.md

	$(call grade_views,_1g2,$(PERIOD_1G2_PS),$(CLOCK_SPEF_1G2),$(VIEWS_WORK)/1g2,1.2 GHz,func)

	@echo "views: copying the layout and parasitics, and checking the abstract against the layout"
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/goethite_eye.gds
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/goethite_eye.spef
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/signoff/lef_check.py --lef $(VIEWS_DIR)/goethite_eye.lef \
	  --gds $(VIEWS_DIR)/goethite_eye.gds > $(VIEWS_DIR)/goethite_eye_lef_check.txt \
	  || { cat $(VIEWS_DIR)/goethite_eye_lef_check.txt; exit 1; }
	@cat $(VIEWS_DIR)/goethite_eye_lef_check.txt
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/signoff/lef_check.py --lef $(VIEWS_DIR)/goethite_eye.lef \
	  --gds $(VIEWS_DIR)/goethite_eye.gds --self-check

	@cd $(VIEWS_DIR) && { \
	  commit=$$(git -C $(PROJECT_ROOT) rev-parse --short HEAD); \
	  if [ -n "$$(git -C $(PROJECT_ROOT) status --porcelain --untracked-files=no)" ]; then commit="$$commit with local changes"; fi; \
	  echo "Goethite-EYE hand-off views from $(RESULTS)/6_final.odb"; \
	  echo "Checkout: commit $$commit"; \
	  echo "Written in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/started) )) s"; \
	  echo; \
	  for name in $(VIEWS_FILES); do printf '%-30s %12s bytes\n' $$name $$(stat -c %s $$name); done; \
	} > goethite_eye_views.txt && cat goethite_eye_views.txt

reports: global-place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(PYTHON) $(PROJECT_ROOT)/flow/report_density.py $(BUILD_DIR)/reports/region_density.json

# The spare check runs on the placed database, then plants faults in a copy of what it read,
# each of which must fail its rule.
SPARES = openroad -python -no_splash -exit $(PROJECT_ROOT)/signoff/spare_cells.py

check: global-place
	$(RULES) --odb $(BUILD_DIR)/results/3_3_place_gp.odb
	$(SPARES) --odb $(BUILD_DIR)/results/3_3_place_gp.odb --self-check

# Each bad case must fail the rules, for each of its planted faults
floorplan_bad_RULES = "FAIL  core " "FAIL  die " "FAIL  every DFFHQN swapped" \
  "FAIL  chain 2 runs from scan_in\[2\]" "FAIL  every scan flip-flop in exactly one chain" \
  "FAIL  chain 0: 3 flip-flops on core_clk (cfg_clk, core_clk)" \
  "FAIL  chain 0 ends on u_stream_fifo.u_sync.first_stage" "FAIL  longest chain"
floorplan_outline_bad_RULES = "FAIL  die (0.000, 0.000) - (215.460, 109.892)" \
  "FAIL  core (2.160, 2.160) - (213.354, 107.730)"

define bad_case
@if $(RULES) --def $(PROJECT_ROOT)/tests/cases/$(1).def > $(BUILD_DIR)/reports/$(1).txt 2>&1; then \
  echo "floorplan_rules passed $(1).def"; exit 1; \
fi; \
for rule in $($(1)_RULES); do \
  if ! grep -q "^$$rule" $(BUILD_DIR)/reports/$(1).txt; then \
    echo "floorplan_rules did not report on $(1).def: $$rule"; exit 1; \
  fi; \
done; \
echo "floorplan_rules failed $(1).def on each of its planted faults, as it must"
endef

check-bad:
	@mkdir -p $(BUILD_DIR)/reports
	$(call bad_case,floorplan_bad)
	$(call bad_case,floorplan_outline_bad)

early: global-place
	cd $(PROJECT_ROOT) && signoff run signoff/goethite_eye.toml --early $(BUILD_DIR)/results/3_3_place_gp.odb

ci: global-place reports check check-bad early

clean:
	rm -rf $(BUILD_DIR)

# Pass any other ORFS target through, such as orfs-do-place or orfs-run
orfs-%:
	$(ORFS) $* $(ORFS_ARGS)
