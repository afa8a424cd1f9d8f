# oce_slice flow targets

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on
# make's command line. SLVT buffers and inverters are barred too: ABC otherwise buffers in
# SLVT, which took SLVT to 28.2% of the cells against a limit of 28%.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
SLICE_BUILD    ?= $(CURDIR)/build/oce_slice
SLICE_STAGE     = asap7/oce_slice/base
SLICE_RESULTS   = $(SLICE_BUILD)/results/$(SLICE_STAGE)
SLICE_REPORTS   = $(SLICE_BUILD)/reports/$(SLICE_STAGE)
SLICE_OBJECTS   = $(SLICE_BUILD)/objects/$(SLICE_STAGE)

SLICE_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/oce_slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(if $(SLICE_RTL_DIR),SLICE_RTL_DIR=$(SLICE_RTL_DIR))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds
.PHONY: slice-check slice-clean

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) cts

# Global route alone, to judge congestion and timing before the detailed route
slice-grt: slice-cts
	$(SLICE_FLOW) grt

# Global route, detailed route and filler cells
slice-route: slice-cts
	$(SLICE_FLOW) route

# Density fill, the final report with its SPEF, and the GDS with the platform's layer map
slice-final: slice-route
	$(SLICE_FLOW) finish

slice-gds: slice-final

slice-clean:
	rm -rf $(SLICE_BUILD)

# Checks on the placed slice
SLICE_CHECK_ENV = SLICE_VARS=$(SLICE_OBJECTS)/vars.tcl \
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb \
	SLICE_SDC=$(CURDIR)/constraints/oce_slice_func.sdc

.PHONY: slice-vars slice-timing slice-picture

slice-vars:
	$(SLICE_FLOW) vars

slice-timing: slice-vars
	$(SLICE_CHECK_ENV) openroad -no_init -exit -threads $(NUM_CORES) \
		-log $(SLICE_REPORTS)/placed_timing.rpt flow/oce_slice/report_timing.tcl

slice-check: slice-vars
	$(SLICE_CHECK_ENV) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

slice-picture:
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_BOXES=$(SLICE_OBJECTS)/placed_boxes.txt \
		openroad -no_init -exit flow/oce_slice/layout_boxes.tcl
	klayout -zz -r flow/oce_slice/layout_picture.py -rd boxes=$(SLICE_OBJECTS)/placed_boxes.txt \
		-rd png=$(SLICE_BUILD)/oce_slice_placed.png -rd width=1200 -rd height=1000

# Show the floorplan check failing on its two bad inputs
SLICE_BAD_ODB = $(SLICE_BUILD)/cases/turned_memory.odb

.PHONY: slice-check-cases
slice-check-cases: slice-vars
	mkdir -p $(SLICE_BUILD)/cases
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_BAD_ODB=$(SLICE_BAD_ODB) \
		openroad -no_init -exit tests/cases/check_floorplan_turned_memory.tcl
	! $(SLICE_CHECK_ENV) SLICE_ODB=$(SLICE_BAD_ODB) \
		openroad -no_init -exit scripts/check_floorplan.tcl
	! SLICE_VARS=tests/cases/check_floorplan_m7_settings.tcl SLICE_ODB=$(SLICE_RESULTS)/3_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl
	@echo "The floorplan check failed on both bad inputs, as it must."

# Abstract views of the routed slice for the top
# Each corner is written in a session of its own: with both loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top. The sessions run in a flow variant of their
# own, on the final database and SPEF and on a copy of the final SDC without set_driving_cell:
# write_timing_model counts the clock port's driving cell into every arc, and the top's hold
# would then read about 25 ps too good.
SLICE_VIEWS = $(SLICE_BUILD)/results/asap7/oce_slice/views

# A build that stopped keeps the views while the last one copied is newer than 6_final.odb (see
# scripts/stages.py): views written again would be newer than the top's synthesis, which reads
# them, and the whole top would run again.
.PHONY: slice-abstract slice-abstract-views slice-abstract-placed
slice-abstract: slice-final
	@if [ -f $(SLICE_RESULTS)/oce_slice_typical.lib ] && [ $(SLICE_RESULTS)/oce_slice_typical.lib -nt $(SLICE_RESULTS)/6_final.odb ]; then \
		echo "Slice views: kept, oce_slice_typical.lib is newer than 6_final.odb"; \
	else \
		$(MAKE) slice-abstract-views; \
	fi

slice-abstract-views:
	mkdir -p $(SLICE_VIEWS)
	ln -sf $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/6_final.odb
	ln -sf $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/6_final.spef
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_VIEWS)/6_final.sdc
	! grep -q set_driving_cell $(SLICE_VIEWS)/6_final.sdc
	$(SLICE_FLOW) FLOW_VARIANT=views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow
	$(SLICE_FLOW) FLOW_VARIANT=views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=fast
	$(SLICE_FLOW) FLOW_VARIANT=views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=typical
	cp $(SLICE_VIEWS)/oce_slice.lef $(SLICE_VIEWS)/oce_slice_slow.lib $(SLICE_VIEWS)/oce_slice_fast.lib \
		$(SLICE_VIEWS)/oce_slice_typical.lib $(SLICE_RESULTS)/

# Views of the placed slice, for the top's synthesis before the slice is routed
slice-abstract-placed: slice-place
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical

# Checks on the routed slice
# The floorplan check reads the routed database before filler cells, which would otherwise
# count as logic in the utilization and in the ECO 1 region's density.
.PHONY: slice-check-routed slice-picture-routed slice-signoff
slice-check-routed: slice-vars
	$(SLICE_CHECK_ENV) SLICE_ODB=$(SLICE_RESULTS)/5_2_route.odb \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

slice-picture-routed:
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_PNG=$(SLICE_BUILD)/oce_slice_routed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(NUM_CORES) flow/oce_slice/picture_routed.tcl
	convert $(SLICE_BUILD)/oce_slice_routed_full.png -resize 720x -colors 32 $(SLICE_BUILD)/oce_slice_routed.png

# Whole sign-off run of the slice, into build/signoff/oce_slice
slice-signoff: slice-abstract
	signoff run signoff/oce_slice.toml
