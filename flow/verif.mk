# Verification runs beside sign-off

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_CASE_DIR ?= build/four_state_case
FOUR_STATE_NETLIST_DIR ?= build/four_state_netlist
FOUR_STATE_NETLIST_CASE_DIR ?= build/four_state_netlist_case
FOUR_STATE_NETLISTS = FOUR_STATE_TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
	FOUR_STATE_SLICE_NETLIST=$(SLICE_RESULTS)/1_2_yosys.v

.PHONY: four-state four-state-cases four-state-netlist four-state-netlist-cases coverage
.PHONY: b0-four-state b0-four-state-netlist

# Simulate reset in four states and check that no control output is unknown
four-state:
	FOUR_STATE_DIR=$(FOUR_STATE_DIR) scripts/four_state.sh

# Show the four-state run failing on its bad input, a skid buffer whose count has no reset
four-state-cases:
	! FOUR_STATE_DIR=$(FOUR_STATE_CASE_DIR) scripts/four_state.sh \
		--swap rtl/common/oce_skid_buffer.sv tests/cases/oce_skid_buffer_count_unreset.sv
	grep -Eq "^FOUR-STATE FAIL cycle [0-9]+: [a-z_]+ is [01]*[xz]" $(FOUR_STATE_CASE_DIR)/run.log
	@echo "The four-state run failed on its bad input, as it must."

# Run the same bench on the synthesized netlists of the top and the slice
four-state-netlist:
	FOUR_STATE_DIR=$(FOUR_STATE_NETLIST_DIR) $(FOUR_STATE_NETLISTS) scripts/four_state.sh --netlist

# Run both on B0: its patched RTL and bench, and its synthesized netlists
B0_FOUR_STATE = FOUR_STATE_DESIGN=designs/oce_top_b0.json FOUR_STATE_SOURCE=$(B0_DIR)

b0-four-state: b0-rtl
	FOUR_STATE_DIR=build/b0_four_state $(B0_FOUR_STATE) scripts/four_state.sh

b0-four-state-netlist: b0-rtl
	FOUR_STATE_DIR=build/b0_four_state_netlist $(B0_FOUR_STATE) \
		FOUR_STATE_TOP_NETLIST=$(B0_TOP_RESULTS)/1_2_yosys.v FOUR_STATE_SLICE_NETLIST=$(B0_SLICE_RESULTS)/1_2_yosys.v \
		scripts/four_state.sh --netlist

# Show the netlist run failing with the reset synchronizer's first stage tied inactive
four-state-netlist-cases:
	mkdir -p $(FOUR_STATE_NETLIST_CASE_DIR)
	sed 's/\.D(rst_n)/.D(1'"'"'h1)/' $(TOP_RESULTS)/1_2_yosys.v > $(FOUR_STATE_NETLIST_CASE_DIR)/reset_tied.v
	test "$$(grep -c "\.D(1'h1)" $(FOUR_STATE_NETLIST_CASE_DIR)/reset_tied.v)" -eq 1
	! FOUR_STATE_DIR=$(FOUR_STATE_NETLIST_CASE_DIR) $(FOUR_STATE_NETLISTS) scripts/four_state.sh --netlist \
		--swap $(TOP_RESULTS)/1_2_yosys.v $(FOUR_STATE_NETLIST_CASE_DIR)/reset_tied.v
	grep -Eq "^\[[0-9]+\] idle done, [1-9][0-9]* control misses" $(FOUR_STATE_NETLIST_CASE_DIR)/run.log
	@echo "The netlist four-state run failed on its bad input, as it must."

# Line and branch coverage of the RTL at both levels
coverage:
	signoff run signoff/oce_top.toml --only coverage -j $(NUM_CORES) --out build/signoff/coverage_top
	signoff run signoff/oce_slice.toml --only coverage -j $(NUM_CORES) --out build/signoff/coverage_slice
