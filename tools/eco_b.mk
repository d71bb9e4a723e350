# ===========================================================================
# eco_b.mk  Stepping B layout ECO on the routed base partition
# ===========================================================================

ECO_B_PARTITION := $(ECO_B_DIR)/partition
ECO_B_STAMP     := $(ECO_B_PARTITION)/stamps
ECO_B_VIEWS     := $(ECO_B_PARTITION)/views
ECO_B_FLOW      := eco/stepping_b
ECO_B_BASE      := $(PARTITION_DIR)

# Patched sources, in the order of the base list
ECO_B_PARTITION_FILES = $(call eco_b_files,$(PARTITION_FILES))

# The base scripts read the results folder from the environment, so the
# same settings with the stepping B folder serve every later stage
eco_b_env = $(subst RESULTS_DIR=$(PARTITION_DIR),RESULTS_DIR=$(ECO_B_PARTITION),\
              $(subst REPORTS_DIR=$(PARTITION_DIR)/reports,REPORTS_DIR=$(ECO_B_PARTITION)/reports,$(partition_env))) \
            BASE_DIR=$(ECO_B_BASE)

# Limits of the ECO: cells added and moved per partition, flops per chain
ECO_B_CELL_LIMIT  ?= 400
ECO_B_CHAIN_LIMIT ?= 990

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

eco_b_inputs_slack    := $(ECO_B_BASE)/final.odb $(ECO_B_BASE)/final.spef $(ECO_B_FLOW)/slack.tcl \
                         $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC)
eco_b_inputs_patch    := $(ECO_B_PARTITION)/synth.v $(ECO_B_BASE)/final.v $(ECO_B_FLOW)/patch.py \
                         $(ECO_B_DIR)/kept-base/synth.v $(ECO_B_DIR)/kept-b/synth.v $(ECO_B_PARTITION)/base_slack.txt
eco_b_inputs_layout   := $(ECO_B_PARTITION)/patch.txt $(ECO_B_BASE)/final.odb $(ECO_B_BASE)/scan_chains.txt \
                         $(ECO_B_FLOW)/layout.tcl $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC)
eco_b_inputs_final    := $(ECO_B_PARTITION)/detail.odb $(ECO_B_FLOW)/final.tcl $(PARTITION_FLOW)/config.tcl \
                         $(PARTITION_SDC)
eco_b_inputs_gds      := $(ECO_B_PARTITION)/final.odb $(PARTITION_FLOW)/gds.py flow/reports/gds_vias.py \
                         $(KLAYOUT_TECH) $(CELL_GDS)
eco_b_inputs_abstract := $(ECO_B_PARTITION)/final.odb $(PARTITION_FLOW)/abstract.tcl $(PARTITION_FLOW)/config.tcl
eco_b_inputs_view     := $(ECO_B_PARTITION)/final.odb $(ECO_B_PARTITION)/final.spef $(PARTITION_FLOW)/timing_view.tcl \
                         $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC)

# The patched RTL is copied afresh at every call, so its stamp hashes the
# files after the copy rather than naming them as prerequisites
$(ECO_B_STAMP)/synth.hash: eco-b-rtl tools/synth.tcl $(PARTITION_SDC) FORCE
	@$(call content_stamp,$@,tools/synth.tcl $(PARTITION_SDC) $(ECO_B_PARTITION_FILES),\
	  "$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)")

$(ECO_B_STAMP)/slack.hash: $(eco_b_inputs_slack) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_slack),$(eco_b_env) $(TECH_LEF) $(SET_RC_TCL))

$(ECO_B_STAMP)/patch.hash: $(eco_b_inputs_patch) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_patch),$(LIBS_SS) $(MACRO_LIBS))

$(ECO_B_STAMP)/layout.hash: $(eco_b_inputs_layout) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_layout),\
	  $(eco_b_env) $(DONT_USE_CELLS) $(TECH_LEF) $(SET_RC_TCL) $(ECO_B_CHAIN_LIMIT))

$(ECO_B_STAMP)/final.hash: $(eco_b_inputs_final) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_final),$(eco_b_env) $(DONT_USE_CELLS) $(TECH_LEF) $(SET_RC_TCL))

