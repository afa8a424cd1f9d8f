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
