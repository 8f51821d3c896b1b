# Goethite-EYE build

PYTHON ?= python3
BUILD ?= build
NUM_CORES ?= 8
FROZEN_CONFIG = signoff/goethite_eye.toml
SIGNOFF = signoff run $(FROZEN_CONFIG)
FLOW = $(MAKE) --no-print-directory -C flow BUILD_DIR=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(NUM_CORES)
STAMP = $(PYTHON) flow/stamp.py

.PHONY: test bench unit model formal guard reset-x doc ci-flow eco-test synth floorplan place cts grt route final eco eco-src \
  signoff signoff-1g2 signoff-frozen signoff-frozen-1g2 views views-frozen views-compare clean

# Checks run on every landing
test: bench unit model formal guard reset-x ci-flow eco-test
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

# Four-state reset check, with its broken cases
reset-x:
	$(PYTHON) signoff/reset_x.py --self-check

ci-flow:
	$(STAMP) refresh $(BUILD)/flow
	$(FLOW) ci
	$(STAMP) record $(BUILD)/flow

# The ECO's bench, mutants and coverage on the patched copy, then its unit tests,
# proofs and guard, which find the patched RTL from their own place in the copy
ECO_SRC = $(BUILD)/eco/src
eco-test: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco-bench
	bash $(ECO_SRC)/tests/unit/run_eye_bank.sh
	bash $(ECO_SRC)/tests/unit/run_mean_unit.sh
	bash $(ECO_SRC)/tests/formal/run_survivors.sh
	DESIGN_JSON=$(CURDIR)/design.json bash $(ECO_SRC)/tests/guard/run_commit_guard.sh
	DESIGN_JSON=$(CURDIR)/design.json bash $(ECO_SRC)/tests/guard/run_commit_guard.sh --planted
	$(PYTHON) signoff/reset_x.py --self-check --design eco/design.json --bench $(ECO_SRC)/tb/reset_x_tb.sv --out $(BUILD)/eco/reset_x

# Flow stages, redone when their inputs change in content
synth floorplan place cts grt route final:
	$(STAMP) refresh $(BUILD)/flow
	$(FLOW) $@
	$(STAMP) record $(BUILD)/flow

# Core periods of the two speed grades in ps, given to the functional SDC as CORE_PERIOD_PS
# They have names of their own because CORE_PERIOD_PS on the command line or in the
# environment enters the flow's stamps and would rebuild every stage.
PERIOD_PS = 889
PERIOD_1G2_PS = 833

# Own checks of one grade: $(1) its sign-off run, $(2) its core period, $(3) the clock report, $(4) the power folder,
# $(5) the flow's build folder, $(6) the design description, $(7) the floorplan rules, $(8) the reset bench
own_checks = \
  "clock_trunk|$(PYTHON) signoff/clock_trunk.py --odb $(5)/results/6_final.odb --core-period-ps $(2) --spef $(BUILD)/signoff/$(1)/parasitics/CORNER.spef --report $(3)" \
  "scan_shift|$(PYTHON) signoff/scan_shift.py --flow $(5) --odb $(5)/results/6_final.odb --out $(5)/../scan_shift" \
  "slvt_share|$(PYTHON) signoff/slvt_share.py --odb $(5)/results/6_final.odb --out $(5)/../slvt_share" \
  "idle_power|$(PYTHON) signoff/idle_power.py --flow $(5) --design $(6) --core-period-ps $(2) --spef $(BUILD)/signoff/$(1)/parasitics/SS.spef --out $(4)" \
  "reset_x|$(PYTHON) signoff/reset_x.py --self-check --design $(6) --bench $(8) --out $(5)/../reset_x" \
  "floorplan_rules|$(7)"
FROZEN_RULES = $(MAKE) --no-print-directory -C flow check check-bad BUILD_DIR=$(CURDIR)/$(BUILD)/flow
OWN_CHECKS_FROZEN = $(call own_checks,goethite_eye,$(PERIOD_PS),$(BUILD)/signoff/clock_trunk.md,$(BUILD)/idle_power,$(BUILD)/flow,design.json,$(FROZEN_RULES),tb/reset_x_tb.sv)
OWN_CHECKS_FROZEN_1G2 = $(call own_checks,goethite_eye-1g2,$(PERIOD_1G2_PS),$(BUILD)/signoff/clock_trunk-1g2/clock_trunk.md,$(BUILD)/idle_power-1g2,$(BUILD)/flow,design.json,$(FROZEN_RULES),tb/reset_x_tb.sv)

# The ECO's floorplan rules read its final database against the frozen floorplan, then the planted cases
ECO_FLOW_DIR = $(BUILD)/eco/flow
ECO_RULES = openroad -python -no_splash -exit signoff/floorplan_rules.py --odb $(ECO_FLOW_DIR)/results/6_final.odb \
  --floorplan $(BUILD)/flow/results/2_1_floorplan.odb && $(MAKE) --no-print-directory -C flow check-bad BUILD_DIR=$(CURDIR)/$(BUILD)/flow
