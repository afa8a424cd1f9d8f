# oce_slice partition

export PLATFORM        = asap7
export DESIGN_NAME     = oce_slice
export DESIGN_NICKNAME = oce_slice

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_RTL_DIR  ?= $(PROJECT_DIR)/rtl

# Sources
# The flow's view of oce_clock_gate replaces the RTL's, so every gate is the kit's ICG.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_RTL_DIR)/common/oce_config_pkg.sv \
                       $(sort $(wildcard $(SLICE_RTL_DIR)/slice/*.sv)) \
                       $(SLICE_RTL_DIR)/common/oce_sram_256x128.sv \
                       $(sort $(wildcard $(SLICE_RTL_DIR)/common/oce_gf_*.sv)) \
                       $(PROJECT_DIR)/flow/scripts/oce_clock_gate_icg.v
export SDC_FILE  = $(PROJECT_DIR)/constraints/oce_slice_func.sdc
export SLICE_SDC = $(SDC_FILE)
# Scan enable stays free in every stage, so that hold repair covers the shift paths
export SLICE_FLOW_SCAN_FREE = 1

# Memory views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# Map for speed: no stock adder map, no ABC pass inside synth, and all three flavors. The
# first flavor (LVT) gives the flops and the clock buffers.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the abstract view that sign-off's power check reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core is sized for 46% utilization on the final layout. Synthesis gave 1,806 um2 of
# standard cells (13,856 cells, 2,302 flops) beside six memories of 1,404.5 um2 each. Scan
# flops add 0.073 um2 a flop (+168 um2), five BUFx2 hold buffers on each of the 828 memory
# inputs add 302 um2, and the tree, repair and port buffers about 20% of the scan netlist
# (+395 um2). So (2,671 + 8,427) / 0.46 = 24,126 um2, or 170.2 x 141.8 um at 1.2:1. The
# height is taken as 524 rows (141.48 um), which also ends the memories' top edges on an M4
# track against the core's top edge, and the width as 169.02 um: 23,913 um2, 46.4% final.
export DIE_AREA  = 0 0 171.18 143.64
export CORE_AREA = 1.08 1.08 170.10 142.56
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl

# Memory row
# A pin channel carries 276 memory inputs. Five BUFx2 hold buffers on each, stacked beside
# the 37 um of write-data pins, fill about 2.7 um of every row there, and the 538 signals
# of both memories turn from M4 to M3 and M5 in it. 10.8 um leaves rows 8.6 um wide inside
# the 1.08 um halos.
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export SLICE_P_MEMORY      = memory_p
export SLICE_Q_MEMORY      = memory_q
export SLICE_LLR_MEMORY    = slot_memory
export SLICE_PIN_CHANNEL   = 10.8
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pin_place.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export SLICE_PIN_PITCH      = 0.24
export SLICE_PIN_CORNER     = 2.16
export PLACE_PINS_ARGS      = -min_distance $(SLICE_PIN_PITCH) -exclude top:* -exclude bottom:* -exclude left:*

# Wire parasitics
# Clock nets are estimated on M5, where the tree is routed, in place of the platform's
# average clock wire.
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/set_rc.tcl

# ECO 1 region
# The region holds the min-sum unit's stage 6 and 7 registers and their clock gates, from the
# parity pair's west edge to 3.24 um short of the extrinsic pins (see the plan, section
# Floorplan). Global placement fills it to at most 50%, below the 55% that the offset change
# needs, and the region is built on what it placed. Its group is left out during global routing,
# whose repair the detailed placer could not always move out of the region.
export PRE_GLOBAL_PLACE_TCL      = $(SLICE_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL     = $(SLICE_FLOW_DIR)/post_global_place.tcl
export PRE_GLOBAL_ROUTE_TCL      = $(SLICE_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL     = $(SLICE_FLOW_DIR)/post_global_route.tcl
export SLICE_MIN_SUM_INSTANCE    = min_sum
export SLICE_ECO1_REGION         = eco1
export SLICE_ECO1_REGISTERS      = selected_stage6|ext_data|valid_stage6|ext_valid|select_gate|output_gate
export SLICE_MIN_SUM_SELECT      = selected_stage6
export SLICE_ECO1_PINS           = slice_ext_*
export SLICE_ECO1_PIN_MARGIN     = 3.24
export SLICE_ECO1_PLACE_DENSITY  = 50

# Placement
export PLACE_DENSITY   = 0.50

# Slew and capacitance repair
# Repair aims 20% inside the Liberty limits. Repaired to the limits on estimated wires, three
# pins came out of the detailed route up to 27 ps over the 320 ps limit at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_detail_place.tcl

# Clock tree
# The memories' clock pins leave the clock net while the tree is built and join its register
# leaves afterwards: on a macro tree of their own they would be clocked well ahead of the
# flops. A tree buffer beside the clock pin then takes the port's loads, and chains of tree
# buffers feed the memories, so that every pin of the tree keeps within the constraints' limit on
# clock-path transition. The SDC is read again after the tree and repair runs there, against the built
# clocks. Hold is repaired 15 ps past zero: the detailed route took up to 8 ps from the memory
# inputs' hold after repair at global route, and flat timing at the top reads hold inside the
# slice 4 to 6 ps worse than the slice alone. The input registers keep their 6 ps as well.
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Final report
# The extracted parasitics are read again for each corner, as sign-off reads them.
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/final_timing.tcl
