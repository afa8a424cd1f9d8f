# oce_top flow targets

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on
# make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_BUILD   ?= $(CURDIR)/build/oce_top
TOP_CORES   ?= 8
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/oce_top/$(TOP_VARIANT)
TOP_REPORTS  = $(TOP_BUILD)/reports/asap7/oce_top/$(TOP_VARIANT)
TOP_OBJECTS  = $(TOP_BUILD)/objects/asap7/oce_top/$(TOP_VARIANT)

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/oce_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-grt-run top-route top-route-repair top-route-repair-rounds top-final top-gds top-timing top-signoff \
	top-check top-check-early top-check-cases top-picture top-routed-picture top-congestion top-bumps top-clean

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
# A build that stopped keeps its global route while 5_1_grt.odb is newer than the tree's
# 4_cts.odb (see scripts/stages.py), since a new one would make the route and every later stage
# run again.
top-grt: top-cts
	@if [ -f $(TOP_RESULTS)/5_1_grt.odb ] && [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/4_cts.odb ]; then \
		echo "Global route: kept, 5_1_grt.odb is newer than 4_cts.odb"; \
	else \
		$(MAKE) top-grt-run; \
	fi

top-grt-run:
	$(TOP_FLOW) vars
	mkdir -p $(TOP_BUILD)/logs/asap7/oce_top/base
	TOP_VARS=$(TOP_OBJECTS)/vars.tcl openroad -no_init -exit -threads $(TOP_CORES) \
		-log $(TOP_BUILD)/logs/asap7/oce_top/base/5_1_grt.log flow/oce_top/global_route.tcl

# The detailed route runs to the router's own end, at a pinned thread count, since its result
# repeats exactly only at one count. It needs about 34 GB at 8 threads, and 10 threads ran out of
# memory (R14).
TOP_ROUTE_CORES ?= 8

top-route: top-grt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/oce_top/config.mk WORK_HOME=$(TOP_BUILD) \
		NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" route

# Mend the last timing misses on the extracted wires of the routed top
# Extraction, repair and the detailed route each take a session of their own, so that the route
# does not also hold the timer's parasitics. Its first pass still covers the whole top and passed
# 15.5 GB at 2 and 4 threads (R12). Each round starts from the last one's route and extraction,
# from the routed and filled 5_3_fillcell.odb on, and the last round's route replaces
# 5_route.odb, which the finish stage reads. A second round takes the misses that the first
# round's own route made (R18). Each mode is timed before and after every round. In each round,
# func is repaired first, then shift's hold in a session of its own, then the changed nets are
# routed. Build u ran six rounds, the later ones with the fixes that its earlier rounds showed
# to be needed (hold trim, root multiplexer buffers, the shift session's guard), and met setup
# and hold after the fifth (R19). The sixth round added the flat timing lists and the shift
# session's fast-corner timing, and flat timing across the levels met after it and the Vt swap
# (R20). Three rounds with every fix in place have not been run as one make yet.
TOP_REPAIR_ROUTE_PASSES ?= 16
TOP_REPAIR_ROUNDS ?= 3
# 1 keeps each round to shift's hold (route_repair.tcl), as the B0 top's rounds are
TOP_REPAIR_HOLD_ONLY ?= 0
TOP_LOGS = $(TOP_BUILD)/logs/asap7/oce_top/$(TOP_VARIANT)
TOP_ENV  = TOP_VARS=$(TOP_OBJECTS)/vars.tcl

# Each round's func session also mends the slice inputs that flat timing of the round's start
# finds within TOP_FLAT_HOLD_MARGIN of missing hold at FF or TOP_FLAT_SETUP_MARGIN of missing setup
# at SS, or over a slew limit inside a slice (flat_boundary.tcl), since the top's own timing reads
# the slices' scalar views, which miss what the top's slews at the pins do inside (R20). After the
# last round, flat timing of its extraction decides Vt swaps, which need no new route, on the
# cells that drive a slice input still short of setup (flat_swap.tcl), and the result is 5_route.odb.
TOP_FLAT_REPAIR ?= 1

# A build that stopped goes on where it stopped (see scripts/stages.py): the rounds are kept
# whole while 5_4_repaired.txt is newer than the route's 5_3_fillcell.odb, and each round whose
# database is newer than its start's.
top-route-repair:
	@if [ -f $(TOP_RESULTS)/5_4_repaired.txt ] && [ $(TOP_RESULTS)/5_4_repaired.txt -nt $(TOP_RESULTS)/5_3_fillcell.odb ]; then \
		echo "Routed repair: kept, 5_4_repaired.txt is newer than 5_3_fillcell.odb"; \
	else \
		rm -f $(TOP_RESULTS)/5_4_repaired.txt; \
		$(MAKE) top-route-repair-rounds && date > $(TOP_RESULTS)/5_4_repaired.txt; \
	fi

top-route-repair-rounds:
	$(TOP_FLOW) vars
	mkdir -p $(TOP_LOGS)
	[ -f $(TOP_RESULTS)/5_4_round0.odb ] && [ $(TOP_RESULTS)/5_4_round0.odb -nt $(TOP_RESULTS)/5_3_fillcell.odb ] || \
		cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_round0.odb
	for round in $$(seq 1 $(TOP_REPAIR_ROUNDS)); do \
		start=5_4_round$$((round - 1)); \
		if [ -f $(TOP_RESULTS)/5_4_round$$round.odb ] && [ $(TOP_RESULTS)/5_4_round$$round.odb -nt $(TOP_RESULTS)/$$start.odb ]; then \
			echo "Routed repair round $$round: kept, 5_4_round$$round.odb is newer than $$start.odb"; \
			continue; \
		fi; \
		echo "Routed repair round $$round from $$start"; \
		$(TOP_ENV) TOP_ODB=$(TOP_RESULTS)/$$start.odb TOP_SPEF=$(TOP_RESULTS)/$$start.spef \
			openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_LOGS)/$${start}_extract.log \
			flow/oce_top/route_repair_extract.tcl || exit 1; \
		$(MAKE) top-timing TOP_TIMED=$$start TOP_TIMED_ODB=$(TOP_RESULTS)/$$start.odb \
			TOP_TIMED_SPEF=$(TOP_RESULTS)/$$start.spef || exit 1; \
		flat_list=; \
		if [ "$(TOP_FLAT_REPAIR)" = 1 ]; then \
			$(MAKE) top-flat-list TOP_FLAT_START=$$start || exit 1; \
			flat_list=$(TOP_RESULTS)/$${start}_flat.txt; \
		fi; \
		$(TOP_ENV) TOP_FLAT_LIST=$$flat_list \
		TOP_REPAIR_HOLD_ONLY=$(TOP_REPAIR_HOLD_ONLY) TOP_ODB=$(TOP_RESULTS)/$$start.odb TOP_SPEF=$(TOP_RESULTS)/$$start.spef \
			openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_LOGS)/5_4_round$${round}_repair.log \
			flow/oce_top/route_repair.tcl || exit 1; \
		mv $(TOP_RESULTS)/5_4_repair_placed.odb $(TOP_RESULTS)/5_4_round$${round}_func.odb; \
		$(TOP_ENV) TOP_REPAIR_MODE=shift TOP_ODB=$(TOP_RESULTS)/5_4_round$${round}_func.odb TOP_SPEF=$(TOP_RESULTS)/$$start.spef \
			openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_LOGS)/5_4_round$${round}_repair_shift.log \
			flow/oce_top/route_repair.tcl || exit 1; \
		$(TOP_ENV) TOP_REPAIR_ROUTE_PASSES=$(TOP_REPAIR_ROUTE_PASSES) \
			openroad -no_init -exit -threads $(TOP_ROUTE_CORES) -log $(TOP_LOGS)/5_4_round$${round}_route.log \
			flow/oce_top/route_repair_route.tcl || exit 1; \
		mv $(TOP_RESULTS)/5_4_repair.odb $(TOP_RESULTS)/5_4_round$$round.odb; \
	done
	$(TOP_ENV) TOP_ODB=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).odb TOP_SPEF=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).spef \
		openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_LOGS)/5_4_round$(TOP_REPAIR_ROUNDS)_extract.log \
		flow/oce_top/route_repair_extract.tcl
	$(MAKE) top-timing TOP_TIMED=5_4_round$(TOP_REPAIR_ROUNDS) TOP_TIMED_ODB=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).odb \
		TOP_TIMED_SPEF=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).spef
	if [ "$(TOP_FLAT_REPAIR)" = 1 ]; then \
		$(MAKE) top-flat-list TOP_FLAT_START=5_4_round$(TOP_REPAIR_ROUNDS) || exit 1; \
		TOP_ODB=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).odb TOP_OUT_ODB=$(TOP_RESULTS)/5_route.odb \
			TOP_FLAT_LIST=$(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS)_flat.txt \
			TOP_FLAT_HOLD_MARGIN=$(TOP_FLAT_HOLD_MARGIN) TOP_FLAT_SETUP_MARGIN=$(TOP_FLAT_SETUP_MARGIN) \
			openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_LOGS)/5_4_flat_swap.log \
			flow/oce_top/flat_swap.tcl || exit 1; \
	else \
		cp $(TOP_RESULTS)/5_4_round$(TOP_REPAIR_ROUNDS).odb $(TOP_RESULTS)/5_route.odb; \
	fi

