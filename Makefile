# Goethite-EYE build

PYTHON ?= python3
BUILD ?= build
NUM_CORES ?= 8
SIGNOFF = signoff run signoff/goethite_eye.toml
FLOW = $(MAKE) --no-print-directory -C flow BUILD_DIR=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(NUM_CORES)
STAMP = $(PYTHON) flow/stamp.py

.PHONY: test bench unit model formal reset-x doc ci-flow synth floorplan place cts grt route final signoff views clean

# Checks run on every landing
test: bench unit model formal reset-x ci-flow
	@echo "make test: all checks passed"

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

unit:
	bash tests/unit/run_eye_bank.sh
	bash tests/unit/run_mean_unit.sh

model:
	$(PYTHON) model/goethite_eye.py --selftest

# Proofs that mutant survivors 7 and 16 change no port, with their failing cases
formal:
	bash tests/formal/run_survivors.sh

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

# Whole sign-off: every stage, the command, then the project's own checks
FINAL = $(BUILD)/flow/results
OWN_CHECKS = \
  "clock_trunk|$(PYTHON) signoff/clock_trunk.py --odb $(FINAL)/6_final.odb --spef $(BUILD)/signoff/goethite_eye/parasitics/CORNER.spef --report $(BUILD)/signoff/clock_trunk.md" \
  "scan_shift|$(PYTHON) signoff/scan_shift.py --flow $(BUILD)/flow --odb $(FINAL)/6_final.odb" \
  "slvt_share|$(PYTHON) signoff/slvt_share.py --odb $(FINAL)/6_final.odb" \
  "idle_power|$(PYTHON) signoff/idle_power.py --flow $(BUILD)/flow --spef $(BUILD)/signoff/goethite_eye/parasitics/SS.spef" \
  "reset_x|$(PYTHON) signoff/reset_x.py --self-check" \
  "floorplan_rules|$(MAKE) --no-print-directory -C flow check check-bad BUILD_DIR=$(CURDIR)/$(BUILD)/flow"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: final
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/goethite_eye; \
	failed=$$?; \
	for entry in $(OWN_CHECKS); do \
	  name=$${entry%%|*}; \
	  echo "make signoff: $$name"; \
	  if ! sh -c "$${entry#*|}"; then echo "make signoff: $$name failed"; failed=1; fi; \
	done; \
	exit $$failed

# Hand-off views from the finished database, after any stage whose inputs changed
views: final
	$(FLOW) views VIEWS_DIR=$(CURDIR)/$(BUILD)/views

doc:
	$(PYTHON) -m docutils --halt=1 doc/specification.rst $(BUILD)/doc/specification.html

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
