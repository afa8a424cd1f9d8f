# Sign-off targets

CHECKS_BUILD  ?= $(CURDIR)/build/checks
SIGNOFF_SLICE  = build/signoff/oce_slice
SIGNOFF_TOP    = build/signoff/oce_top
FLAT_MODES     = func shift
FLAT_CORNERS   = SS FF

# Every step runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_STEPS = signoff-build signoff-slice signoff-top flat-timing layout-figures clock-slew ir-sum \
	scan-sim-slice scan-sim-top four-state four-state-netlist \
	b0-build b0-slice-signoff b0-slice-checks b0-top-signoff b0-top-scan b0-top-checks b0-clock-slew \
	b0-four-state b0-four-state-netlist

# The build folder's stages are kept by their inputs' content first (scripts/stages.py), so that
# a run that stopped goes on where it stopped in a new checkout; outputs with no key kept, or
# whose inputs changed, are removed.
.PHONY: signoff signoff-build signoff-slice signoff-top flat-timing layout-figures ir-sum stages-case vt-twin-case
signoff:
	python3 scripts/stages.py sync
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: running $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "signoff: $$step passed"; \
		else \
			echo "signoff: $$step FAILED"; \
			failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "signoff: failed steps:$$failed"; \
		exit 1; \
	fi; \
	echo "signoff: every step passed"

# Build both levels to GDS, with the routed slice's views for the top
signoff-build:
	$(MAKE) slice-gds
	$(MAKE) slice-abstract
	$(MAKE) top-final

# B0 from the base's routed databases: ECO 1 on the slice and its views, then ECO 2 on the top
.PHONY: b0-build
b0-build:
	$(MAKE) b0-slice-abstract
	$(MAKE) b0-top

# Run the sign-off tool on each level
# A release run gives SIGNOFF_RECORD=--record, so that each whole run writes its figures to
# runs/signoff.csv; without it, the record check compares the run with the figures recorded there,
# which a build that differs from the recorded one fails (a clean build's slice read +107.3 ps of
# setup at SS against R13b's +74.6 ps).
SIGNOFF_RECORD ?=
# The top's run reads the slice's, so the slice goes first. Only SIGNOFF PASS passes here:
# OPEN exits 0 but leaves failures on the pending list.
signoff-slice:
	mkdir -p $(CHECKS_BUILD)
	signoff run signoff/oce_slice.toml $(SIGNOFF_RECORD) | tee $(CHECKS_BUILD)/signoff_oce_slice.log
	tail -n 1 $(CHECKS_BUILD)/signoff_oce_slice.log | grep -Eq '^SIGNOFF PASS( |$$)'

signoff-top:
	mkdir -p $(CHECKS_BUILD)
	signoff run signoff/oce_top.toml $(SIGNOFF_RECORD) | tee $(CHECKS_BUILD)/signoff_oce_top.log
	tail -n 1 $(CHECKS_BUILD)/signoff_oce_top.log | grep -Eq '^SIGNOFF PASS( |$$)'

# Time both levels flat, in each mode at each corner, from the sign-off runs' netlists and parasitics
flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing
	@failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			log=$(CHECKS_BUILD)/flat_timing/$${mode}_$$corner.log; \
			echo "flat timing: $$mode at $$corner, log $$log"; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=propagated FLAT_TOP_RUN=$(SIGNOFF_TOP) FLAT_SLICE_RUN=$(SIGNOFF_SLICE) \
				FLAT_WORK=$(CHECKS_BUILD)/flat_timing/$${mode}_$$corner \
				sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
			grep -E "^flat timing(: (whole|top to|slice to|max slew|cannot)| $$mode)" $$log || failed=1; \
		done; \
	done; \
	exit $$failed

# Measure utilization, Vt mix, outline, ECO region density and channels on each level's final
# database
layout-figures:
	mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_FIGURES=$(CHECKS_BUILD)/oce_slice_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl || failed=1; \
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_FIGURES=$(CHECKS_BUILD)/oce_top_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl || failed=1; \
	exit $$failed

# Read the slew at every pin of each clock tree on each level's final database, in each mode at
# each corner, with the sign-off run's parasitics of the corner. Each reading is a session of its
# own, since clock latencies from several loaded corners mix. Arguments: the name of the logs, the
# database, the sign-off run and, at the top, the folder of the slice's views.
CLOCK_SLEW_CORNERS = SS FF TT

