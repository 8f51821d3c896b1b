# Goethite-EYE flow settings

export PLATFORM    = asap7
export DESIGN_NAME = goethite_eye
export DESIGN_NICKNAME = goethite_eye

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
FLOW_DIR = $(PROJECT_ROOT)/flow

# Design sources
DESIGN_FILE_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null)
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILE_LIST))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/goethite_eye_flow.sdc

# Memories
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Core clock period in ps, read by constraints/func.sdc as well
# The layout is built for the 1.2 GHz grade (833 ps) and signed off at both 889 and 833 ps.
export CORE_PERIOD_PS ?= 833

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Despite its name, the area script leaves the netlist nearer timing here (-118 ps against
# -308 ps before repair), for 7% more cell area.
export ABC_AREA = 1

# Analysis corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# The die and core are fixed in outline.tcl, not sized from a utilization, so cells added to the
# netlist raise the utilization and leave the block's slot in the chip where it is.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# No region is fenced. The front strip fences (front_west front_east) held their registers at
# 10% density and made the placer diverge (GPL-0307), and a fence can hold no unnamed logic.
# The fixed memories and pins steer the banks, mean unit, readout and csr.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export PLACE_FENCES =
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the scan chains after global placement, ahead of resizing and repair. The pins are
# placed in the floorplan, so the skip-IO placement is skipped and has no locations to follow.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The trunk, the gates' places and the memory clock pins are set up before the tree builder,
# which then makes only the listed subtrees. Balancing and repair follow in POST_CTS_TCL.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 15
# Keep 10 ps of setup for the difference between the flow's parasitics and sign-off's
# extraction, which read 2.6 ps worse on a bank merge loop (run r04).
export SETUP_SLACK_MARGIN = 10
# Repair slew and capacitance with margin, since routed wires are longer than estimated
# and a first routed run left 20 pins above the 320 ps slew limit at SS.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# Routing
export MAX_ROUTING_LAYER = M7
# Keep the trunk and every other non-leaf clock net on M5 to M7, so that the trunk's latency
# does not depend on the router's choice (r05 ran 64 um of a bank branch on M4).
export MIN_CLK_ROUTING_LAYER = M5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
