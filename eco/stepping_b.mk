# ===========================================================================
# stepping_b.mk  Stepping B sources, benches and bench sign-off
# ===========================================================================

ECO_B_DIR      ?= build/eco-b
ECO_B_PATCH    := eco/stepping_b/rtl.patch
ECO_B_TB_PATCH := eco/stepping_b/tb.patch

# The patch adds no file, so the base lists name the patched files too
eco_b_files = $(patsubst rtl/%,$(ECO_B_DIR)/rtl/%,$(1))

ECO_B_RTL_COMMON    = $(call eco_b_files,$(RTL_COMMON))
ECO_B_RTL_PARTITION = $(call eco_b_files,$(RTL_PARTITION))
ECO_B_RTL_TOP       = $(call eco_b_files,$(RTL_TOP))

.PHONY: eco-b-rtl eco-b-lint eco-b-tree eco-b-bench

# Fresh copy of the frozen RTL with the patch applied
eco-b-rtl:
	rm -rf $(ECO_B_DIR)/rtl
	mkdir -p $(ECO_B_DIR)
	cp -r rtl $(ECO_B_DIR)/rtl
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_B_DIR) < $(ECO_B_PATCH)

# The root lint target on the patched files, at every bank count
eco-b-lint: eco-b-rtl
	$(MAKE) lint CI_DIR=$(ECO_B_DIR) \
	  RTL_COMMON="$(ECO_B_RTL_COMMON)" \
	  RTL_PARTITION="$(ECO_B_RTL_PARTITION)" \
	  RTL_TOP="$(ECO_B_RTL_TOP)"

# Fresh copies of the benches with the test patch, beside the patched RTL,
# and the design lists that name them
eco-b-tree: eco-b-rtl
	rm -rf $(ECO_B_DIR)/tb $(ECO_B_DIR)/tests
	cp -r tb $(ECO_B_DIR)/tb
	cp -r tests $(ECO_B_DIR)/tests
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_B_DIR) < $(ECO_B_TB_PATCH)
	python3 eco/stepping_b/design_json.py $(ECO_B_DIR) design.json designs/izoard_partition.json

# ---------------------------------------------------------------------------
# Bench sign-off of stepping B
# ---------------------------------------------------------------------------

ECO_B_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Both levels run, and the target fails if either failed
eco-b-bench: eco-b-tree
	status=0; \
	$(SIGNOFF) run signoff/izoard_partition_b.toml --only $(ECO_B_BENCH_CHECKS) \
	  --out $(ECO_B_DIR)/bench-partition || status=1; \
	$(SIGNOFF) run signoff/izoard_b.toml --only $(ECO_B_BENCH_CHECKS) \
	  --out $(ECO_B_DIR)/bench-top || status=1; \
	exit $$status

# Continuous integration: elaboration and the bench runs of both levels,
# without coverage and mutants, which make eco-b-bench adds
.PHONY: eco-b-ci
eco-b-ci: eco-b-tree
	$(MAKE) eco-b-lint
	$(SIGNOFF) run signoff/izoard_partition_b.toml --only lock,design,bench --out $(ECO_B_DIR)/ci-partition
	$(SIGNOFF) run signoff/izoard_b.toml --only lock,design,bench --out $(ECO_B_DIR)/ci-top
