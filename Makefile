# Goethite-EYE build

PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
BUILD ?= build
NUM_CORES ?= 8
FROZEN_CONFIG = signoff/goethite_eye.toml
SIGNOFF = signoff run $(FROZEN_CONFIG)
FLOW = $(MAKE) --no-print-directory -C flow BUILD_DIR=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(NUM_CORES)
STAMP = $(PYTHON) flow/stamp.py

.PHONY: test bench unit model formal guard reset-x doc ci-flow synth floorplan place cts grt route final \
  eco-selftest eco31 eco31-src mask-selftest signoff signoff-1g2 views views-compare clean \
  settings eco32 eco32-src eco32-bench signoff-eco32 signoff-eco32-1g2 masks31 views-eco32 eco32-reports eco32-picture offset-report

# Checks run on every landing
test: bench unit model formal guard settings reset-x eco-selftest mask-selftest eco32-bench ci-flow
	@echo "make test: all checks passed"

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

unit:
	bash tests/unit/run_eye_bank.sh
	bash tests/unit/run_mean_unit.sh

model:
	$(PYTHON) model/goethite_eye.py --selftest

# Proofs that the lost-reset and commit address mutants change no port, with their failing cases
formal:
	bash tests/formal/run_survivors.sh

# Commit stage guard on every bench run, then on a planted CLEAR that must fail it
guard:
	bash tests/guard/run_commit_guard.sh
	bash tests/guard/run_commit_guard.sh --planted

# Each of offset, gain, first bin and last bin alone sets STATUS[4] and refuses START, at the ports,
# then on a planted compare that needs offset and gain to differ together
settings:
	bash tests/settings/run_settings.sh
	bash tests/settings/run_settings.sh --planted

# Four-state reset check, with its broken cases
reset-x:
	$(PYTHON) signoff/reset_x.py --self-check

ci-flow:
	$(STAMP) refresh $(BUILD)/flow
	$(FLOW) ci
	$(STAMP) record $(BUILD)/flow

# Flow stages, redone when their inputs change in content
synth floorplan place cts grt route final:
	$(STAMP) refresh $(BUILD)/flow
	$(FLOW) $@
	$(STAMP) record $(BUILD)/flow

# Stages of an ECO's build are redone when their inputs change in content, on top of the frozen build's stamps.
ECO_STAMP = $(STAMP) --frozen $(BUILD)/flow

# Release 3.1: the metal-only ECO of eco/release-3.1.patch on release 3.0's final database
ECO31_DIR = $(BUILD)/eco31
ECO31_FLOW = $(ECO31_DIR)/flow
ECO31 = $(MAKE) --no-print-directory -f eco/Makefile ECO_DIR=$(CURDIR)/$(ECO31_DIR) FROZEN_DIR=$(CURDIR)/$(BUILD)/flow \
  NUM_CORES=$(NUM_CORES) ECO_PATCH=$(CURDIR)/eco/release-3.1.patch ECO_KIND=metal ECO_PADS=$(CURDIR)/eco/release-3.1.pads
eco31-src:
	$(ECO31) src

# Layer comparison of two GDS files on planted cases
mask-selftest:
	$(KLAYOUT_PYTHON) signoff/mask_compare.py --self-check --work $(BUILD)/signoff/mask_selftest

ECO31_STAMP = $(ECO_STAMP) --patch eco/release-3.1.patch --pads eco/release-3.1.pads --merged "" --avoid "" --plan ""
eco31: final
	$(ECO31_STAMP) refresh $(ECO31_DIR)/flow
	$(ECO31) final
	$(ECO31_STAMP) record $(ECO31_DIR)/flow

# Release 3.2: the metal-only ECO of eco/release-3.2.patch on release 3.1's final database
# Release 3.1's registers stand on spare flip-flops there, and its spare report names them.
ECO32_DIR = $(BUILD)/eco32
ECO32_FLOW = $(ECO32_DIR)/flow
ECO32_CONFIG = signoff/goethite_eye_eco32.toml
ECO32_PADS = eco/release-3.2.pads
ECO32 = $(MAKE) --no-print-directory -f eco/Makefile ECO_DIR=$(CURDIR)/$(ECO32_DIR) FROZEN_DIR=$(CURDIR)/$(ECO31_DIR)/flow \
  NUM_CORES=$(NUM_CORES) ECO_PATCH=$(CURDIR)/eco/release-3.2.patch ECO_KIND=metal ECO_PADS=$(CURDIR)/$(ECO32_PADS) \
  ECO_FROZEN_REGISTERS=$(CURDIR)/$(ECO31_DIR)/flow/reports/5_5_spare.json ECO_MERGED=$(CURDIR)/eco/release-3.2.merged \
  ECO_PREFIX=eco32 ECO_AVOID=$(CURDIR)/eco/release-3.2.avoid ECO_PLAN=$(CURDIR)/eco/release-3.2.plan.json