define clock_slew
	mkdir -p $(CHECKS_BUILD)/clock_slew
	@failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(CLOCK_SLEW_CORNERS); do \
			log=$(CHECKS_BUILD)/clock_slew/$(1)_$${mode}_$$corner.log; \
			echo "clock slew: $(1) $$mode at $$corner, log $$log"; \
			CLOCK_SLEW_ODB=$(2) CLOCK_SLEW_SPEF=$(3)/parasitics/$$corner.spef CLOCK_SLEW_SLICE_VIEWS=$(4) \
			CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_WORK=$(CHECKS_BUILD)/clock_slew/$(1)_$${mode}_$$corner \
				openroad -no_init -exit scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
			grep -E "^clock slew( oce_[a-z]+ $$mode $$corner|: cannot run)" $$log || failed=1; \
		done; \
	done; \
	exit $$failed
endef

.PHONY: clock-slew clock-slew-slice clock-slew-top b0-clock-slew b0-clock-slew-slice b0-clock-slew-top clock-slew-case
clock-slew:
	@failed=0; \
	$(MAKE) --no-print-directory clock-slew-slice || failed=1; \
	$(MAKE) --no-print-directory clock-slew-top || failed=1; \
	exit $$failed

clock-slew-slice:
	$(call clock_slew,oce_slice,$(SLICE_RESULTS)/6_final.odb,$(SIGNOFF_SLICE),)

clock-slew-top:
	$(call clock_slew,oce_top,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_TOP),$(SLICE_RESULTS))

b0-clock-slew:
	@failed=0; \
	$(MAKE) --no-print-directory b0-clock-slew-slice || failed=1; \
	$(MAKE) --no-print-directory b0-clock-slew-top || failed=1; \
	exit $$failed

b0-clock-slew-slice:
	$(call clock_slew,oce_slice_b0,$(B0_SLICE_RESULTS)/6_final.odb,$(B0_SIGNOFF_SLICE),)

b0-clock-slew-top:
	$(call clock_slew,oce_top_b0,$(B0_TOP_RESULTS)/6_final.odb,$(B0_SIGNOFF_TOP),$(B0_SLICE_RESULTS))

# Add the levels' static drops rail by rail
ir-sum:
	python3 scripts/ir_sum.py $(SIGNOFF_SLICE)/report.json $(SIGNOFF_TOP)/report.json

# The stage keeping on a tree of its own
stages-case:
	tests/cases/stages_case.sh

# The Vt twin check of the swap stage, on twins that differ in outline and in a pin's shapes
vt-twin-case:
	mkdir -p $(CHECKS_BUILD)/cases
	for case in outline:FLW-0940 pin:FLW-0942; do \
		log=$(CHECKS_BUILD)/cases/vt_twin_$${case%%:*}.log; \
		VT_TWIN_CASE=$${case%%:*} openroad -no_init -exit tests/cases/vt_twin_mismatch.tcl > $$log 2>&1; \
		status=$$?; \
		grep "^vt twin case" $$log; \
		if [ $$status -ne 1 ] || ! grep -q "ERROR $${case#*:}" $$log; then \
			echo "vt twin case $${case%%:*}: expected $${case#*:} and exit status 1, got status $$status"; \
			exit 1; \
		fi; \
		echo "vt twin case $${case%%:*}: stopped on $${case#*:}, as it must"; \
	done

# Show each of these checks failing on its bad input
# The layout cases start from the placed databases unless told otherwise.
CASES_BUILD          = $(CHECKS_BUILD)/cases
LAYOUT_CASE_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
LAYOUT_CASE_TOP_ODB   ?= $(TOP_RESULTS)/3_place.odb

.PHONY: signoff-check-cases flat-timing-case layout-figures-cases ir-sum-cases
signoff-check-cases: flat-timing-case layout-figures-cases ir-sum-cases clock-slew-case
	@echo "Flat timing, layout figures, the IR sum and clock slew failed on each bad input, as they must."

flat-timing-case:
	mkdir -p $(CASES_BUILD)
	! FLAT_MODE=func FLAT_CORNER=FF FLAT_SDC=tests/cases/flat_timing_hold_skew.sdc \
		FLAT_TOP_RUN=$(SIGNOFF_TOP) FLAT_SLICE_RUN=$(SIGNOFF_SLICE) FLAT_WORK=$(CASES_BUILD)/flat_timing \
		sta -no_init -exit scripts/flat_timing.tcl > $(CASES_BUILD)/flat_timing_hold_skew.log 2>&1
	grep -E "^flat timing: top to slice hold WNS -[0-9.]+ ps .*: FAIL" $(CASES_BUILD)/flat_timing_hold_skew.log
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_slew_limit.sdc \
		FLAT_TOP_RUN=$(SIGNOFF_TOP) FLAT_SLICE_RUN=$(SIGNOFF_SLICE) FLAT_WORK=$(CASES_BUILD)/flat_timing_slew \
		sta -no_init -exit scripts/flat_timing.tcl > $(CASES_BUILD)/flat_timing_slew_limit.log 2>&1
	grep -E "^flat timing: max slew [1-9][0-9]* pins over their limit: FAIL" $(CASES_BUILD)/flat_timing_slew_limit.log

