# Becalm-OCE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include flow/oce_slice/slice.mk
include flow/oce_top/top.mk
include flow/verif.mk
include flow/scan.mk
include flow/signoff.mk
include flow/eco.mk
include flow/handoff.mk

# Landing checks, as .ci/run calls them
.PHONY: ci check-cases
ci:
	scripts/ci_steps.sh

# Show each of the project's own checks failing on its bad input
check-cases: slice-check-cases
	mkdir -p build/cases
	PLACED_ODB=$(SLICE_RESULTS)/3_place.odb BAD_ODB=build/cases/bad_placed.odb \
		openroad -no_init -exit tests/cases/check_placed_bad.tcl
	! PLACED_ODB=build/cases/bad_placed.odb openroad -no_init -exit scripts/check_placed.tcl
	@echo "The placed gate failed on its bad input, as it must."

# Layout pictures for the documents, scaled down from the flow's own
.PHONY: pictures
pictures: slice-picture top-picture top-routed-picture top-congestion
	mkdir -p doc/images
	cp build/oce_slice/oce_slice_placed.png doc/images/oce_slice_placed.png
	for picture in oce_top_placed oce_top_routed oce_top_congestion; do \
		convert build/oce_top/$$picture.png -resize 900x -colors 64 doc/images/$$picture.png || exit 1; \
	done
