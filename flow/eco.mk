# B0 stepping: the two ECOs on a patched copy of the frozen RTL and bench

B0_DIR ?= build/b0
B0_PATCHES = eco/b0_slice_offset.patch eco/b0_top_write_first.patch
B0_JOBS ?= 3

.PHONY: b0-rtl b0-cases b0-function b0-coverage

# B0's build steps are files, so that a build that stopped goes on from the last step that ended
# (see scripts/stages.py). Each step's target is the last file that the step writes.
B0_PATCHED = $(B0_DIR)/patches_applied.txt
B0_SOURCES = $(B0_PATCHES) $(shell find rtl tb -type f)

b0-rtl: $(B0_PATCHED)

# Copy rtl/ and tb/ and apply each patch, failing on any hunk that does not apply exactly
$(B0_PATCHED): $(B0_SOURCES)
	rm -rf $(B0_DIR)
	mkdir -p $(B0_DIR)
	cp -r rtl tb $(B0_DIR)/
	for patch in $(B0_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	test -z "$$(find $(B0_DIR) -name '*.rej' -o -name '*.orig')"
	printf '%s\n' $(B0_PATCHES) > $@

# Write the model's B0 pass cases to tests/cases/b0
b0-cases:
	python3 model/make_cases.py --stepping B0

# Bench and mutants on the B0 RTL at both levels
b0-function: b0-rtl
	signoff run signoff/oce_top_b0.toml --only lock,design,bench,mutants -j $(B0_JOBS) --out build/signoff/b0_top
	signoff run signoff/oce_slice_b0.toml --only lock,design,bench,mutants -j $(B0_JOBS) --out build/signoff/b0_slice

# Line and branch coverage of the B0 RTL at both levels
b0-coverage: b0-rtl
	signoff run signoff/oce_top_b0.toml --only coverage -j $(B0_JOBS) --out build/signoff/b0_coverage_top
	signoff run signoff/oce_slice_b0.toml --only coverage -j $(B0_JOBS) --out build/signoff/b0_coverage_slice

# ECO 1 on the routed slice
# The B0 slice is the flow variant b0 of the slice's build. Its synthesis reads the patched RTL
# with the slice's own settings, and the ECO script starts from the base's final database.
B0_SLICE_VARIANT = b0
B0_SLICE_STAGE   = asap7/oce_slice/$(B0_SLICE_VARIANT)
B0_SLICE_RESULTS = $(SLICE_BUILD)/results/$(B0_SLICE_STAGE)
B0_SLICE_LOGS    = $(SLICE_BUILD)/logs/$(B0_SLICE_STAGE)
B0_SLICE_WORK    = $(SLICE_BUILD)/objects/$(B0_SLICE_STAGE)/eco1
B0_SLICE_FLOW    = $(SLICE_FLOW) FLOW_VARIANT=$(B0_SLICE_VARIANT) SLICE_RTL_DIR=$(CURDIR)/$(B0_DIR)/rtl

# The start database's ECO 1 region, which the new cells join
ECO1_REGION = eco1

.PHONY: b0-slice-synth b0-slice-eco b0-slice-final b0-slice-abstract b0-slice-signoff b0-slice-checks

b0-slice-synth: $(B0_SLICE_RESULTS)/1_2_yosys.v
b0-slice-eco: $(B0_SLICE_RESULTS)/6_1_fill.odb
b0-slice-final: $(B0_SLICE_RESULTS)/6_final.gds
b0-slice-abstract: $(B0_SLICE_RESULTS)/oce_slice_typical.lib

$(B0_SLICE_RESULTS)/1_2_yosys.v: $(B0_PATCHED)
	$(B0_SLICE_FLOW) do-yosys-canonicalize do-yosys

# Run the ECO 1 script on the base's final database
B0_SLICE_ECO_SCRIPTS = flow/eco/eco1_slice.tcl flow/eco/eco_steps.tcl flow/eco/dump_netlist.tcl flow/eco/netlist_cones.py

$(B0_SLICE_RESULTS)/6_1_fill.odb: $(B0_SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/6_final.odb $(B0_SLICE_ECO_SCRIPTS)
	test -f $(SLICE_RESULTS)/6_final.odb
	$(B0_SLICE_FLOW) vars
	mkdir -p $(B0_SLICE_LOGS) $(B0_SLICE_WORK)
	ECO_VARS=$(SLICE_BUILD)/objects/$(B0_SLICE_STAGE)/vars.tcl ECO_START=$(SLICE_RESULTS) \
		ECO_BASE_SYNTH=$(SLICE_RESULTS)/1_2_yosys.v ECO_SYNTH=$(B0_SLICE_RESULTS)/1_2_yosys.v \
		ECO_RESULTS=$(B0_SLICE_RESULTS) ECO_WORK=$(B0_SLICE_WORK) \
		ECO_REGION=$(ECO1_REGION) \
		openroad -no_init -exit -threads $(NUM_CORES) -log $(B0_SLICE_LOGS)/eco1.log flow/eco/eco1_slice.tcl

# Final report with extraction, then the GDS, as the flow makes them
$(B0_SLICE_RESULTS)/6_final.gds: $(B0_SLICE_RESULTS)/6_1_fill.odb
	$(B0_SLICE_FLOW) do-6_report
	cp $(B0_SLICE_RESULTS)/5_route.sdc $(B0_SLICE_RESULTS)/6_final.sdc
	$(B0_SLICE_FLOW) do-gds

# Abstract views of the B0 slice for the B0 top, one session a corner as slice-abstract writes them
B0_SLICE_VIEWS = $(SLICE_BUILD)/results/asap7/oce_slice/$(B0_SLICE_VARIANT)_views

$(B0_SLICE_RESULTS)/oce_slice_typical.lib: $(B0_SLICE_RESULTS)/6_final.gds
	mkdir -p $(B0_SLICE_VIEWS)
	ln -sf $(B0_SLICE_RESULTS)/6_final.odb $(B0_SLICE_VIEWS)/6_final.odb
	ln -sf $(B0_SLICE_RESULTS)/6_final.spef $(B0_SLICE_VIEWS)/6_final.spef
	grep -v '^set_driving_cell' $(B0_SLICE_RESULTS)/6_final.sdc > $(B0_SLICE_VIEWS)/6_final.sdc
	! grep -q set_driving_cell $(B0_SLICE_VIEWS)/6_final.sdc
	$(SLICE_FLOW) FLOW_VARIANT=$(B0_SLICE_VARIANT)_views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow
	$(SLICE_FLOW) FLOW_VARIANT=$(B0_SLICE_VARIANT)_views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=fast
	$(SLICE_FLOW) FLOW_VARIANT=$(B0_SLICE_VARIANT)_views do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=typical
	cp $(B0_SLICE_VIEWS)/oce_slice.lef $(B0_SLICE_VIEWS)/oce_slice_slow.lib $(B0_SLICE_VIEWS)/oce_slice_fast.lib \
		$(B0_SLICE_VIEWS)/oce_slice_typical.lib $(B0_SLICE_RESULTS)/

# Whole sign-off run of the B0 slice, into build/signoff/oce_slice_b0 where the B0 top reads it
# Only SIGNOFF PASS passes here, as in signoff-slice.
b0-slice-signoff: b0-slice-abstract
	mkdir -p $(CHECKS_BUILD)
	signoff run signoff/oce_slice_b0.toml --out build/signoff/oce_slice_b0 $(SIGNOFF_RECORD) | tee $(CHECKS_BUILD)/signoff_oce_slice_b0.log
	tail -n 1 $(CHECKS_BUILD)/signoff_oce_slice_b0.log | grep -Eq '^SIGNOFF PASS( |$$)'

# Scan shift simulation and layout figures of the B0 slice
b0-slice-checks:
	$(SCAN_SIM) --odb $(B0_SLICE_RESULTS)/6_final.odb --netlist $(B0_SLICE_RESULTS)/6_final.v --out $(SCAN_BUILD)/slice_b0
	mkdir -p $(CHECKS_BUILD)
	LAYOUT_ODB=$(B0_SLICE_RESULTS)/6_final.odb LAYOUT_FIGURES=$(CHECKS_BUILD)/oce_slice_b0_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl

# Show the cone copy failing on two bad inputs, netlists that do not differ and a changed
# netlist whose registers no longer match the base's by name, and the region check on a B0
# slice with one new cell moved out of eco1
B0_CASES = $(B0_SLICE_WORK)/cases
B0_CONES = python3 flow/eco/netlist_cones.py --start $(B0_CASES)/start.txt --prefix case \
	--liberty $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*)

.PHONY: b0-eco-cases
b0-eco-cases: b0-slice-synth
	mkdir -p $(B0_CASES)
	printf 'read_db %s\nsource flow/eco/dump_netlist.tcl\ndump_netlist [ord::get_db_block] %s\n' \
		$(SLICE_RESULTS)/6_final.odb $(B0_CASES)/start.txt > $(B0_CASES)/dump.tcl
	openroad -no_init -exit $(B0_CASES)/dump.tcl > $(B0_CASES)/dump.log
	! $(B0_CONES) --base $(SLICE_RESULTS)/1_2_yosys.v --changed $(SLICE_RESULTS)/1_2_yosys.v \
		--patch $(B0_CASES)/same.patch > $(B0_CASES)/same.log 2>&1
	grep -q "cannot run: the netlists do not differ" $(B0_CASES)/same.log
	sed 's/min_sum\.ext_data\[/min_sum.ext_word[/g' $(B0_SLICE_RESULTS)/1_2_yosys.v > $(B0_CASES)/renamed.v
	! $(B0_CONES) --base $(SLICE_RESULTS)/1_2_yosys.v --changed $(B0_CASES)/renamed.v \
		--patch $(B0_CASES)/renamed.patch > $(B0_CASES)/renamed.log 2>&1
	grep -q "cannot run: [0-9]* endpoints of the base are gone" $(B0_CASES)/renamed.log
	@echo "The cone copy failed on both bad inputs, as it must."
	! CASE_ODB=$(B0_SLICE_RESULTS)/6_final.odb openroad -no_init -exit tests/cases/eco_region_outside.tcl \
		> $(B0_CASES)/outside.log 2>&1
	grep -q "FLW-0923" $(B0_CASES)/outside.log
	@echo "The region check failed on a new cell outside eco1, as it must."

# ECO 2: write-first stream arbitration, as a script on the top's routed database
# The B0 top is the ORFS variant b0 beside the base, built from the B0 RTL and the B0 slice's views.
# Only the B0 variant's folders are written, so the base's results stay as they are.
B0_TOP_RESULTS    = $(TOP_BUILD)/results/asap7/oce_top/b0
B0_TOP_REPORTS    = $(TOP_BUILD)/reports/asap7/oce_top/b0
B0_TOP_OBJECTS    = $(TOP_BUILD)/objects/asap7/oce_top/b0
B0_TOP_LOGS       = $(TOP_BUILD)/logs/asap7/oce_top/b0
# The base's stages run on B0 with these settings. A make command passed as a variable would reach
# the flow's vars.tcl with its quotes and break it, so only plain values are passed on.
B0_TOP_VARIANT    = TOP_VARIANT=b0 TOP_RTL_DIR=$(CURDIR)/$(B0_DIR)/rtl SLICE_RESULTS=$(B0_SLICE_RESULTS)/
B0_TOP_FLOW       = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/oce_top/config.mk WORK_HOME=$(TOP_BUILD) \
                    FLOW_VARIANT=b0 NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
                    TOP_RTL_DIR=$(CURDIR)/$(B0_DIR)/rtl SLICE_RESULTS=$(B0_SLICE_RESULTS)/
B0_TOP_ENV        = TOP_VARS=$(B0_TOP_OBJECTS)/vars.tcl ECO_TOP_FLOW_DIR=$(CURDIR)/flow/oce_top

.PHONY: b0-top b0-top-synth b0-top-eco b0-top-route b0-top-final b0-top-scan b0-top-signoff

b0-top: b0-top-final

b0-top-synth: $(B0_TOP_RESULTS)/1_synth.odb
b0-top-eco: $(B0_TOP_RESULTS)/5_1_grt.odb
b0-top-route: $(B0_TOP_RESULTS)/5_4_repaired.txt
b0-top-final: $(B0_TOP_RESULTS)/6_final.txt

# Resynthesize the B0 RTL with the top's own settings, for the patch's cones and for equivalence
# The flow's synth finds nothing to do when only the B0 slice's views changed, so the target is
# touched to show the step as done.
$(B0_TOP_RESULTS)/1_synth.odb: $(B0_PATCHED) $(B0_SLICE_RESULTS)/oce_slice_typical.lib
	$(B0_TOP_FLOW) synth
	$(B0_TOP_FLOW) vars
	touch $@

# Insert the patch into the base's routed top, place it and route it globally
# A base signal that the patch reads, with no buffered copy within ECO2_TAP_DISTANCE_UM of the
# arbiter, gets a buffer beside its driver that carries the wire to the arbiter alone.
ECO2_TAP_DISTANCE_UM ?= 20
ECO2_TAP_CELL        ?= BUFx4_ASAP7_75t_L
ECO2_TAP_REPEAT_UM   ?= 60

B0_TOP_ECO_SCRIPTS = flow/eco/eco2_insert.tcl flow/eco/eco_steps.tcl flow/eco/dump_netlist.tcl flow/eco/netlist_cones.py

$(B0_TOP_RESULTS)/5_1_grt.odb: $(B0_TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/5_route.odb $(B0_TOP_ECO_SCRIPTS)
	$(B0_TOP_FLOW) vars
	mkdir -p $(B0_TOP_LOGS)
	$(B0_TOP_ENV) ECO_TAP_DISTANCE_UM=$(ECO2_TAP_DISTANCE_UM) ECO_TAP_CELL=$(ECO2_TAP_CELL) \
		ECO_TAP_REPEAT_UM=$(ECO2_TAP_REPEAT_UM) ECO_SLICE_LEF=$(B0_SLICE_RESULTS)/oce_slice.lef \
		ECO_WORK=$(B0_TOP_RESULTS)/eco2_work \
		ECO_BASE_ODB=$(TOP_RESULTS)/5_route.odb ECO_BASE_SDC=$(TOP_RESULTS)/5_route.sdc \
		ECO_SYNTH_ODB=$(B0_TOP_RESULTS)/1_synth.odb ECO_OUT_ODB=$(B0_TOP_RESULTS)/5_1_grt.odb \
		openroad -no_init -exit -threads $(TOP_CORES) -log $(B0_TOP_LOGS)/5_1_eco2.log flow/eco/eco2_insert.tcl

# Route the changed nets, fill, then repair shift's hold alone with the base's repair stage
# The repair stage reads 5_3_fillcell.odb and leaves its result in 5_route.odb. A full round
# would rework the frozen top (hold trim, resizing, slew buffers), so B0's round mends shift's
# hold alone (TOP_REPAIR_HOLD_ONLY), with func's setup-critical nets guarded: ECO 2's route on
# build u met setup (+2.3 ps at SS) and func hold, but missed shift hold at FF by 0.1 ps on
# fmt_skid/second_data[114], which the base holds by 0.1 ps (R19). The round's func session also
# mends the slice inputs that flat timing lists, and the Vt swap for flat setup follows the round,
# as on the base (R20).
B0_TOP_REPAIR_ROUNDS ?= 1
# The route of the changed nets is kept while its 5_3_fillcell.odb is newer than 5_1_grt.odb, and
# the repair round is kept as the base's rounds are.
$(B0_TOP_RESULTS)/5_4_repaired.txt: $(B0_TOP_RESULTS)/5_1_grt.odb flow/eco/eco2_route.tcl
	mkdir -p $(B0_TOP_LOGS) $(B0_TOP_REPORTS)
	@if [ -f $(B0_TOP_RESULTS)/5_3_fillcell.odb ] && [ $(B0_TOP_RESULTS)/5_3_fillcell.odb -nt $(B0_TOP_RESULTS)/5_1_grt.odb ]; then \
		echo "ECO 2 route: kept, 5_3_fillcell.odb is newer than 5_1_grt.odb"; \
	else \
		$(B0_TOP_ENV) TOP_REPAIR_ROUTE_PASSES=$(TOP_REPAIR_ROUTE_PASSES) \
			openroad -no_init -exit -threads $(TOP_ROUTE_CORES) -log $(B0_TOP_LOGS)/5_2_eco2_route.log \
			flow/eco/eco2_route.tcl; \
	fi
	$(MAKE) top-route-repair $(B0_TOP_VARIANT) TOP_REPAIR_ROUNDS=$(B0_TOP_REPAIR_ROUNDS) TOP_REPAIR_HOLD_ONLY=1
	test -f $@

# Write the final database, netlist, parasitics and GDS of B0, with the B0 slice drawn in
$(B0_TOP_RESULTS)/6_final.txt: $(B0_TOP_RESULTS)/5_4_repaired.txt
	$(B0_TOP_FLOW) do-finish do-gds
	$(MAKE) top-gds $(B0_TOP_VARIANT)
	$(MAKE) top-timing $(B0_TOP_VARIANT)
	date > $@

# Flush every chain of B0, through the new flops
# B0_SCAN_STAGE = 5_1_grt flushes the placed ECO database and the netlist that the ECO step writes.
B0_SCAN_STAGE ?= 6_final

b0-top-scan:
	$(SCAN_SIM) --odb $(B0_TOP_RESULTS)/$(B0_SCAN_STAGE).odb --netlist $(B0_TOP_RESULTS)/$(B0_SCAN_STAGE).v \
		--block oce_slice=$(B0_SLICE_RESULTS)/6_final.odb:$(B0_SLICE_RESULTS)/6_final.v \
		--out $(SCAN_BUILD)/b0_top_$(B0_SCAN_STAGE)

# Layout figures of the B0 top, and the IR sum and flat timing of B0 from the two B0 sign-off runs
B0_SIGNOFF_TOP   = build/signoff/oce_top_b0
B0_SIGNOFF_SLICE = build/signoff/oce_slice_b0
.PHONY: b0-top-checks
b0-top-checks:
	mkdir -p $(CHECKS_BUILD)/b0
	LAYOUT_ODB=$(B0_TOP_RESULTS)/6_final.odb LAYOUT_FIGURES=$(CHECKS_BUILD)/b0/oce_top_b0_figures.json \
		openroad -no_init -exit scripts/layout_figures.tcl
	python3 scripts/ir_sum.py $(B0_SIGNOFF_SLICE)/report.json $(B0_SIGNOFF_TOP)/report.json
	$(MAKE) flat-timing CHECKS_BUILD=$(CHECKS_BUILD)/b0 SIGNOFF_TOP=$(B0_SIGNOFF_TOP) SIGNOFF_SLICE=$(B0_SIGNOFF_SLICE)

# Only SIGNOFF PASS passes here, as in signoff-top
b0-top-signoff:
	mkdir -p $(CHECKS_BUILD)
	signoff run signoff/oce_top_b0.toml --out build/signoff/oce_top_b0 $(SIGNOFF_RECORD) | tee $(CHECKS_BUILD)/signoff_oce_top_b0.log
	tail -n 1 $(CHECKS_BUILD)/signoff_oce_top_b0.log | grep -Eq '^SIGNOFF PASS( |$$)'
