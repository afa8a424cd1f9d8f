# oce_top, the top level with four hardened slices

export PLATFORM        = asap7
export DESIGN_NAME     = oce_top
export DESIGN_NICKNAME = oce_top

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_RTL_DIR  ?= $(PROJECT_DIR)/rtl

# Sources
# The slice's RTL stays out: its Liberty view is read first and makes it a black box, which is
# why the top instantiates it with no parameter override. The flow's view of oce_clock_gate
# replaces the RTL's, so every gate is the kit's ICG.
TOP_VERILOG_FILES ?= $(sort $(wildcard $(TOP_RTL_DIR)/top/*.sv)) \
                     $(filter-out %/oce_clock_gate.sv,$(sort $(wildcard $(TOP_RTL_DIR)/common/*.sv))) \
                     $(PROJECT_DIR)/flow/scripts/oce_clock_gate_icg.v
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(TOP_RTL_DIR)/common/oce_config_pkg.sv \
                            $(filter-out %/oce_config_pkg.sv,$(TOP_VERILOG_FILES))
export SDC_FILE           = $(PROJECT_DIR)/constraints/oce_top_func.sdc
export TOP_SDC            = $(SDC_FILE)

# Slice abstract
# The slice's flow writes one Liberty view a corner, each in a session of its own, to its
# results folder or to ORFS's own layout below it.
SLICE_RESULTS  ?= $(firstword $(dir $(wildcard $(PROJECT_DIR)/build/oce_slice/results/oce_slice.lef \
                    $(PROJECT_DIR)/build/oce_slice/results/asap7/oce_slice/base/oce_slice.lef)) \
                    $(PROJECT_DIR)/build/oce_slice/results/)
SLICE_LEF      ?= $(SLICE_RESULTS)oce_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_RESULTS)oce_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_RESULTS)oce_slice_fast.lib

# The constraints derate the slice by 10% unless it has a view for each corner.
export SLICE_VIEWS ?= corners

# The stock stream leaves the slice an empty cell, and make top-gds draws the slice's own GDS
# into it. GDS_ALLOW_EMPTY is a regular expression.
export GDS_ALLOW_EMPTY = fakeram.*|oce_slice

# Macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_SLOW_LIB)

# Synthesis
# The same settings as the slice: no adder map and no ABC pass inside synth, three flavors with
# LVT first for the flops and the clock tree.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_FAST_LIB)

# Outline
# Two slices and the spine side by side, two slices and the band one above the other, and a
# margin for the pins all round. The spine holds the hub, the context table and its memories,
# the arbiter and the crossing.
# The band carries the LDPC buses from the west edge to the spine, about 1,040 wires on M2, M4
# and M6. M2 offers 25.9 tracks a micron, of which the rails and the band's own cells take half.
# M4 offers 20.8, less one track in 5.6 under each M7 strap for the rail vias, and M6 offers 15.6,
# less one in 4.2. That makes about 40 tracks a micron. Filled to 60%, the west arm needs 43 um,
# so the band is 45.09 um (167 rows). The east arm's 540 formatter wires need about half of it.
TOP_SPINE_WIDTH = 155.034
TOP_BAND_HEIGHT = 45.09
TOP_MARGIN      = 2.16
SLICE_SIZE     := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
ifeq ($(SLICE_SIZE),)
  $(error No slice abstract at $(SLICE_LEF): build the slice and its abstract views first)
endif
TOP_OUTLINE    := $(shell echo $(SLICE_SIZE) | awk '{ \
                    printf "%.3f %.3f", 2 * $$1 + $(TOP_SPINE_WIDTH) + 2 * $(TOP_MARGIN), \
                                        2 * $$2 + $(TOP_BAND_HEIGHT) + 2 * $(TOP_MARGIN) }')
export DIE_AREA  = 0 0 $(TOP_OUTLINE)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
                   $(shell echo $(TOP_OUTLINE) | awk '{ printf "%.3f %.3f", $$1 - $(TOP_MARGIN), $$2 - $(TOP_MARGIN) }')

# Floorplan
export TOP_CROSSING_INSTANCE = crossing
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PLACE_PINS_ARGS      = -min_distance 1 -min_distance_in_tracks

# Placement
# The placer fills to its target density where cells are pulled together. At 0.55 it packed the
# west interface region's east 20 um to 46 to 58% while the rest of that region held 23 to 31%, and
# 493 gcells overflowed there, where the 1,040 LDPC wires leave the region (R28). The top's logic
# fills about 13% of the area outside the slices, so a lower target costs little wire.
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Slew and capacitance repair
# Repair aims 20% inside the Liberty limits, as in the slice. Repaired to the limits on estimated
# wires, 175 pins of build t came out of the detailed route over the 320 ps limit at SS, up to
# 505 ps (R18): long input nets that the router laid on M2 and M3.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Parasitics
# Every stage estimates with the kit's layer values and clock wires on M5.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# Routing
# The top's own global-route stage (global_route.tcl) replaces the stock one, which repairs after
# routing and routes again.
export MAX_ROUTING_LAYER = M7

# Repair on the routed database
# The last hold misses are mended on the extracted wires, with a margin for the difference
# between this extraction and sign-off's. The func session times func alone. A margin of 25 ps,
# meant to cover shift's input registers as well, put hold buffers on 5,975 endpoints of build t,
# and the global route of their nets overflowed (GRT-0116).
export TOP_ROUTED_HOLD_MARGIN = 5
# The shift session times shift alone and keeps 10 ps: the input budgets count from the register
# nearest the mean arrival, which moved by up to 4 ps between sessions, and build u's fourth
# round's own route took 1.6 ps off an input's hold. fmt_wr_data[114] held 1.1 ps at FF before
# that round, was not repaired at 5 ps in the session's own timing, and missed by 0.5 ps after
# it (R19).
export TOP_ROUTED_SHIFT_HOLD_MARGIN = 10
# Margins of the slice inputs that flat timing lists for the routed repair's func session
# (flat_boundary.tcl), in ps: hold at FF, setup at SS
export TOP_FLAT_HOLD_MARGIN = 5
export TOP_FLAT_SETUP_MARGIN = 10

# Clock tree
# The slices and status memories leave the root net before the tree is built and are hung back
# on it afterwards, and the tree is then balanced to the slices' insertion delay, so the tree
# builder builds one tree on the root net, without a macro branch. Before the balance, the tree's
# nets with loads beyond 60 um are split, and each macro is fed through a chain of tree buffers
# that ends beside its clock pin, for the constraints' limit on clock-path transition. The local
# clock gates drive their registers directly, so no tree is built below them. Port budgets follow
# the built tree, so the SDC is read again before timing repair.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -clk_nets clk_root
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Power analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