# Flat timing of a round's start for its repair: the round's extraction and netlist of the top,
# the routed slice's netlist and parasitics. Setup and slews come from func at SS, hold from each
# mode at FF, and each list gives the other check's slack through the pins that the first lists.
# A flat run that finds misses exits 1, which is what this step is for; one that cannot run exits
# 2 and stops the round.
TOP_FLAT_START ?= 5_4_round0
TOP_FLAT_DIR    = $(TOP_RESULTS)/$(TOP_FLAT_START)_flat
TOP_FLAT_ENV    = FLAT_TOP_NETLIST=$(TOP_RESULTS)/$(TOP_FLAT_START).v FLAT_TOP_SPEF=$(TOP_RESULTS)/$(TOP_FLAT_START).spef \
	FLAT_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef
TOP_FLAT_RUN    = sta -no_init -exit scripts/flat_timing.tcl
TOP_FLAT_HOLD_MARGIN  = $(shell sed -n 's/^export TOP_FLAT_HOLD_MARGIN *= *//p' flow/oce_top/config.mk)
TOP_FLAT_SETUP_MARGIN = $(shell sed -n 's/^export TOP_FLAT_SETUP_MARGIN *= *//p' flow/oce_top/config.mk)

.PHONY: top-flat-list
top-flat-list:
	rm -rf $(TOP_FLAT_DIR)
	mkdir -p $(TOP_FLAT_DIR)
	$(TOP_FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(TOP_FLAT_DIR)/func_SS FLAT_BOUNDARY_SLACK=$(TOP_FLAT_SETUP_MARGIN) \
		FLAT_BOUNDARY_LIST=$(TOP_FLAT_DIR)/func_SS.txt $(TOP_FLAT_RUN) > $(TOP_FLAT_DIR)/func_SS.log 2>&1; test $$? -le 1
	cut -d' ' -f2 $(TOP_FLAT_DIR)/func_SS.txt | sort -u > $(TOP_FLAT_DIR)/setup_pins.txt
	pids=; for mode in func shift; do \
		$(TOP_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=FF FLAT_WORK=$(TOP_FLAT_DIR)/$${mode}_FF \
			FLAT_BOUNDARY_SLACK=$(TOP_FLAT_HOLD_MARGIN) FLAT_BOUNDARY_PINS=$(TOP_FLAT_DIR)/setup_pins.txt \
			FLAT_BOUNDARY_LIST=$(TOP_FLAT_DIR)/$${mode}_FF.txt $(TOP_FLAT_RUN) > $(TOP_FLAT_DIR)/$${mode}_FF.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid; test $$? -le 1 || failed=1; done; test $$failed = 0
	cat $(TOP_FLAT_DIR)/func_FF.txt $(TOP_FLAT_DIR)/shift_FF.txt | grep '^hold ' | cut -d' ' -f2 | sort -u \
		> $(TOP_FLAT_DIR)/hold_pins.txt || true
	$(TOP_FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(TOP_FLAT_DIR)/func_SS_through FLAT_BOUNDARY_SLACK=$(TOP_FLAT_SETUP_MARGIN) \
		FLAT_BOUNDARY_PINS=$(TOP_FLAT_DIR)/hold_pins.txt FLAT_BOUNDARY_LIST=$(TOP_FLAT_DIR)/func_SS_through.txt \
		$(TOP_FLAT_RUN) > $(TOP_FLAT_DIR)/func_SS_through.log 2>&1; test $$? -le 1
	grep -h '^\(hold\|through_hold\) ' $(TOP_FLAT_DIR)/func_FF.txt $(TOP_FLAT_DIR)/shift_FF.txt > $(TOP_FLAT_DIR)/list.txt || true
	grep -h '^\(setup\|slew\|through_setup\) ' $(TOP_FLAT_DIR)/func_SS_through.txt >> $(TOP_FLAT_DIR)/list.txt || true
	mv $(TOP_FLAT_DIR)/list.txt $(TOP_RESULTS)/$(TOP_FLAT_START)_flat.txt
	grep -h "^flat timing [a-z]* [SF]*:" $(TOP_FLAT_DIR)/*.log
	@echo "Flat list of $(TOP_FLAT_START): $$(wc -l < $(TOP_RESULTS)/$(TOP_FLAT_START)_flat.txt) lines"

# Repair, fill, extract, write the final views and stream the GDS with the slice's layout merged
top-final: top-route
	$(MAKE) top-route-repair
	$(TOP_FLOW) finish
	$(MAKE) top-gds
	$(MAKE) top-timing

# Draw the slice's own layout into the empty slice cell of the stock stream
top-gds:
	klayout -b -rd design_name=oce_top -rd in_gds=$(TOP_RESULTS)/6_1_merged.gds \
		-rd block_files=$(SLICE_RESULTS)/6_final.gds -rd out_gds=$(TOP_RESULTS)/6_final.gds \
		-r flow/oce_top/gds_merge.py

# Time each mode at each corner on the extracted parasitics, one session each
TOP_TIMED      ?= 6
TOP_TIMED_ODB  ?= $(TOP_RESULTS)/6_final.odb
TOP_TIMED_SPEF ?= $(TOP_RESULTS)/6_final.spef

top-timing:
	$(TOP_FLOW) vars
	for mode in func shift; do \
		for corner in slow fast; do \
			TOP_VARS=$(TOP_OBJECTS)/vars.tcl TOP_ODB=$(TOP_TIMED_ODB) TOP_SPEF=$(TOP_TIMED_SPEF) TOP_CORNER=$$corner \
			TOP_MODE=$$mode TOP_MODE_SDC=$(CURDIR)/constraints/oce_top_$$mode.sdc \
			openroad -no_init -exit -threads $(TOP_CORES) -log $(TOP_REPORTS)/$(TOP_TIMED)_timing_$${mode}_$$corner.rpt \
				flow/oce_top/final_timing.tcl || exit 1; \
		done; \
	done

top-signoff: top-final
	signoff run signoff/oce_top.toml

TOP_MAX_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/oce_top/config.mk)

# Check the database that top-place left
top-check:
	CHECK_ODB=$(TOP_BUILD)/oce_top_placed.odb CHECK_FLOW_MAX_LAYER=$(TOP_MAX_LAYER) \
	openroad -no_init -exit -threads $(TOP_CORES) scripts/check_floorplan_top.tcl

# Check the first database that holds the slices, the grid and the pins
# The pins are placed at 3_2_place_iop, after a global placement without them, and nothing moves
# the pins, slices or straps after that stage. The Vt share there is the netlist's before repair.
top-check-early:
	$(TOP_FLOW) 3_2_place_iop
	CHECK_ODB=$(TOP_RESULTS)/3_2_place_iop.odb CHECK_FLOW_MAX_LAYER=$(TOP_MAX_LAYER) \
	openroad -no_init -exit -threads $(TOP_CORES) scripts/check_floorplan_top.tcl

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
