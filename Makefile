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
#
# The steps run in one make, two recipes at a time (SIGNOFF_PARALLEL), so
# that the two tops' sign-off runs, about 17 GB each, go side by side at
# SIGNOFF_JOBS each and keep 15 cores busy. One after another they take
# about six hours, side by side about three. The steps that read
# the sign-off runs' outputs (SIGNOFF_AFTER: the own IR check reads the top's
# power and drop) run in a second make once the first has ended. Each step's
# verdict is read from make's log (build/signoff.log) and listed at the end.
SIGNOFF_STEPS := partition-signoff top-signoff \
                 eco-b-signoff eco-b-checks eco-b-equivalence eco-b-scan top-b-signoff \
                 scan-sim reset-check reports
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?= 7
SIGNOFF_FOLDER ?= signoff
SIGNOFF_PARALLEL ?= 2
SIGNOFF_AFTER := reports
SIGNOFF_LOG := build/$(SIGNOFF_FOLDER).log

.PHONY: signoff
signoff:
	@mkdir -p build
	@{ first=0; after=0; \
	   $(MAKE) -k -j$(SIGNOFF_PARALLEL) $(filter-out $(SIGNOFF_AFTER),$(SIGNOFF_STEPS)) 2>&1 || first=$$?; \
	   $(if $(filter $(SIGNOFF_AFTER),$(SIGNOFF_STEPS)),$(MAKE) -k $(filter $(SIGNOFF_AFTER),$(SIGNOFF_STEPS)) 2>&1 || after=$$?;) \
	   echo "exit $$((first > after ? first : after))"; } | tee $(SIGNOFF_LOG)
	@status=$$(tail -n 1 $(SIGNOFF_LOG)); \
	case "$$status" in "exit "*) ;; *) echo "make signoff: no exit status in $(SIGNOFF_LOG)"; exit 1;; esac; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if grep -q -e ": $$step\] Error" -e "Target '$$step' not remade" -e "No rule to make target '$$step'" $(SIGNOFF_LOG); then \
	    echo "make signoff: step $$step failed"; failed="$$failed $$step"; \
	  else \
	    echo "make signoff: step $$step passed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	if [ "$$status" != "exit 0" ]; then echo "make signoff: make ended with $$status"; exit 1; fi

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_FOLDER=signoff-release

.PHONY: views
views: partition-views top-gds
