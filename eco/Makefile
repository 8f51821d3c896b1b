# Goethite-EYE functional ECO on a released database

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
NUM_CORES ?= 8
ECO_DIR ?= $(PROJECT_ROOT)/build/eco
FROZEN_DIR ?= $(PROJECT_ROOT)/build/flow

SRC = $(ECO_DIR)/src
BUILD_DIR = $(ECO_DIR)/flow
RESULTS = $(BUILD_DIR)/results
FROZEN = $(FROZEN_DIR)/results
WORK = $(BUILD_DIR)/objects/function
FLOW = $(MAKE) --no-print-directory -C $(PROJECT_ROOT)/flow BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
RTL_FILES = $(addprefix $(SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
ORFS_RUN = $(FLOW) orfs-run ORFS_ARGS=
ECO_ROUTE_ALL ?= 1

# The source change, a patch against rtl/, tb/ and tests/ taken with -p1
ifeq ($(strip $(ECO_PATCH)),)
$(error eco: ECO_PATCH is not set. Give the source change as ECO_PATCH=<patch against rtl/, tb/ and tests/>)
endif
PATCH_FILE := $(abspath $(ECO_PATCH))
ifeq ($(wildcard $(PATCH_FILE)),)
$(error eco: there is no patch $(PATCH_FILE))
endif

.PHONY: src synth edit route timing final spare metal FORCE

# ECO_KIND=metal maps the change onto the spare cells and changes the metal layers alone,
# ECO_PADS lists pins that take spare buffers for hold, and ECO_FROZEN_REGISTERS is the spare report of
# the metal-only ECO that made the frozen database, whose registers stand on spare flip-flops, and
# ECO_MERGED names registers that the new synthesis keeps under another name of a merged group, and
# ECO_PREFIX begins the names of the new nets, apart from those of an earlier metal-only ECO. ECO_PLAN
# takes a patch plan that an earlier run proved, to skip the search while trying placements, and
# ECO_AVOID lists spare cells to leave unused.
ECO_KIND ?= cells
ECO_PADS ?=
ECO_FROZEN_REGISTERS ?=
ECO_MERGED ?=
ECO_PREFIX ?= eco
ECO_PLAN ?=
ECO_AVOID ?=

# Patched copy of the RTL, the benches and the unit tests
# Every file that the patch names must lie in rtl/, tb/ or tests/, because only those are copied.
src:
	@awk '/^--- / { before = $$2 } \
	  /^\+\+\+ / { path = ($$2 == "/dev/null") ? before : $$2; sub(/^[^\/]*\//, "", path); files++; \
	    if (path !~ /^(rtl|tb|tests)\//) { print "eco: the patch changes " path ", outside rtl/, tb/ and tests/"; bad = 1 } } \
	  END { if (!files) print "eco: $(PATCH_FILE) changes no file"; exit bad || !files }' $(PATCH_FILE)
	rm -rf $(SRC).part
	mkdir -p $(SRC).part
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/tests $(SRC).part/
	patch -s -p1 --fuzz=0 -d $(SRC).part < $(PATCH_FILE)
	rm -rf $(SRC)
	mv $(SRC).part $(SRC)
	@echo "eco: $(PATCH_FILE) applied to the copy in $(SRC)"

# Copy of the patch that the results were made from
# It is written only when the patch differs, so that a new patch redoes synthesis onward even
# where it lies outside eco/ and the stamps do not see it.
APPLIED_PATCH = $(ECO_DIR)/applied.patch
$(APPLIED_PATCH): FORCE
	@mkdir -p $(ECO_DIR)
	@cmp -s $(PATCH_FILE) $@ || { cp $(PATCH_FILE) $@; echo "eco: a new source change, synthesis onward is redone"; }

# Synthesis of the patched RTL, with the frozen flow's settings
$(RESULTS)/1_2_yosys.v: $(APPLIED_PATCH) | src
	$(FLOW) synth RTL_FILES="$(RTL_FILES)"

synth: $(RESULTS)/1_2_yosys.v

# Copy the changed registers' cones into the frozen database
$(RESULTS)/5_5_edit.odb: $(RESULTS)/1_2_yosys.v $(FROZEN)/6_final.odb
	mkdir -p $(WORK) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	openroad -python -no_splash -exit $(PROJECT_ROOT)/eco/functional_eco.py \
	  --frozen-netlist $(FROZEN)/1_2_yosys.v --patched-netlist $(RESULTS)/1_2_yosys.v \
	  --input $(FROZEN)/6_final.odb --output $(RESULTS)/5_5_edit.odb.part \
	  --report $(BUILD_DIR)/reports/5_5_edit.json --work $(WORK) \
	  --chains $(FROZEN_DIR)/reports/scan_chains.json --chains-out $(BUILD_DIR)/reports/scan_chains.json \
	  > $(BUILD_DIR)/logs/5_5_edit.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/5_5_edit.log; exit 1; }
	@grep "^functional_eco: \|^netlist_diff: " $(BUILD_DIR)/logs/5_5_edit.log
	cp $(FROZEN)/6_final.sdc $(RESULTS)/5_5_edit.sdc
	mv $(RESULTS)/5_5_edit.odb.part $@

edit: $(RESULTS)/5_5_edit.odb

# Legalize the new cells and route the changed nets
$(RESULTS)/5_5_route.odb: $(RESULTS)/5_5_edit.odb
	$(ORFS_RUN)"RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_route \
	  ECO_INPUT=5_5_edit.odb ECO_SDC=5_5_edit.sdc ECO_OUTPUT=5_5_route.odb \
	  ECO_CELLS=$(WORK)/new_cells.txt ECO_NETS=$(WORK)/touched_nets.txt ECO_ROUTE_ALL=$(ECO_ROUTE_ALL)"
	@grep "^eco_route: \|DRT-0199\|Number of violations" $(BUILD_DIR)/logs/5_5_route.log | tail -n 12

# Fill the core again
$(RESULTS)/5_5_fill.odb: $(RESULTS)/5_5_route.odb
	$(ORFS_RUN)"RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco_fill.tcl RUN_LOG_NAME_STEM=5_5_fill \
	  ECO_INPUT=5_5_route.odb ECO_SDC=5_5_edit.sdc ECO_OUTPUT=5_5_fill.odb"

route: $(RESULTS)/5_5_fill.odb

# Trunk layer ECO of the frozen flow, where the routing took a trunk net below M5
# The trunk rule allows 1 um of jogs a net away from its pins (clock_trunk), and the frozen
# ECO stops on a detour shape that it can not rewrite even within that, so it runs only when
# a net is over the allowance.
TRUNK_JOG_UM = 1.0
TRUNK_LAYERS = $(BUILD_DIR)/reports/5_5_trunk_layers.tsv

$(RESULTS)/5_5_trunk.odb: $(RESULTS)/5_5_fill.odb
	openroad -python -no_splash -exit $(PROJECT_ROOT)/signoff/clock_trunk_layers.py --odb $(RESULTS)/5_5_fill.odb \
	  --out $(TRUNK_LAYERS) > $(BUILD_DIR)/logs/5_5_trunk_layers.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/5_5_trunk_layers.log; exit 1; }
	test -s $(TRUNK_LAYERS)
	awk -F '\t' '{ printf "eco: %s runs %s um below M5 away from its pins\n", $$1, $$2 }' $(TRUNK_LAYERS)
	if awk -F '\t' '$$2 > $(TRUNK_JOG_UM) { over = 1 } END { exit !over }' $(TRUNK_LAYERS); then \
	  openroad -python -no_splash -exit $(PROJECT_ROOT)/flow/eco_trunk.py --input $(RESULTS)/5_5_fill.odb \
	    --output $@ --report $(BUILD_DIR)/reports/5_5_trunk.txt \
	    > $(BUILD_DIR)/logs/5_5_trunk.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/5_5_trunk.log; exit 1; }; \
	  grep "^eco_trunk: " $(BUILD_DIR)/logs/5_5_trunk.log; \
	else \
	  echo "eco: every trunk net within $(TRUNK_JOG_UM) um below M5 away from its pins, no trunk layer ECO"; \
	  cp $(RESULTS)/5_5_fill.odb $@; \
	fi

# Timing ECO of the frozen flow on the result, each mode in a session of its own
ECO = $(ORFS_RUN)"RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl

$(RESULTS)/5_6_eco.odb: $(RESULTS)/5_5_trunk.odb
	$(ECO) RUN_LOG_NAME_STEM=5_6_eco_extract ECO_STEP=extract ECO_INPUT=5_5_trunk.odb"
	$(ECO) RUN_LOG_NAME_STEM=5_6_eco_func ECO_STEP=repair ECO_MODE=func \
	  ECO_INPUT=5_5_trunk.odb ECO_OUTPUT=5_6_eco_func.odb"
	$(ECO) RUN_LOG_NAME_STEM=5_6_eco_shift ECO_STEP=repair ECO_MODE=shift \
	  ECO_INPUT=5_6_eco_func.odb ECO_OUTPUT=5_6_eco_shift.odb"
	$(ECO) RUN_LOG_NAME_STEM=5_6_eco_func_after ECO_STEP=report ECO_MODE=func ECO_LABEL=final \
	  ECO_INPUT=5_6_eco_shift.odb"
	cp $(RESULTS)/5_6_eco_shift.odb $@
	@grep -h "^eco: " $(BUILD_DIR)/logs/5_6_eco_*.log

# Slew of the new gates' routed wires, by threshold-voltage swaps of new cells alone
# The target in ps is 10% inside the cells' 320 ps limit.
ECO_SLEW_TARGET_PS ?= 290
$(RESULTS)/5_6_slew.odb: $(RESULTS)/5_6_eco.odb
	$(ORFS_RUN)"RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_slew \
	  ECO_INPUT=5_6_eco.odb ECO_SDC=5_5_edit.sdc ECO_OUTPUT=5_6_slew.odb ECO_FROZEN=$(FROZEN)/6_final.odb \
	  ECO_SLEW_TARGET_PS=$(ECO_SLEW_TARGET_PS)"
	@grep "^eco_slew: " $(BUILD_DIR)/logs/5_6_slew.log
	cp $(RESULTS)/5_6_slew.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_edit.sdc $(RESULTS)/5_route.sdc

timing: $(RESULTS)/5_6_slew.odb

# Metal-only ECO: the change mapped onto free spare cells near its pins
# Every net that it changes must have been routed on M1 to M$(METAL_TOP) alone, so that rerouting
# it leaves the upper masks as they are.
METAL_TOP = 4
$(RESULTS)/5_5_spare.odb: $(RESULTS)/1_2_yosys.v $(FROZEN)/6_final.odb
	mkdir -p $(WORK) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	openroad -python -no_splash -exit $(PROJECT_ROOT)/eco/spare_eco.py \
	  --input $(FROZEN)/6_final.odb --frozen-netlist $(FROZEN)/6_final.v \
	  --patched-netlist $(RESULTS)/1_2_yosys.v --output $(RESULTS)/5_5_spare.odb.part \
	  --nets $(WORK)/changed_nets.txt --report $(BUILD_DIR)/reports/5_5_spare.json --work $(WORK) \
	  --top-metal $(METAL_TOP) $(if $(ECO_PADS),--pads $(ECO_PADS)) \
	  $(if $(ECO_FROZEN_REGISTERS),--frozen-registers $(ECO_FROZEN_REGISTERS)) \
	  $(if $(ECO_MERGED),--merged $(ECO_MERGED)) --prefix $(ECO_PREFIX) $(if $(ECO_PLAN),--plan $(ECO_PLAN)) \
	  $(if $(ECO_AVOID),--avoid $(ECO_AVOID)) \
	  > $(BUILD_DIR)/logs/5_5_spare.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/5_5_spare.log; exit 1; }
	@grep "^spare_eco: \|^spare_patch: " $(BUILD_DIR)/logs/5_5_spare.log
	cp $(FROZEN_DIR)/reports/scan_chains.json $(BUILD_DIR)/reports/scan_chains.json
	mv $(RESULTS)/5_5_spare.odb.part $@

spare: $(RESULTS)/5_5_spare.odb

# Route the changed nets with every other net's wiring held
METAL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
$(RESULTS)/5_5_metal.odb: $(RESULTS)/5_5_spare.odb
	rm -f $(WORK)/metal_obstructions.txt $@
	@for attempt in 1 2 3 4; do \
	  echo "eco: metal route, attempt $$attempt"; \
	  METAL_INPUT=$(RESULTS)/5_5_spare.odb METAL_NETS=$(WORK)/changed_nets.txt METAL_OUTPUT=$@ \
	    METAL_REPORT=$(BUILD_DIR)/reports/5_5_metal_nets.tsv METAL_WORK=$(WORK)/metal METAL_LEFS="$(METAL_LEFS)" \
	    METAL_OBSTRUCTIONS=$(WORK)/metal_obstructions.txt \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_ROOT)/eco/metal_route.tcl \
	    > $(BUILD_DIR)/logs/5_5_metal_$$attempt.log 2>&1; \
	  status=$$?; \
	  grep "^metal_route: " $(BUILD_DIR)/logs/5_5_metal_$$attempt.log; \
	  if [ $$status -eq 0 ]; then cp $(BUILD_DIR)/logs/5_5_metal_$$attempt.log $(BUILD_DIR)/logs/5_5_metal.log; break; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(BUILD_DIR)/logs/5_5_metal_$$attempt.log; exit 1; fi; \
	done
	test -f $@
	cp $@ $(RESULTS)/5_route.odb
	cp $(FROZEN)/6_final.sdc $(RESULTS)/5_route.sdc
	mkdir -p $(BUILD_DIR)/logs

metal: $(RESULTS)/5_5_metal.odb

# Final report, netlist, parasitics and GDS of the ECO's database
ifeq ($(ECO_KIND),metal)
$(RESULTS)/6_final.odb: $(RESULTS)/5_5_metal.odb
else
$(RESULTS)/6_final.odb: $(RESULTS)/5_6_slew.odb
endif
	$(FLOW) orfs-do-finish
	$(FLOW) orfs-do-gds
	test -f $(RESULTS)/6_final.gds

final: $(RESULTS)/6_final.odb