$(ECO_B_STAMP)/gds.hash: $(eco_b_inputs_gds) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_gds) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),)

$(ECO_B_STAMP)/abstract.hash: $(eco_b_inputs_abstract) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_abstract),$(eco_b_env))

$(ECO_B_STAMP)/view_%.hash: $(eco_b_inputs_view) FORCE
	@$(call content_stamp,$@,$(eco_b_inputs_view),$(eco_b_env) $(LIBS_$(call upper,$*)))

.SECONDARY: $(foreach corner,ss tt ff,$(ECO_B_STAMP)/view_$(corner).hash)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The same script and settings as the base, so that unchanged logic maps
# alike and the registers keep their names
$(ECO_B_PARTITION)/synth.v: $(ECO_B_STAMP)/synth.hash
	mkdir -p $(ECO_B_PARTITION)
	SYNTH_TOP=izoard_partition \
	SYNTH_FILES="$(ECO_B_PARTITION_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=$(PARTITION_SDC) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	SIGNOFF_MODE=func \
	$(SYNTH) --run-record $(ECO_B_PARTITION)/synth_record.json \
	  tools/synth.tcl partition $(ECO_B_PARTITION) > $(ECO_B_PARTITION)/synth.log 2>&1 \
	  || { tail -30 $(ECO_B_PARTITION)/synth.log; exit 1; }
	grep -E 'SEQ-011|FLOW-04[012]' $(ECO_B_PARTITION)/synth.log || true

.PHONY: eco-b-synth
eco-b-synth: $(ECO_B_PARTITION)/synth.v

# ---------------------------------------------------------------------------
# Syntheses with the bank modules kept, for the patch alone
# ---------------------------------------------------------------------------

# The patch compares the ports of the bank and its arbiter between the
# revisions, so both RTL revisions are built again with those modules kept
ECO_B_KEPT_BASE := $(ECO_B_DIR)/kept-base
ECO_B_KEPT_B    := $(ECO_B_DIR)/kept-b

eco_b_synth_env = \
  SYNTH_TOP=izoard_partition \
  SYNTH_LIBS="$(SYNTH_LIBS)" \
  MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_SDC=$(PARTITION_SDC) \
  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
  CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
  SIGNOFF_MODE=func

$(ECO_B_STAMP)/kept_base.hash: tools/synth.tcl tools/synth_kept.tcl $(PARTITION_SDC) $(PARTITION_FILES) FORCE
	@$(call content_stamp,$@,tools/synth.tcl tools/synth_kept.tcl $(PARTITION_SDC) $(PARTITION_FILES),\
	  "$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)")

$(ECO_B_STAMP)/kept_b.hash: eco-b-rtl tools/synth.tcl tools/synth_kept.tcl $(PARTITION_SDC) FORCE
	@$(call content_stamp,$@,tools/synth.tcl tools/synth_kept.tcl $(PARTITION_SDC) $(ECO_B_PARTITION_FILES),\
	  "$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)")

$(ECO_B_KEPT_BASE)/synth.v: $(ECO_B_STAMP)/kept_base.hash
	mkdir -p $(ECO_B_KEPT_BASE)
	$(eco_b_synth_env) SYNTH_FILES="$(PARTITION_FILES)" \
	$(SYNTH) tools/synth_kept.tcl partition $(ECO_B_KEPT_BASE) > $(ECO_B_KEPT_BASE)/synth.log 2>&1 \
	  || { tail -30 $(ECO_B_KEPT_BASE)/synth.log; exit 1; }

