# Ulverston-CRF layout settings
# Each section below is one stage's; a change reruns that stage and those after it.

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export DESIGN_NAME = ulverston_crf
export DESIGN_NICKNAME = ulverston_crf
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries
# The netlist is read at the slow corner; repair works at the slow and fast corners.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOOR_UTILIZATION = 0.54
export FLOOR_ASPECT = 1.6
# Core width and height fixed at RTL freeze (commit 2979c4a), in um
export FROZEN_CORE = 255.474 159.840
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The spares are added and the chains stitched on the timing-driven global placement,
# so that the spares keep their planned places and the chain wires neither pull the
# placement nor cross it.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SPARES_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_NAMES = spare_g*
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl

# Repair
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl
# Hold is repaired to 8 ps, which leaves room for the 4 to 6 ps that flat timing at the
# top reads worse; 10 ps took 6,241 hold buffers at 937.5 ps, 8 ps took 5,929.
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Clock
# The tree builder spends skew on timing up to its bound: at 55 ps it left 41 ps in the
# tree and 55 ps after routing. At 20 ps it reaches its least, 21 ps, for about 220 more
# clock buffers.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 20 -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
	-sink_clustering_size 24 -sink_clustering_max_diameter 40

# Each SRAM is clocked up to 30 ps ahead of the flops at its pins, to spare hold buffers
# on its inputs. Each scan flop moves at most 10 um from its place in the stitched order;
# a hop whose capture clock is more than 5 ps later than its launch clock counts as rising.
export SRAM_CLOCK_LEAD = 30
export SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl
export SCAN_REORDER_REACH = 10
export SCAN_REORDER_SKEW = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Finish
# Fill after routing with the platform's RVT fillers and decaps. M1 is no routing
# layer, so the decaps' M1 shapes meet no wire.
export FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
	DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Run
export SKIP_REPORT_METRICS = 1
export OR_SEED = 7
