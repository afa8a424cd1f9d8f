# oce_top flow targets

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on
# make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_BUILD   ?= $(CURDIR)/build/oce_top
TOP_CORES   ?= 4
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/oce_top/base
TOP_REPORTS  = $(TOP_BUILD)/reports/asap7/oce_top/base
TOP_OBJECTS  = $(TOP_BUILD)/objects/asap7/oce_top/base

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/oce_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-route-repair top-final top-gds top-timing top-signoff \
	top-check top-check-cases top-picture top-routed-picture top-congestion top-bumps top-clean

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/oce_top_placed.odb

top-cts: top-place
	$(TOP_FLOW) cts

# Global route by the top's own stage, then the stock detailed route
top-grt: top-cts
	$(TOP_FLOW) vars
	mkdir -p $(TOP_BUILD)/logs/asap7/oce_top/base
	TOP_VARS=$(TOP_OBJECTS)/vars.tcl openroad -no_init -exit -threads $(TOP_CORES) \
		-log $(TOP_BUILD)/logs/asap7/oce_top/base/5_1_grt.log flow/oce_top/global_route.tcl

top-route: top-grt
	$(TOP_FLOW) route

# Mend the last timing misses on the extracted wires of the routed top, in place of 5_route.odb
# This stage is not yet part of top-final: it has not run on a routed database (R8).
top-route-repair:
	$(TOP_FLOW) vars
	TOP_VARS=$(TOP_OBJECTS)/vars.tcl openroad -no_init -exit -threads $(TOP_CORES) \
		-log $(TOP_BUILD)/logs/asap7/oce_top/base/5_4_repair.log flow/oce_top/route_repair.tcl
	cp $(TOP_RESULTS)/5_4_repair.odb $(TOP_RESULTS)/5_route.odb

# Fill, extract, write the final views and stream the GDS with the slice's layout merged
top-final: top-route
	$(TOP_FLOW) finish
	$(MAKE) top-gds
	$(MAKE) top-timing

# Draw the slice's own layout into the empty slice cell of the stock stream
top-gds:
	klayout -b -rd design_name=oce_top -rd in_gds=$(TOP_RESULTS)/6_1_merged.gds \
		-rd block_files=$(SLICE_RESULTS)/6_final.gds -rd out_gds=$(TOP_RESULTS)/6_final.gds \
		-r flow/oce_top/gds_merge.py

# Time each mode at each corner on the extracted parasitics
top-timing:
	$(TOP_FLOW) vars
	for mode in func shift; do \
		TOP_VARS=$(TOP_OBJECTS)/vars.tcl TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
		TOP_MODE=$$mode TOP_MODE_SDC=$(CURDIR)/constraints/oce_top_$$mode.sdc \
		openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_REPORTS)/6_timing_$$mode.rpt \
			flow/oce_top/final_timing.tcl || exit 1; \
	done

top-signoff: top-final
	signoff run signoff/oce_top.toml

# Check the database that top-place left
top-check:
	CHECK_ODB=$(TOP_BUILD)/oce_top_placed.odb \
	CHECK_FLOW_MAX_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/oce_top/config.mk) \
	openroad -no_init -exit -threads 4 scripts/check_floorplan_top.tcl

# Show the floorplan check failing on its bad input
TOP_CASE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	tests/cases/top_floorplan_slice.lef

top-check-cases:
	mkdir -p build/cases
	! CHECK_DEF=tests/cases/top_floorplan_unmirrored.def CHECK_LEFS="$(TOP_CASE_LEFS)" \
		openroad -no_init -exit scripts/check_floorplan_top.tcl > build/cases/top_floorplan_unmirrored.log 2>&1
	grep -q "check orientation/north-east: FAIL" build/cases/top_floorplan_unmirrored.log
	@echo "The top floorplan check failed on the unmirrored slice, as it must."

top-picture:
	TOP_ODB=$(TOP_BUILD)/oce_top_placed.odb TOP_PNG=$(TOP_BUILD)/oce_top_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -threads 4 flow/oce_top/picture.tcl

# Layout picture of the routed top
top-routed-picture:
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_PNG=$(TOP_BUILD)/oce_top_routed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -threads $(TOP_CORES) flow/oce_top/picture.tcl

# Congestion map of the global route
top-congestion:
	$(TOP_FLOW) vars
	TOP_VARS=$(TOP_OBJECTS)/vars.tcl TOP_ODB=$(TOP_RESULTS)/5_1_grt.odb \
	TOP_CONGESTION_REPORT=$(TOP_REPORTS)/congestion_map.rpt TOP_CONGESTION_PNG=$(TOP_BUILD)/oce_top_congestion.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) flow/oce_top/congestion.tcl

# Print the bumps' feed points for the [power] table of signoff/oce_top.toml
top-bumps:
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_BUMPS=$(TOP_BUILD)/bumps.toml openroad -no_init -exit flow/oce_top/bumps.tcl

top-clean:
	rm -rf $(TOP_BUILD)
