# B0 stepping: the two ECOs on a patched copy of the frozen RTL and bench

B0_DIR ?= build/b0
B0_PATCHES = eco/b0_slice_offset.patch eco/b0_top_write_first.patch
B0_JOBS ?= 3

.PHONY: b0-rtl b0-cases b0-function b0-coverage

# Copy rtl/ and tb/ and apply each patch, failing on any hunk that does not apply exactly
b0-rtl:
	rm -rf $(B0_DIR)
	mkdir -p $(B0_DIR)
	cp -r rtl tb $(B0_DIR)/
	for patch in $(B0_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	test -z "$$(find $(B0_DIR) -name '*.rej' -o -name '*.orig')"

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

# ECO 2: write-first stream arbitration, as a script on the top's routed database
# The B0 top is the ORFS variant b0 beside the base, built from the B0 RTL and the B0 slice's views.
# Only the B0 variant's folders are written, so the base's results stay as they are.
B0_SLICE_RESULTS ?= $(CURDIR)/build/oce_slice/results/asap7/oce_slice/b0/
B0_TOP_RESULTS    = $(TOP_BUILD)/results/asap7/oce_top/b0
B0_TOP_REPORTS    = $(TOP_BUILD)/reports/asap7/oce_top/b0
B0_TOP_OBJECTS    = $(TOP_BUILD)/objects/asap7/oce_top/b0
B0_TOP_LOGS       = $(TOP_BUILD)/logs/asap7/oce_top/b0
B0_TOP_FLOW       = $(TOP_FLOW) FLOW_VARIANT=b0 TOP_RTL_DIR=$(CURDIR)/$(B0_DIR)/rtl SLICE_RESULTS=$(B0_SLICE_RESULTS)
B0_TOP_ENV        = TOP_VARS=$(B0_TOP_OBJECTS)/vars.tcl ECO_TOP_FLOW_DIR=$(CURDIR)/flow/oce_top

.PHONY: b0-top b0-top-synth b0-top-eco b0-top-route b0-top-final b0-top-scan b0-top-signoff

b0-top: b0-top-eco b0-top-route b0-top-final

# Resynthesize the B0 RTL with the top's own settings, for the patch's cones and for equivalence
b0-top-synth: b0-rtl
	$(B0_TOP_FLOW) synth
	$(B0_TOP_FLOW) vars

# Insert the patch into the base's routed top, place it and route it globally
# A base signal that the patch reads, with no buffered copy within ECO2_TAP_DISTANCE_UM of the
# arbiter, gets a buffer beside its driver that carries the wire to the arbiter alone.
ECO2_TAP_DISTANCE_UM ?= 20
ECO2_TAP_CELL        ?= BUFx4_ASAP7_75t_L

b0-top-eco: b0-top-synth
	mkdir -p $(B0_TOP_LOGS)
	$(B0_TOP_ENV) ECO_TAP_DISTANCE_UM=$(ECO2_TAP_DISTANCE_UM) ECO_TAP_CELL=$(ECO2_TAP_CELL) \
		ECO_BASE_ODB=$(TOP_RESULTS)/5_route.odb ECO_BASE_SDC=$(TOP_RESULTS)/5_route.sdc \
		ECO_SYNTH_ODB=$(B0_TOP_RESULTS)/1_synth.odb ECO_OUT_ODB=$(B0_TOP_RESULTS)/5_1_grt.odb \
		openroad -no_init -exit -threads $(TOP_CORES) -log $(B0_TOP_LOGS)/5_1_eco2.log flow/eco/eco2_insert.tcl

# Route the changed nets, fill, then repair on the extracted wires as the base's stage does
# The repair stage reads 5_3_fillcell.odb and leaves its result in 5_route.odb.
b0-top-route:
	mkdir -p $(B0_TOP_LOGS) $(B0_TOP_REPORTS)
	$(B0_TOP_ENV) TOP_REPAIR_ROUTE_PASSES=$(TOP_REPAIR_ROUTE_PASSES) \
		openroad -no_init -exit -threads $(TOP_ROUTE_CORES) -log $(B0_TOP_LOGS)/5_2_eco2_route.log \
		flow/eco/eco2_route.tcl
	$(MAKE) top-route-repair TOP_FLOW='$(B0_TOP_FLOW)' TOP_RESULTS=$(B0_TOP_RESULTS) \
		TOP_REPORTS=$(B0_TOP_REPORTS) TOP_OBJECTS=$(B0_TOP_OBJECTS) TOP_LOGS=$(B0_TOP_LOGS)

# Write the final database, netlist, parasitics and GDS of B0, with the B0 slice drawn in
b0-top-final:
	$(B0_TOP_FLOW) do-finish do-gds
	$(MAKE) top-gds TOP_RESULTS=$(B0_TOP_RESULTS) SLICE_RESULTS=$(B0_SLICE_RESULTS)
	$(MAKE) top-timing TOP_FLOW='$(B0_TOP_FLOW)' TOP_RESULTS=$(B0_TOP_RESULTS) \
		TOP_REPORTS=$(B0_TOP_REPORTS) TOP_OBJECTS=$(B0_TOP_OBJECTS)

# Flush every chain of B0, through the new flops
# B0_SCAN_STAGE = 5_1_grt flushes the placed ECO database and the netlist that the ECO step writes.
B0_SCAN_STAGE ?= 6_final

b0-top-scan:
	$(SCAN_SIM) --odb $(B0_TOP_RESULTS)/$(B0_SCAN_STAGE).odb --netlist $(B0_TOP_RESULTS)/$(B0_SCAN_STAGE).v \
		--block oce_slice=$(B0_SLICE_RESULTS)6_final.odb:$(B0_SLICE_RESULTS)6_final.v \
		--out $(SCAN_BUILD)/b0_top_$(B0_SCAN_STAGE)

# Only SIGNOFF PASS passes here, as in signoff-top
b0-top-signoff:
	mkdir -p $(CHECKS_BUILD)
	signoff run signoff/oce_top_b0.toml --out build/signoff/oce_top_b0 | tee $(CHECKS_BUILD)/signoff_oce_top_b0.log
	tail -n 1 $(CHECKS_BUILD)/signoff_oce_top_b0.log | grep -qx "SIGNOFF PASS"
