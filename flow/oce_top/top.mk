# oce_top flow targets

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on
# make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_BUILD   ?= $(CURDIR)/build/oce_top
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/oce_top/base

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/oce_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-check top-check-cases top-picture top-clean

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/oce_top_placed.odb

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

top-clean:
	rm -rf $(TOP_BUILD)