layout-figures-cases:
	mkdir -p $(CASES_BUILD)
	CASE_ODB=$(LAYOUT_CASE_SLICE_ODB) CASE_BAD_ODB=$(CASES_BUILD)/slice_slvt.odb \
		openroad -no_init -exit tests/cases/layout_figures_slvt.tcl
	! LAYOUT_ODB=$(CASES_BUILD)/slice_slvt.odb LAYOUT_FIGURES=$(CASES_BUILD)/slice_slvt_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl > $(CASES_BUILD)/slice_slvt.log 2>&1
	grep -E "^layout figures: vt_mix: .*: FAIL" $(CASES_BUILD)/slice_slvt.log
	CASE_ODB=$(LAYOUT_CASE_SLICE_ODB) CASE_BAD_ODB=$(CASES_BUILD)/slice_dense_region.odb \
		openroad -no_init -exit tests/cases/layout_figures_dense_region.tcl
	! LAYOUT_ODB=$(CASES_BUILD)/slice_dense_region.odb LAYOUT_FIGURES=$(CASES_BUILD)/slice_dense_region_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl > $(CASES_BUILD)/slice_dense_region.log 2>&1
	grep -E "^layout figures: region eco1: .*: FAIL" $(CASES_BUILD)/slice_dense_region.log
	CASE_ODB=$(LAYOUT_CASE_TOP_ODB) CASE_BAD_ODB=$(CASES_BUILD)/top_wide_channel.odb \
		openroad -no_init -exit tests/cases/layout_figures_wide_channel.tcl
	! LAYOUT_ODB=$(CASES_BUILD)/top_wide_channel.odb LAYOUT_FIGURES=$(CASES_BUILD)/top_wide_channel_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl > $(CASES_BUILD)/top_wide_channel.log 2>&1
	grep -E "^layout figures: channel u_slice1 east: .* die edge.*: FAIL" $(CASES_BUILD)/top_wide_channel.log

ir-sum-cases:
	mkdir -p $(CASES_BUILD)
	! python3 scripts/ir_sum.py tests/cases/ir_sum_slice_report.json tests/cases/ir_sum_top_over_report.json \
		> $(CASES_BUILD)/ir_sum_over.log 2>&1
	grep -E "^ir sum: VDD: .*: FAIL" $(CASES_BUILD)/ir_sum_over.log
	! python3 scripts/ir_sum.py tests/cases/ir_sum_slice_report.json tests/cases/ir_sum_no_ir_report.json \
		> $(CASES_BUILD)/ir_sum_no_ir.log 2>&1
	grep -E "^ir sum: cannot run: .* has no ir check" $(CASES_BUILD)/ir_sum_no_ir.log
	! python3 scripts/ir_sum.py tests/cases/ir_sum_slice_report.json tests/cases/ir_sum_top_share_report.json \
		> $(CASES_BUILD)/ir_sum_share.log 2>&1
	grep -E "^ir sum: VDD: oce_top .*share at most 2 %: FAIL" $(CASES_BUILD)/ir_sum_share.log

# The routed slice with its busiest tree buffer swapped to a BUFx2, at SS in func. A database
# without a SPEF, such as 4_cts.odb, can be given with CLOCK_SLEW_CASE_PARASITICS=CLOCK_SLEW_ESTIMATE=placement.
CLOCK_SLEW_CASE_ODB ?= $(SLICE_RESULTS)/6_final.odb
CLOCK_SLEW_CASE_PARASITICS ?= CLOCK_SLEW_SPEF=$(SIGNOFF_SLICE)/parasitics/SS.spef

clock-slew-case:
	mkdir -p $(CASES_BUILD)
	CASE_ODB=$(CLOCK_SLEW_CASE_ODB) CASE_BAD_ODB=$(CASES_BUILD)/slice_weak_clock_buffer.odb \
		openroad -no_init -exit tests/cases/clock_slew_weak_buffer.tcl
	! CLOCK_SLEW_ODB=$(CASES_BUILD)/slice_weak_clock_buffer.odb $(CLOCK_SLEW_CASE_PARASITICS) \
		CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=SS CLOCK_SLEW_WORK=$(CASES_BUILD)/clock_slew \
		openroad -no_init -exit scripts/clock_slew.tcl > $(CASES_BUILD)/clock_slew_weak_buffer.log 2>&1
	grep -E "^clock slew oce_slice func SS: .* [1-9][0-9]* over: FAIL" $(CASES_BUILD)/clock_slew_weak_buffer.log