$(ECO_B_KEPT_B)/synth.v: $(ECO_B_STAMP)/kept_b.hash
	mkdir -p $(ECO_B_KEPT_B)
	$(eco_b_synth_env) SYNTH_FILES="$(ECO_B_PARTITION_FILES)" \
	$(SYNTH) tools/synth_kept.tcl partition $(ECO_B_KEPT_B) > $(ECO_B_KEPT_B)/synth.log 2>&1 \
	  || { tail -30 $(ECO_B_KEPT_B)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Patch, layout and final database
# ---------------------------------------------------------------------------

# Liberty of every cell that the netlists may hold, for the cell functions
ECO_B_PATCH_LIBS = $(LIBS_SS) $(MACRO_LIBS)

# Setup slack of the base nets, so that the patch loads the nets with time
# to spare
$(ECO_B_PARTITION)/base_slack.txt: $(ECO_B_STAMP)/slack.hash
	mkdir -p $(ECO_B_PARTITION)/reports
	$(eco_b_env) SLACK_FILE=$@ $(call run_pnr,$(ECO_B_FLOW)/slack.tcl,$(ECO_B_PARTITION)/slack.log)

$(ECO_B_PARTITION)/patch.txt: $(ECO_B_STAMP)/patch.hash
	python3 $(ECO_B_FLOW)/patch.py \
	  --base $(ECO_B_BASE)/final.v --new $(ECO_B_PARTITION)/synth.v \
	  --base-kept $(ECO_B_KEPT_BASE)/synth.v --new-kept $(ECO_B_KEPT_B)/synth.v \
	  --slack $(ECO_B_PARTITION)/base_slack.txt \
	  --lib $(ECO_B_PATCH_LIBS) --constant scan_en=0 -o $@.new > $(ECO_B_PARTITION)/patch.log 2>&1 \
	  || { cat $(ECO_B_PARTITION)/patch.log; rm -f $@.new; exit 1; }
	cat $(ECO_B_PARTITION)/patch.log
	mv $@.new $@

# The patched, placed and routed layout is saved as the stepping B
# detail.odb, and the final stage repairs its timing as the base ECO stage
# does, with a hold margin fit for a patch
$(ECO_B_PARTITION)/detail.odb: $(ECO_B_STAMP)/layout.hash
	mkdir -p $(ECO_B_PARTITION)/reports
	$(eco_b_env) PATCH_FILE=$(ECO_B_PARTITION)/patch.txt CHAIN_LIMIT=$(ECO_B_CHAIN_LIMIT) \
	$(call run_pnr,$(ECO_B_FLOW)/layout.tcl,$(ECO_B_PARTITION)/layout.log)

$(ECO_B_PARTITION)/final.odb: $(ECO_B_STAMP)/final.hash
	mkdir -p $(ECO_B_PARTITION)/reports
	$(eco_b_env) $(call run_pnr,$(ECO_B_FLOW)/final.tcl,$(ECO_B_PARTITION)/final.log)

# Files that a stage writes beside its database
$(ECO_B_PARTITION)/scan_chains.txt: $(ECO_B_PARTITION)/detail.odb ;
$(addprefix $(ECO_B_PARTITION)/final,.def .v .sdc .spef): $(ECO_B_PARTITION)/final.odb ;

.PHONY: eco-b-patch eco-b-layout eco-b-final
eco-b-patch: $(ECO_B_PARTITION)/patch.txt
eco-b-layout: $(ECO_B_PARTITION)/detail.odb
eco-b-final: $(ECO_B_PARTITION)/final.odb

# ---------------------------------------------------------------------------
# GDS and hand-off views, with the base recipes
# ---------------------------------------------------------------------------

$(ECO_B_PARTITION)/final.gds: $(ECO_B_STAMP)/gds.hash
	rm -f $@
	klayout -b -zz -r $(PARTITION_FLOW)/gds.py \
	  -rd design=izoard_partition \
	  -rd def=$(ECO_B_PARTITION)/final.def \
	  -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" \
	  -rd empty="$(MACRO_NAMES)" \
	  -rd out=$@ > $(ECO_B_PARTITION)/gds.log 2>&1 || { tail -20 $(ECO_B_PARTITION)/gds.log; exit 1; }
	test -s $@
	klayout -b -r flow/reports/gds_vias.py -rd design=izoard_partition -rd def=$(ECO_B_PARTITION)/final.def -rd gds=$@ \
	  > $(ECO_B_PARTITION)/gds_vias.log 2>&1 || { cat $(ECO_B_PARTITION)/gds_vias.log; rm -f $@; exit 1; }

$(ECO_B_VIEWS)/izoard_partition.lef: $(ECO_B_STAMP)/abstract.hash
	mkdir -p $(ECO_B_VIEWS)
	$(eco_b_env) VIEW_DIR=$(ECO_B_VIEWS) \
	$(call run_pnr,$(PARTITION_FLOW)/abstract.tcl,$(ECO_B_VIEWS)/abstract.log)

# One corner a session, as the base views
$(ECO_B_VIEWS)/izoard_partition_%.lib: $(ECO_B_STAMP)/view_%.hash
	mkdir -p $(ECO_B_VIEWS)
	$(eco_b_env) VIEW_DIR=$(ECO_B_VIEWS) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIBS_$(call upper,$*))" \
	$(call run_pnr,$(PARTITION_FLOW)/timing_view.tcl,$(ECO_B_VIEWS)/timing_view_$*.log)

$(ECO_B_VIEWS)/izoard_partition.gds: $(ECO_B_PARTITION)/final.gds
	mkdir -p $(ECO_B_VIEWS)
	cp $< $@

ECO_B_VIEW_FILES := $(addprefix $(ECO_B_VIEWS)/izoard_partition,.lef .gds _ss.lib _tt.lib _ff.lib)

.PHONY: eco-b-gds eco-b-views
eco-b-gds: $(ECO_B_PARTITION)/final.gds
eco-b-views: $(ECO_B_VIEW_FILES)

# ---------------------------------------------------------------------------
# Checks of the ECO
# ---------------------------------------------------------------------------

# Cells added, removed, resized and moved against the base layout, and the
# length of every scan chain
.PHONY: eco-b-timing eco-b-count eco-b-chains eco-b-checks
eco-b-timing: $(ECO_B_PARTITION)/final.odb
	$(eco_b_env) $(call run_pnr,$(ECO_B_FLOW)/timing.tcl,$(ECO_B_PARTITION)/timing.log)

eco-b-count: $(ECO_B_PARTITION)/final.odb
	python3 flow/reports/eco_count.py --base $(ECO_B_BASE)/final.def --eco $(ECO_B_PARTITION)/final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --limit $(ECO_B_CELL_LIMIT)

eco-b-chains: $(ECO_B_PARTITION)/final.odb
	python3 flow/reports/scan_chains.py $(ECO_B_PARTITION)/scan_chains.txt --netlist $(ECO_B_PARTITION)/final.v \
	  --limit $(ECO_B_CHAIN_LIMIT)

eco-b-checks: eco-b-timing eco-b-count eco-b-chains

# The equivalence target on the ECO netlist and the patched RTL, in a
# folder of its own
.PHONY: eco-b-equivalence
eco-b-equivalence: eco-b-rtl $(ECO_B_PARTITION)/final.odb
	$(MAKE) equivalence EQ_LEVEL=partition \
	  EQ_NETLIST_partition=$(ECO_B_PARTITION)/final.v \
	  EQ_SOURCES_partition="$(ECO_B_PARTITION_FILES)" \
	  EQ_RUN=$(ECO_B_DIR)/eq_partition

# Scan flush through every chain of the ECO netlist, the changed ones
# among them, and the macro hold through a random load
.PHONY: eco-b-scan
eco-b-scan: $(ECO_B_PARTITION)/final.odb
	$(MAKE) scan-sim-partition scan-sim-partition-hold SCAN_SIM_DIR=$(ECO_B_DIR)/scan \
	  SCAN_PARTITION_NETLIST=$(ECO_B_PARTITION)/final.v \
	  SCAN_PARTITION_CHAINS=$(ECO_B_PARTITION)/scan_chains.txt

# ---------------------------------------------------------------------------
# Sign-off of the stepping B partition
# ---------------------------------------------------------------------------

.PHONY: eco-b-signoff
eco-b-signoff: eco-b-tree $(ECO_B_PARTITION)/final.odb $(ECO_B_PARTITION)/final.gds
	$(SIGNOFF) run signoff/izoard_partition_b.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO_B_PARTITION)/$(SIGNOFF_FOLDER)