ECO32_STAMP = $(STAMP) --frozen $(ECO31_DIR)/flow --patch eco/release-3.2.patch --pads $(ECO32_PADS) \
  --merged eco/release-3.2.merged --avoid eco/release-3.2.avoid --plan eco/release-3.2.plan.json
eco32-src:
	$(ECO32) src

# Release 3.2's bench on the patched copy, its settings-differ check, its reset check and the reset skew check
# with its planted bypass
eco32-bench: eco32-src
	signoff run $(ECO32_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco32-bench
	RTL_DIR=$(ECO32_DIR)/src/rtl DESIGN_JSON=eco/design32.json SETTINGS_BUILD=$(ECO32_DIR)/settings \
	  bash tests/settings/run_settings.sh
	$(PYTHON) signoff/reset_x.py --self-check --design eco/design32.json --bench $(ECO32_DIR)/src/tb/reset_x_tb.sv \
	  --out $(ECO32_DIR)/reset_x
	RTL_DIR=$(ECO32_DIR)/src/rtl DESIGN_JSON=eco/design32.json RESET_SKEW_BUILD=$(ECO32_DIR)/reset_skew \
	  bash $(ECO32_DIR)/src/tests/reset_skew/run_reset_skew.sh
	RTL_DIR=$(ECO32_DIR)/src/rtl DESIGN_JSON=eco/design32.json RESET_SKEW_BUILD=$(ECO32_DIR)/reset_skew \
	  bash $(ECO32_DIR)/src/tests/reset_skew/run_reset_skew.sh --planted

eco32: eco31
	$(ECO32_STAMP) refresh $(ECO32_FLOW)
	$(ECO32) final
	$(ECO32_STAMP) record $(ECO32_FLOW)

# Netlist comparison and spare mapping of the ECO on planted netlists, with no flow database
eco-selftest:
	$(PYTHON) eco/netlist_diff.py --self-check --work $(BUILD)/eco/selftest
	$(PYTHON) eco/spare_patch.py --self-check --work $(BUILD)/eco/spare_selftest

# Core periods of the two speed grades in ps, given to the functional SDC as CORE_PERIOD_PS
# They have names of their own because CORE_PERIOD_PS on the command line or in the
# environment enters the flow's stamps and would rebuild every stage.
PERIOD_PS = 889
PERIOD_1G2_PS = 833

# Own checks of one grade: $(1) its sign-off run, $(2) its core period, $(3) the clock report, $(4) the power folder,
# $(5) the flow's build folder, $(6) the design description, $(7) the floorplan rules, $(8) the reset bench,
# $(9) the power limits, $(10) a tag for the output folders, so that both grades can run at once
own_checks = \
  "clock_trunk|$(PYTHON) signoff/clock_trunk.py --odb $(5)/results/6_final.odb --core-period-ps $(2) --spef $(BUILD)/signoff/$(1)/parasitics/CORNER.spef --report $(3)" \
  "scan_shift|$(PYTHON) signoff/scan_shift.py --flow $(5) --odb $(5)/results/6_final.odb --out $(5)/../scan_shift$(10)" \
  "slvt_share|$(PYTHON) signoff/slvt_share.py --odb $(5)/results/6_final.odb --out $(5)/../slvt_share$(10)" \
  "idle_power|$(PYTHON) signoff/idle_power.py --flow $(5) --design $(6) --core-period-ps $(2) --spef $(BUILD)/signoff/$(1)/parasitics/SS.spef --out $(4) $(9)" \
  "power_breakdown|$(PYTHON) signoff/power_breakdown.py --odb $(5)/results/6_final.odb --spef $(BUILD)/signoff/$(1)/parasitics/SS.spef --activity $(4) --core-period-ps $(2) --out $(4)/breakdown" \
  "reset_x|$(PYTHON) signoff/reset_x.py --self-check --design $(6) --bench $(8) --out $(5)/../reset_x$(10)" \
  "spare_cells|openroad -python -no_splash -exit signoff/spare_cells.py --odb $(5)/results/6_final.odb" \
  "floorplan_rules|$(7)"
RULES = $(MAKE) --no-print-directory -C flow check check-bad BUILD_DIR=$(CURDIR)/$(BUILD)/flow
# Standard-cell power at 889 ps, 10% and 20% below release 2.2's 24.21 and 2.58 mW (run r17)
POWER_LIMITS = --full-limit-mw 21.79 --idle-limit-mw 2.06
OWN_CHECKS = $(call own_checks,goethite_eye,$(PERIOD_PS),$(BUILD)/signoff/clock_trunk.md,$(BUILD)/idle_power,$(BUILD)/flow,design.json,$(RULES),tb/reset_x_tb.sv,$(POWER_LIMITS))
OWN_CHECKS_1G2 = $(call own_checks,goethite_eye-1g2,$(PERIOD_1G2_PS),$(BUILD)/signoff/clock_trunk-1g2/clock_trunk.md,$(BUILD)/idle_power-1g2,$(BUILD)/flow,design.json,$(RULES),tb/reset_x_tb.sv,,-1g2)

# Sign-off of one grade: $(1) the run, $(2) its variables, $(3) its own checks, $(4) a configuration other
# than the frozen one
signoff_grade = signoff run $(or $(4),$(FROZEN_CONFIG)) $(SIGNOFF_FLAGS) $(2) --out $(BUILD)/signoff/$(1); \
	failed=$$?; \
	for entry in $(3); do \
	  name=$${entry%%|*}; \
	  echo "make $@: $$name"; \
	  if ! sh -c "$${entry\#*|}"; then echo "make $@: $$name failed"; failed=1; fi; \
	done; \
	exit $$failed

# Whole sign-off: the flow, the command on the final database, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, under the grade's name.
SIGNOFF_FLAGS ?=
signoff: final
	$(call signoff_grade,goethite_eye,-D core_period_ps=$(PERIOD_PS),$(OWN_CHECKS))

# The 1.2 GHz grade on the same database
signoff-1g2: final
	$(call signoff_grade,goethite_eye-1g2,-D grade=-1g2 -D core_period_ps=$(PERIOD_1G2_PS),$(OWN_CHECKS_1G2))

# Release 3.2 sign-off: the metal-only ECO on release 3.1's database, with the masks compared with
# release 3.1's GDS
ECO32_RULES = openroad -python -no_splash -exit signoff/floorplan_rules.py --odb $(ECO32_FLOW)/results/6_final.odb \
  --floorplan $(BUILD)/flow/results/2_1_floorplan.odb
masks32 = "mask_compare|$(KLAYOUT_PYTHON) signoff/mask_compare.py --before $(ECO31_FLOW)/results/6_final.gds \
  --after $(ECO32_FLOW)/results/6_final.gds --reference-digest signoff/release-3.1.masks \
  --allow M1,V1,M2,V2,M3,V3,M4 --report $(ECO32_DIR)/mask_compare$(1).md"
OWN_CHECKS_ECO32 = $(call own_checks,goethite_eye-eco32,$(PERIOD_PS),$(BUILD)/signoff/clock_trunk-eco32/clock_trunk.md,$(BUILD)/idle_power-eco32,$(ECO32_FLOW),eco/design32.json,$(ECO32_RULES),$(ECO32_DIR)/src/tb/reset_x_tb.sv,$(POWER_LIMITS)) $(call masks32,)
OWN_CHECKS_ECO32_1G2 = $(call own_checks,goethite_eye-eco32-1g2,$(PERIOD_1G2_PS),$(BUILD)/signoff/clock_trunk-eco32-1g2/clock_trunk.md,$(BUILD)/idle_power-eco32-1g2,$(ECO32_FLOW),eco/design32.json,$(ECO32_RULES),$(ECO32_DIR)/src/tb/reset_x_tb.sv,,-1g2) $(call masks32,-1g2)
signoff-eco32: eco32
	$(call signoff_grade,goethite_eye-eco32,-D core_period_ps=$(PERIOD_PS),$(OWN_CHECKS_ECO32),$(ECO32_CONFIG))

signoff-eco32-1g2: eco32
	$(call signoff_grade,goethite_eye-eco32-1g2,-D grade=-1g2 -D core_period_ps=$(PERIOD_1G2_PS),$(OWN_CHECKS_ECO32_1G2),$(ECO32_CONFIG))

# Worst slack between core_clk and cfg_clk in each sign-off run of release 3.2, at SS and FF
# The integration notes derive from it the offset of the two clocks' edges that the block allows.
offset-report:
	mkdir -p $(ECO32_DIR)/reports
	for run in goethite_eye-eco32 goethite_eye-eco32-1g2; do \
	  for corner in SS FF; do \
	    OFFSET_RUN=$(BUILD)/signoff/$$run/timing/func/$$corner OFFSET_OUT=$(ECO32_DIR)/reports/clock_offset_$${run}_$$corner.tsv \
	      openroad -exit -no_splash -threads 4 flow/clock_offset.tcl > $(ECO32_DIR)/reports/clock_offset_$${run}_$$corner.log 2>&1 \
	      || { tail -n 5 $(ECO32_DIR)/reports/clock_offset_$${run}_$$corner.log; exit 1; }; \
	    grep "^clock_offset: " $(ECO32_DIR)/reports/clock_offset_$${run}_$$corner.log | sed "s/^/$$run $$corner /"; \
	  done; \
	done

# Digest of release 3.1's masks, the reference of release 3.2's mask comparison
masks31:
	$(KLAYOUT_PYTHON) signoff/mask_compare.py --write-digest signoff/release-3.1.masks --before $(ECO31_FLOW)/results/6_final.gds

# Hand-off views of both grades from the final database
# Each grade's clock report reads the parasitics of that grade's sign-off, so run both first.
views: final
	$(FLOW) views VIEWS_DIR=$(CURDIR)/$(BUILD)/views PERIOD_PS=$(PERIOD_PS) PERIOD_1G2_PS=$(PERIOD_1G2_PS)

# Release 3.2's spares used and nets rerouted
eco32-reports:
	mkdir -p $(ECO32_DIR)/reports
	$(PYTHON) eco/spare_report.py --spares $(ECO32_FLOW)/reports/5_5_spare.json \
	  --nets $(ECO32_FLOW)/reports/5_5_metal_nets.tsv --report $(ECO32_DIR)/reports/spares.md

# Picture of release 3.2's spares and changed nets for the run record, drawn as flight lines
ECO32_PICTURE ?= runs/images/r20_eco.png
eco32-picture:
	mkdir -p $(ECO32_DIR)/reports
	IMAGE_ODB=$(ECO32_FLOW)/results/6_final.odb IMAGE_TSV=$(ECO32_DIR)/reports/picture.tsv \
	  openroad -exit -no_splash flow/layout_image.tcl > $(ECO32_DIR)/reports/picture.log 2>&1
	openroad -python -no_splash -exit eco/eco_flight_lines.py $(ECO32_FLOW)/results/6_final.odb \
	  $(ECO32_FLOW)/objects/function/changed_nets.txt $(ECO32_DIR)/reports/flight_lines.tsv
	$(KLAYOUT_PYTHON) eco/eco_image.py $(ECO32_DIR)/reports/picture.tsv $(ECO32_FLOW)/reports/5_5_spare.json \
	  $(ECO32_PICTURE) 1000 $(ECO32_DIR)/reports/flight_lines.tsv

# Release 3.2's views from the metal-only ECO's database, with the parasitics of its sign-off runs
views-eco32: eco32
	$(MAKE) --no-print-directory -C flow views BUILD_DIR=$(CURDIR)/$(ECO32_FLOW) NUM_CORES=$(NUM_CORES) \
	  VIEWS_DIR=$(CURDIR)/$(BUILD)/views-eco32 PERIOD_PS=$(PERIOD_PS) PERIOD_1G2_PS=$(PERIOD_1G2_PS) \
	  CLOCK_SPEF=$(CURDIR)/$(BUILD)/signoff/goethite_eye-eco32/parasitics/CORNER.spef \
	  CLOCK_SPEF_1G2=$(CURDIR)/$(BUILD)/signoff/goethite_eye-eco32-1g2/parasitics/CORNER.spef

# The views against an earlier release's: size, pins, constraints and timing arcs
VIEWS_BEFORE ?= $(BUILD)/views-before
VIEWS_AFTER ?= $(BUILD)/views
views-compare:
	$(PYTHON) eco/compare_views.py --old $(VIEWS_BEFORE) --new $(VIEWS_AFTER) --report $(VIEWS_AFTER)/goethite_eye_compare.md

doc:
	$(PYTHON) -m docutils --halt=1 doc/specification.rst $(BUILD)/doc/specification.html

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff $(BUILD)/views
