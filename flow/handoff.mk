# Hand-off views

HANDOFF_BUILD ?= $(CURDIR)/build/handoff
HANDOFF_MODES  = func shift

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

# Base: the routed slice with its views, and the finished top
handoff-a0: HANDOFF_REVISION      = a0
handoff-a0: HANDOFF_SLICE_RESULTS = $(SLICE_RESULTS)
handoff-a0: HANDOFF_TOP_RESULTS   = $(TOP_RESULTS)
handoff-a0: HANDOFF_SLICE_FLOW    = $(SLICE_FLOW)
handoff-a0: HANDOFF_TOP_FLOW      = $(TOP_FLOW)
handoff-a0: HANDOFF_SLICE_TARGET  = slice-abstract
handoff-a0: HANDOFF_TOP_TARGET    = top-final

# B0: both ECOs, each on the base's routed database
handoff-b0: HANDOFF_REVISION      = b0
handoff-b0: HANDOFF_SLICE_RESULTS = $(B0_SLICE_RESULTS)
handoff-b0: HANDOFF_TOP_RESULTS   = $(B0_TOP_RESULTS)
handoff-b0: HANDOFF_SLICE_FLOW    = $(B0_SLICE_FLOW)
handoff-b0: HANDOFF_TOP_FLOW      = $(B0_TOP_FLOW)
handoff-b0: HANDOFF_SLICE_TARGET  = b0-slice-abstract
handoff-b0: HANDOFF_TOP_TARGET    = b0-top

# Copy each revision's views from its results folders, and write its constraints
HANDOFF_DIR  = $(HANDOFF_BUILD)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_BUILD)/work/$(HANDOFF_REVISION)
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef \
	oce_slice.lef oce_slice_slow.lib oce_slice_fast.lib oce_slice_typical.lib)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_1_merged.gds 6_final.gds 6_final.v 6_final.spef)

handoff-a0 handoff-b0:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

	@echo "handoff $(HANDOFF_REVISION): slice from $(HANDOFF_SLICE_RESULTS)"
	@echo "handoff $(HANDOFF_REVISION): top from $(HANDOFF_TOP_RESULTS)"
	@missing=0; \
	for file in $(HANDOFF_SLICE_FILES); do \
		[ -s $$file ] || { echo "handoff $(HANDOFF_REVISION): missing $$file (make $(HANDOFF_SLICE_TARGET))"; missing=1; }; \
	done; \
	for file in $(HANDOFF_TOP_FILES); do \
		[ -s $$file ] || { echo "handoff $(HANDOFF_REVISION): missing $$file (make $(HANDOFF_TOP_TARGET))"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff $(HANDOFF_REVISION): FAIL, views missing"; exit 1; fi

# The stock stream leaves the slice cell empty, and make top-gds draws the slice into it.
	@if cmp -s $(HANDOFF_TOP_RESULTS)/6_1_merged.gds $(HANDOFF_TOP_RESULTS)/6_final.gds; then \
		echo "handoff $(HANDOFF_REVISION): FAIL, $(HANDOFF_TOP_RESULTS)/6_final.gds is the flow's stock stream, not the one that make top-gds draws the slice's own layout into"; \
		exit 1; \
	fi

# Copy the databases, the layouts, the slice's abstract and timing views, and the netlists
	cp $(HANDOFF_SLICE_RESULTS)/6_final.odb $(HANDOFF_DIR)/oce_slice.odb
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/oce_top.odb
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/oce_slice.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/oce_top.gds
	cp $(HANDOFF_SLICE_RESULTS)/oce_slice.lef $(HANDOFF_DIR)/oce_slice.lef
	for corner in slow fast typical; do \
		cp $(HANDOFF_SLICE_RESULTS)/oce_slice_$$corner.lib $(HANDOFF_DIR)/oce_slice_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_SLICE_RESULTS)/6_final.v $(HANDOFF_DIR)/oce_slice.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/oce_top.v

# Copy the parasitics for each corner
# The kit has one set of extraction rules, so the flow's one extraction serves both corners.
# Sign-off extracts each corner with the same rules and via resistances.
	for corner in slow fast; do \
		cp $(HANDOFF_SLICE_RESULTS)/6_final.spef $(HANDOFF_DIR)/oce_slice_$$corner.spef || exit 1; \
		cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/oce_top_$$corner.spef || exit 1; \
	done

# Write each mode's constraints on the final layout, the top's against the slice's views
	$(HANDOFF_SLICE_FLOW) OBJECTS_DIR=$(HANDOFF_WORK)/oce_slice vars
	$(HANDOFF_TOP_FLOW) OBJECTS_DIR=$(HANDOFF_WORK)/oce_top SLICE_RESULTS=$(HANDOFF_SLICE_RESULTS)/ vars
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_VARS=$(HANDOFF_WORK)/oce_slice/vars.tcl HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
		HANDOFF_ODB=$(HANDOFF_SLICE_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SLICE_RESULTS)/6_final.spef \
		HANDOFF_MODE_SDC=$(CURDIR)/constraints/oce_slice_$$mode.sdc HANDOFF_OUT_SDC=$(HANDOFF_DIR)/oce_slice_$$mode.sdc \
			openroad -no_init -exit -threads $(NUM_CORES) flow/handoff/mode_sdc.tcl \
			> $(HANDOFF_WORK)/oce_slice_$$mode.log 2>&1 || { \
			tail -n 5 $(HANDOFF_WORK)/oce_slice_$$mode.log; \
			echo "handoff $(HANDOFF_REVISION): FAIL, no oce_slice $$mode constraints (log $(HANDOFF_WORK)/oce_slice_$$mode.log)"; \
			exit 1; }; \
		grep "^handoff:" $(HANDOFF_WORK)/oce_slice_$$mode.log; \
	done
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_VARS=$(HANDOFF_WORK)/oce_top/vars.tcl HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
		HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
		HANDOFF_MODE_SDC=$(CURDIR)/constraints/oce_top_$$mode.sdc HANDOFF_OUT_SDC=$(HANDOFF_DIR)/oce_top_$$mode.sdc \
			openroad -no_init -exit -threads $(NUM_CORES) flow/handoff/mode_sdc.tcl \
			> $(HANDOFF_WORK)/oce_top_$$mode.log 2>&1 || { \
			tail -n 5 $(HANDOFF_WORK)/oce_top_$$mode.log; \
			echo "handoff $(HANDOFF_REVISION): FAIL, no oce_top $$mode constraints (log $(HANDOFF_WORK)/oce_top_$$mode.log)"; \
			exit 1; }; \
		grep "^handoff:" $(HANDOFF_WORK)/oce_top_$$mode.log; \
	done

# List every file with its size and checksum
	commit=$$(git describe --always --dirty); \
	cd $(HANDOFF_DIR) && { \
		echo "# Becalm-OCE $(HANDOFF_REVISION) views, commit $$commit"; \
		echo "# slice: $(HANDOFF_SLICE_RESULTS)"; \
		echo "# top: $(HANDOFF_TOP_RESULTS)"; \
		echo "# sha256, bytes, file"; \
		for file in $$(ls | grep -vx manifest.txt); do \
			echo "$$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file"; \
		done; \
	} > manifest.txt
	@echo "handoff $(HANDOFF_REVISION): $$(($$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 4)) views in $(HANDOFF_DIR), listed in manifest.txt"
