# ===========================================================================
# Makefile  Izoard-AJF build, checks and hand-off views
# ===========================================================================

include tools/common.mk
include tools/partition.mk
include tools/top.mk
include tools/eqcheck.mk
include eco/stepping_b.mk
include tools/scan_sim.mk
include tools/reset_check.mk
include tools/reports.mk
include tools/ci.mk
include tools/handoff.mk
include tools/eco_b.mk

.DEFAULT_GOAL := test

CI_DIR := build/ci

RTL_COMMON    := rtl/common/izoard_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_PARTITION := rtl/partition/izoard_partition_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/partition/*.sv)))
RTL_TOP       := $(sort $(wildcard rtl/top/*.sv))

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: test
test: lock model-test script-test lint reset-check bench eco-b-ci partition-place place-checks floorplan-check equivalence early
	@echo "make test: every step passed"

.PHONY: lock
lock:
	$(SIGNOFF) lock

.PHONY: model-test script-test
model-test:
	python3 -m pytest -q -p no:cacheprovider model

script-test:
	python3 -m pytest -q -p no:cacheprovider tests

# Elaboration at every bank count the specification allows
LINT_NB := 6 8 10

.PHONY: lint
lint:
	mkdir -p $(CI_DIR)/lint
	for nb in $(LINT_NB); do \
	  verilator --lint-only --top-module izoard_partition -GNB=$$nb \
	    -Mdir $(CI_DIR)/lint/nb$$nb $(RTL_COMMON) $(RTL_PARTITION) sim/fakeram_256x128.v sim/fakeram_256x64.v \
	    || exit 1; \
	done
	verilator --lint-only --top-module izoard -Mdir $(CI_DIR)/lint/top \
	  $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP) sim/fakeram_256x128.v sim/fakeram_256x64.v $(wildcard sim/cells/*.v)

# The bench with coverage and mutants, as the sign-off command runs them
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench
bench:
	$(SIGNOFF) run signoff/izoard.toml --only $(BENCH_CHECKS) --out $(CI_DIR)/bench

.PHONY: floorplan-check
floorplan-check: $(PARTITION_DIR)/place.odb
	python3 flow/check_floorplan.py --level partition --def $(PARTITION_DIR)/place.def \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) \
	  --chains $(PARTITION_DIR)/scan_chains.txt \
	  --settings flow/partition/config.tcl --settings flow/partition/place.tcl

.PHONY: early
early: partition-early top-early-synth

.PHONY: top-early-synth
top-early-synth:
	$(MAKE) top-synth TOP_BLACKBOX=1 TOP_DIR=$(CI_DIR)/top
	$(SIGNOFF) run signoff/izoard.toml --early $(CI_DIR)/top/synth.v --out $(CI_DIR)/top-early

# ---------------------------------------------------------------------------
# Sign-off and hand-off
# ---------------------------------------------------------------------------

# Both levels from RTL to GDS, the sign-off command on each, then the
# project's own checks. Every step runs, and the target fails if any failed.
# Stepping B follows the base at both levels: the partition ECO with its own
# checks, then the base top with the stepping B partition. Every whole run
# writes its figures to runs/signoff.csv. make release runs the same steps
# with the release bars, which compare the figures with that record: the
# sign-off command refuses --record and --release in one run. A release run
# writes to folders of its own (SIGNOFF_FOLDER), so that the recorded
# reports, which the top's levels check and the own checks read, stay.
SIGNOFF_STEPS := partition-signoff top-signoff \
                 eco-b-signoff eco-b-checks eco-b-equivalence eco-b-scan top-b-signoff \
                 scan-sim reset-check reports
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?= 8
SIGNOFF_FOLDER ?= signoff

.PHONY: signoff
signoff:
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_FOLDER=signoff-release

.PHONY: views
views: partition-views top-gds
