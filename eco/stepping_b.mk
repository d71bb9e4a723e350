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

# Copy of the frozen RTL with the patch applied. It is built beside the old
# copy, which is replaced only when the content differs, so that a sign-off
# run reading the old copy meanwhile is not disturbed.
eco_b_replace = if diff -r -q $(ECO_B_DIR)/stage/$(1) $(ECO_B_DIR)/$(1) > /dev/null 2>&1; then \
	  echo "$(ECO_B_DIR)/$(1) unchanged"; \
	else rm -rf $(ECO_B_DIR)/$(1) && mv $(ECO_B_DIR)/stage/$(1) $(ECO_B_DIR)/$(1); fi

eco-b-rtl:
	rm -rf $(ECO_B_DIR)/stage
	mkdir -p $(ECO_B_DIR)/stage
	cp -r rtl $(ECO_B_DIR)/stage/rtl
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_B_DIR)/stage < $(ECO_B_PATCH)
	$(call eco_b_replace,rtl)
	rm -rf $(ECO_B_DIR)/stage

# The root lint target on the patched files, at every bank count
eco-b-lint: eco-b-rtl
	$(MAKE) lint CI_DIR=$(ECO_B_DIR) \
	  RTL_COMMON="$(ECO_B_RTL_COMMON)" \
	  RTL_PARTITION="$(ECO_B_RTL_PARTITION)" \
	  RTL_TOP="$(ECO_B_RTL_TOP)"

# Fresh copies of the benches with the test patch, beside the patched RTL,
# and the design lists that name them
eco-b-tree: eco-b-rtl
	rm -rf $(ECO_B_DIR)/stage
	mkdir -p $(ECO_B_DIR)/stage
	cp -r tb $(ECO_B_DIR)/stage/tb
	cp -r tests $(ECO_B_DIR)/stage/tests
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_B_DIR)/stage < $(ECO_B_TB_PATCH)
	$(call eco_b_replace,tb)
	$(call eco_b_replace,tests)
	rm -rf $(ECO_B_DIR)/stage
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