OWN_CHECKS = $(call own_checks,goethite_eye-eco,$(PERIOD_PS),$(BUILD)/signoff/clock_trunk-eco/clock_trunk.md,$(BUILD)/idle_power-eco,$(ECO_FLOW_DIR),eco/design.json,$(ECO_RULES),$(ECO_SRC)/tb/reset_x_tb.sv)
OWN_CHECKS_1G2 = $(call own_checks,goethite_eye-eco-1g2,$(PERIOD_1G2_PS),$(BUILD)/signoff/clock_trunk-eco-1g2/clock_trunk.md,$(BUILD)/idle_power-eco-1g2,$(ECO_FLOW_DIR),eco/design.json,$(ECO_RULES),$(ECO_SRC)/tb/reset_x_tb.sv)

# Sign-off of one grade: $(1) the run, $(2) its variables, $(3) its own checks, $(4) the configuration
signoff_grade = signoff run $(4) $(SIGNOFF_FLAGS) $(2) --out $(BUILD)/signoff/$(1); \
	failed=$$?; \
	for entry in $(3); do \
	  name=$${entry%%|*}; \
	  echo "make $@: $$name"; \
	  if ! sh -c "$${entry\#*|}"; then echo "make $@: $$name failed"; failed=1; fi; \
	done; \
	exit $$failed

# Release 2.2: the functional ECO on release 2.1's database, redone when its inputs change in content
ECO = $(MAKE) --no-print-directory -f eco/Makefile ECO_DIR=$(CURDIR)/$(BUILD)/eco FROZEN_DIR=$(CURDIR)/$(BUILD)/flow \
  NUM_CORES=$(NUM_CORES)
ECO_STAMP = $(STAMP) --frozen $(BUILD)/flow

# The reset bench's change stands apart from the RTL patch, because no ECO stage reads it.
# The ECO's synthesis writes the patched copy again, so the bench is patched after it.
RESET_BENCH_PATCH = patch -s -p1 -d $(ECO_SRC) < eco/bench/reset_x_tb.patch
eco-src:
	$(ECO) src
	$(RESET_BENCH_PATCH)

eco: final eco-src
	$(ECO_STAMP) refresh $(ECO_FLOW_DIR)
	$(ECO) final
	$(RESET_BENCH_PATCH)
	$(ECO_STAMP) record $(ECO_FLOW_DIR)

# Whole sign-off: the frozen database, the ECO, the command on the ECO's database, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, under the grade's name.
SIGNOFF_FLAGS ?=
ECO_CONFIG = signoff/goethite_eye_eco.toml
signoff: eco
	$(call signoff_grade,goethite_eye-eco,-D core_period_ps=$(PERIOD_PS),$(OWN_CHECKS),$(ECO_CONFIG))

# The 1.2 GHz grade on the same database
signoff-1g2: eco
	$(call signoff_grade,goethite_eye-eco-1g2,-D grade=-1g2 -D core_period_ps=$(PERIOD_1G2_PS),$(OWN_CHECKS_1G2),$(ECO_CONFIG))

# Release 2.1 alone, the frozen database at both grades
signoff-frozen: final
	$(call signoff_grade,goethite_eye,-D core_period_ps=$(PERIOD_PS),$(OWN_CHECKS_FROZEN),$(FROZEN_CONFIG))

signoff-frozen-1g2: final
	$(call signoff_grade,goethite_eye-1g2,-D grade=-1g2 -D core_period_ps=$(PERIOD_1G2_PS),$(OWN_CHECKS_FROZEN_1G2),$(FROZEN_CONFIG))

# Hand-off views from the ECO's database, after any stage whose inputs changed
# Each grade's clock report reads the parasitics of that grade's sign-off, so run both first.
views: eco
	$(MAKE) --no-print-directory -C flow views BUILD_DIR=$(CURDIR)/$(ECO_FLOW_DIR) NUM_CORES=$(NUM_CORES) \
	  VIEWS_DIR=$(CURDIR)/$(BUILD)/views PERIOD_PS=$(PERIOD_PS) PERIOD_1G2_PS=$(PERIOD_1G2_PS) \
	  CLOCK_SPEF=$(CURDIR)/$(BUILD)/signoff/goethite_eye-eco/parasitics/CORNER.spef \
	  CLOCK_SPEF_1G2=$(CURDIR)/$(BUILD)/signoff/goethite_eye-eco-1g2/parasitics/CORNER.spef

views-frozen: final
	$(FLOW) views VIEWS_DIR=$(CURDIR)/$(BUILD)/views-frozen PERIOD_PS=$(PERIOD_PS) PERIOD_1G2_PS=$(PERIOD_1G2_PS)

# Release 2.2's views against release 2.1's: size, pins, constraints and timing arcs
VIEWS_BEFORE ?= $(BUILD)/views-frozen
views-compare:
	$(PYTHON) eco/compare_views.py --old $(VIEWS_BEFORE) --new $(BUILD)/views --report $(BUILD)/views/goethite_eye_compare.md

doc:
	$(PYTHON) -m docutils --halt=1 doc/specification.rst $(BUILD)/doc/specification.html

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff
